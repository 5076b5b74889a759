# extraction session
# The extraction rules and the technology LEF give the cuts no resistance,
# so they take the kit's figures.
if { [info exists ::env(ECO_EXTRACT_SPEF)] } {
  read_db $::env(ECO_ODB)
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(ECO_EXTRACT_RC).calibre
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit 0
}

foreach name {ECO_ODB ECO_THREADS ECO_CORNER ECO_SDC ECO_SRAM_LIB ECO_MARGIN FILL_CELLS DONT_USE_CELLS PDK_ROOT FLOW_HOME FLOW_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(ECO_CORNER)
set task [expr {[info exists ::env(ECO_TASK)] && $::env(ECO_TASK) ne "" ? $::env(ECO_TASK) : "repair"}]
if { $task ni {repair balance} } {
  puts "eco: FAIL ECO_TASK is repair or balance, not $task"
  exit 1
}
# A draft route stops after a few iterations and repairs no antennas. It
# serves only the extraction of the next balance, which removes every wire.
# A route given as capN stops after N iterations and goes on to the
# leftover violations and the antenna rounds.
set route_limit [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : ""}]
if { $route_limit ne "" && ![regexp {^(cap)?[1-9][0-9]*$} $route_limit] } {
  puts "eco: FAIL ECO_ROUTE_ITERATIONS is a count or capN, not $route_limit"
  exit 1
}
set draft [regexp {^[0-9]+$} $route_limit]
if { $draft && $task ne "balance" } {
  puts "eco: FAIL only a balance may end in a draft route"
  exit 1
}
# Each corner with the extraction rules that sign-off uses for it; setup
# is repaired at ss, hold at ff and tt.
set corners {
  ss {sky130_fd_sc_hd__ss_100C_1v60 max setup}
  tt {sky130_fd_sc_hd__tt_025C_1v80 nom hold}
  ff {sky130_fd_sc_hd__ff_n40C_1v95 min hold}
}
if { ![dict exists $corners $corner] } {
  puts "eco: FAIL ECO_CORNER is ss, tt or ff, not $corner"
  exit 1
}
lassign [dict get $corners $corner] liberty rc check
set margin $::env(ECO_MARGIN)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$liberty.lib
read_liberty $::env(ECO_SRAM_LIB)
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# The flow's list, with the kit's probe cells (output on met5) and
# power-domain cells, which the repair would otherwise pick: a probe cell
# stopped the global router with GRT-0029 (run r12).
set_dont_use $::env(DONT_USE_CELLS)

# routed parasitics, as sign-off extracts them
# The extractor rewrites the wires of the database it reads in an order
# that the detailed router then cannot read (DRT-1010, non-orthogonal
# wires, run r12), so it runs in a session of its own on the database as
# written, and this session reads its SPEF.
proc extract {} {
  global rc
  set spef [file rootname $::env(ECO_ODB)].eco.spef
  set log [file rootname $::env(ECO_ODB)].eco_extract.log
  if { [catch {exec env ECO_EXTRACT_SPEF=$spef ECO_EXTRACT_RC=$rc openroad -no_init -no_splash -exit \
                 -threads $::env(ECO_THREADS) [info script] > $log 2>@1} message] } {
    puts "eco: FAIL extraction: $message"
    exit 1
  }
  read_spef $spef
  # Nets that the repair changes get placement estimates. With the source
  # left at the routed wires, the resizer reroutes each changed net through
  # the global router, whose state a read database does not have: it
  # stopped with signal 11 in grt::GlobalRouter::addDirtyNet (run r12).
  est::set_parasitics_src placement
}
extract

proc worst {} {
  global check
  return [sta::worst_slack [expr {$check eq "setup" ? "-max" : "-min"}]]
}
set before [worst]
# Case analysis makes the scan_mode nets constants, which slew repair
# passes over, and sign-off still judges their slew.
set case_mode [expr {[file tail $::env(ECO_SDC)] eq "shift.sdc" ? 1 : 0}]
unset_case_analysis [get_ports scan_mode]
set electrical [expr {$check eq "setup" ? [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] : 0}]
set_case_analysis $case_mode [get_ports scan_mode]
puts "eco: $check at $corner with [file tail $::env(ECO_SDC)], worst slack [format %.3f $before] ns before,\
      $electrical slew and capacitance pins over"
if { $task eq "repair" && $before >= $margin && $electrical == 0 } {
  puts "eco: nothing to repair, the database is left as it was"
  exit 0
}

# cells and connections as they stand
proc terminals {net} {
  return [lsort [lmap iterm [$net getITerms] {
    concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connected [dict create]
foreach net [$block getNets] {
  dict set connected [$net getName] [terminals $net]
}

# The detailed router picks each pin's access point among those of its
# abutting neighbours, so a new or resized cell can move the access point
# of a pin beside it. A kept wire then ends where the pin is no longer
# reached, and the router stopped with DRT-1231 on such pins (run r12).
# The access points as routed are kept here and compared after the
# changes.
proc access_points {} {
  global block
  set points [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      dict set points [$inst getName]/[[$iterm getMTerm] getName] \
        [lmap point [$iterm getPrefAccessPoints] { list [$point getPoint] [[$point getLayer] getName] }]
    }
  }
  return $points
}
set routed_access [access_points]

remove_fillers
# The global router follows every change from here, so that only the
# changed nets get new guides. Every other net keeps the guides that its
# wires were routed in: with guides from a new global route, the detailed
# router met 21,384 violations in its first pass and stopped on pins
# without access points (DRT-1231, run r12).
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental
# halfway along a routed net
# A long net is routed round the SRAMs, so the point halfway along its
# wire can lie far from the straight line between its pins: r22's net1044
# runs from its driver at (1338, 680) north past lane 4's SRAM to y = 1169
# and back south to its load at (697, 996), and a buffer at the straight
# line's middle was legalized below that SRAM, which left the load at
# 1.03 ns. The wire is read as a graph of its segments, the shortest way
# from driver to load is taken, and the buffer goes on that way at the
# point nearest its middle that lies at least 10 um clear of every macro.
# Returns a point in database units, or nothing for a net without a wire.
proc route_middle {net from to} {
  global block
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return ""
  }
  set edges [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  odb::dbWirePathItr_begin $iterator $wire
  while { [odb::dbWirePathItr_getNextPath $iterator $path] } {
    set point [odb::dbWirePath_point_get $path]
    set previous [list [$point getX] [$point getY]]
    while { [odb::dbWirePathItr_getNextShape $iterator $shape] } {
      set point [odb::dbWirePathShape_point_get $shape]
      set current [list [$point getX] [$point getY]]
      if { $current ne $previous } {
        dict lappend edges $previous $current
        dict lappend edges $current $previous
      }
      set previous $current
    }
  }
  if { [dict size $edges] == 0 } {
    return ""
  }

  # wire nodes nearest to the two pins
  set ends {}
  foreach iterm [list $from $to] {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach node [dict keys $edges] {
      set distance [expr {abs([lindex $node 0] - $cx) + abs([lindex $node 1] - $cy)}]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set nearest $node
      }
    }
    lappend ends $nearest
  }
  lassign $ends source target

  # shortest way along the wire
  set distance [dict create $source 0]
  set before [dict create]
  set open [list $source]
  set done [dict create]
  while { [llength $open] } {
    set node [lindex $open 0]
    foreach candidate $open {
      if { [dict get $distance $candidate] < [dict get $distance $node] } {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    if { $node eq $target } {
      break
    }
    foreach next [dict get $edges $node] {
      if { [dict exists $done $next] } {
        continue
      }
      set length [expr {[dict get $distance $node] + abs([lindex $next 0] - [lindex $node 0]) \
                        + abs([lindex $next 1] - [lindex $node 1])}]
      if { ![dict exists $distance $next] || $length < [dict get $distance $next] } {
        if { ![dict exists $distance $next] } {
          lappend open $next
        }
        dict set distance $next $length
        dict set before $next $node
      }
    }
  }
  if { ![dict exists $done $target] } {
    return ""
  }
  set way [list $target]
  while { [lindex $way 0] ne $source } {
    set way [linsert $way 0 [dict get $before [lindex $way 0]]]
  }
  set total [dict get $distance $target]

  # points every 2 um along the way, nearest to its middle first
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set clearance [expr {10 * [$block getDbUnitsPerMicron]}]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set samples {}
  set walked 0
  foreach start [lrange $way 0 end-1] end [lrange $way 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set offset 0} {$offset < $length} {incr offset $step} {
      set x [expr {$x0 + ($x1 - $x0) * $offset / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $offset / $length}]
      lappend samples [list [expr {abs($walked + $offset - $total / 2)}] $x $y]
    }
    incr walked $length
  }
  foreach sample [lsort -real -index 0 $samples] {
    lassign $sample offset x y
    set clear 1
    foreach box $macros {
      lassign $box bx0 by0 bx1 by1
      if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
        set clear 0
        break
      }
    }
    if { $clear } {
      return [list $x $y]
    }
  }
  return ""
}

# A wire that ends on a pin at a worker boundary, with all of the pin's
# access points across that boundary, stops the detailed router with
# DRT-1231 (see the repair steps below).
proc boundary_end {net worker decoder} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set box [$iterm getBBox]
    lassign [$inst getLocation] ix iy
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [lmap point [$iterm getPrefAccessPoints] { lassign [$point getPoint] ax ay; list [expr {$ix + $ax}] [expr {$iy + $ay}] }]]
  }
  if { ![llength $pins] } {
    return 0
  }
  set hit 0
  $decoder begin [$net getWire]
  while { !$hit } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode != $odb::dbWireDecoder_PATH && $opcode != $odb::dbWireDecoder_POINT
         && $opcode != $odb::dbWireDecoder_POINT_EXT } {
      continue
    }
    lassign [$decoder getPoint] px py
    set on_x [expr {$px % $worker == 0}]
    set on_y [expr {$py % $worker == 0}]
    if { !$on_x && !$on_y } {
      continue
    }
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1 points
      if { $px < $x0 || $px > $x1 || $py < $y0 || $py > $y1 } {
        continue
      }
      set sides [dict create left 0 right 0 below 0 above 0]
      foreach point $points {
        lassign $point ax ay
        if { $ax <= $px } { dict incr sides left }
        if { $ax >= $px } { dict incr sides right }
        if { $ay <= $py } { dict incr sides below }
        if { $ay >= $py } { dict incr sides above }
      }
      if { ![llength $points]
           || ($on_x && ([dict get $sides left] == 0 || [dict get $sides right] == 0))
           || ($on_y && ([dict get $sides below] == 0 || [dict get $sides above] == 0)) } {
        set hit 1
        break
      }
    }
  }
  return $hit
}

# timing repair
# repair_timing can stop with RSZ-0074 when it builds a net's tree from the
# global routes and finds fewer pins than the net has. On run r28's setup
# step net _18889_ (ten loads, its wire and guides intact, behind buffer
# _49773_) stopped it before the first move, as dont_touch and with
# -skip_buffering too. The repair then runs again without buffer removal,
# and last without rebuffering either.
proc repair {args} {
  foreach skipped {{} {-skip_buffer_removal} {-skip_buffer_removal -skip_buffering}} {
    if { [llength $skipped] } {
      puts "eco: repair_timing could not build the tree of net $name from the global routes, repaired again with $skipped"
    }
    utl::teeStringBegin
    set failed [catch {repair_timing {*}$args {*}$skipped} message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {RSZ-0074\] .* and net '([^']+)'} $output whole name] } {
      break
    }
  }
  puts "eco: FAIL repair_timing: $message"
  exit 1
}

if { $task eq "balance" } {
  set balance_half $margin
  source $::env(FLOW_DIR)/clock_balance.tcl
  # The database before the last balance holds a draft route, so that
  # balance routes every net again even when no leaf changed.
  if { $balance_changed == 0 && $draft } {
    puts "eco: every clock leaf within the window, the database is left as it was"
    exit 0
  }
} elseif { $check eq "setup" } {
  # slew and capacitance on the extracted wires
  unset_case_analysis [get_ports scan_mode]
  repair_design -verbose
  # long wires that repair_design leaves
  # repair_design judges a net on placement estimates, so a net whose
  # extracted wire is slower than its estimate stays over the limit: on
  # r22's routed database the input of repeater wire1044, 956 um from its
  # driver (a buf_16), read 0.817 ns after it. Each signal load pin still
  # over the slew limit gets a buffer halfway between its driver and
  # itself; clock nets and diode pins are left out.
  set slew_report [file rootname $::env(ECO_ODB)].eco_slew.rpt
  report_check_types -max_slew -violators > $slew_report
  set report [open $slew_report]
  set buffered 0
  foreach line [split [read $report] \n] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line whole name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 || [get_property $pin direction] ne "input" } {
      continue
    }
    set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [string match *diode* [[$load getMaster] getName]] || [$db_net getSigType] eq "CLOCK"
         || [llength $driver] != 1 } {
      continue
    }
    set middle [route_middle $db_net [sta::sta_to_db_pin $driver] [sta::sta_to_db_pin $pin]]
    if { $middle eq "" } {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
      lassign [$load getLocation] lx ly
      set middle [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
    }
    set middle [lmap coordinate $middle { ord::dbu_to_microns $coordinate }]
    puts "eco: $name over the slew limit after repair_design, buffer at $middle"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin -location $middle \
      -buffer_name eco_wire -net_name eco_wire
    incr buffered
  }
  close $report
  puts "eco: $buffered long-wire buffers"
  set_case_analysis $case_mode [get_ports scan_mode]
  if { [worst] < $margin } {
    repair -setup -setup_margin $margin -skip_gate_cloning -verbose
  }
} else {
  repair -hold -hold_margin $margin -verbose
}

# Only new and resized cells may move when legalizing, so every other
# cell keeps its place and its wires.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName] \
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
# A new cell that abuts a kept one can take the access points of the kept
# cell's pins, and the detailed router then stops with DRT-1231 (a reset
# pin of a register beside a new cell, run r12). New cells keep one site
# clear on each side.
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
source $::env(FLOW_DIR)/placement_padding.tcl
# The tie cells that repair_design gives each SRAM input of its own can
# stand beside the macro, where the legalizer cannot keep the tie cell's
# padding. The padding only guards against npc.2, which sign-off's rule
# deck judges, so such cells are listed and the placement is checked
# again without the padding. The check after the fill cells does the same:
# there it stopped run r13 after both of its detailed routes, before the
# database was written.
proc check_legal {} {
  if { [catch {check_placement -verbose} message] } {
    puts "eco: placement check failed with the tie cell padding: $message"
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    if { [catch {check_placement -verbose} message] } {
      puts "eco: FAIL placement check without the padding: $message"
      write_db [file rootname $::env(ECO_ODB)].eco_failed.odb
      exit 1
    }
    source $::env(FLOW_DIR)/placement_padding.tcl
  }
}
check_legal

# rip up
if { $task eq "balance" } {
  # A balance changes hundreds of clock leaves across the block, and with
  # the other wires kept the detailed router met 35,391 violations in its
  # first pass and was left with about 1,800 shorts between kept and new
  # wires (r22's routed database, window of 0.14 ns). Every wire is
  # removed here and every net routed again in its guides, which are those
  # that it was routed in, except for the changed leaves.
  global_route -end_incremental -allow_congestion
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set kept_guides [dict create]
  puts "eco: every net is routed again in its guides"
} else {
  # rip up what changed
  # A net is routed again when it gained or lost a pin, or when one of its
  # cells is new, resized or moved.
  set changed 0
  set ripped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $connected $name] || [dict get $connected $name] ne [terminals $net] } {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }

  # kept wires beside the changes
  # A kept wire that crosses a new or resized cell shorts with its pins, and
  # the router cannot move a net that has no guides: r12's hold step ended
  # with 36 shorts between rerouted and kept nets. Every net with a wire or
  # via on li1 to met2 within 1 um of a changed cell is routed again in its
  # own guides. The changed cells are hashed into 20 um buckets.
  set near_margin [expr {int(1.0 * [$block getDbUnitsPerMicron])}]
  set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
  set changed_boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $near_margin}] [expr {[$box yMin] - $near_margin}] \
      [expr {[$box xMax] + $near_margin}] [expr {[$box yMax] + $near_margin}]]
    for {set bx [expr {[lindex $area 0] / $bucket}]} {$bx <= [lindex $area 2] / $bucket} {incr bx} {
      for {set by [expr {[lindex $area 1] / $bucket}]} {$by <= [lindex $area 3] / $bucket} {incr by} {
        dict lappend changed_boxes $bx,$by $area
      }
    }
  }
  proc near_change {shape} {
    global changed_boxes bucket
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if { ![dict exists $changed_boxes $bx,$by] } {
          continue
        }
        foreach area [dict get $changed_boxes $bx,$by] {
          lassign $area ax0 ay0 ax1 ay1
          if { $x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0 } {
            return 1
          }
        }
      }
    }
    return 0
  }
  set low_layers {li1 met1 met2 mcon via}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set near 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set hit 0
    odb::dbWirePathItr_begin $path_iterator [$net getWire]
    while { !$hit && [odb::dbWirePathItr_getNextPath $path_iterator $path] } {
      while { [odb::dbWirePathItr_getNextShape $path_iterator $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer in $low_layers && [near_change $shape] } {
          set hit 1
          break
        }
      }
    }
    if { $hit } {
      odb::dbWire_destroy [$net getWire]
      incr near
      incr ripped
    }
  }
  puts "eco: $near kept nets with wires beside a changed cell"

  pin_access
  set moved_access 0
  dict for {pin points} [access_points] {
    # a pin left without any access point is routed afresh as well
    if { [llength $points] && (![dict exists $routed_access $pin] || [dict get $routed_access $pin] eq $points) } {
      continue
    }
    incr moved_access
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "eco: $changed cells new, resized or moved, $moved_access kept pins with new access points, $ripped nets to route again"

  # kept wires that end on a pin at a worker boundary
  # The detailed router splits a wire where it crosses the boundary of a
  # routing worker, and a split read back from the database is an end of
  # the wire. Where that end lies on a pin and all of the pin's access
  # points lie across the boundary, the worker on the end's side finds the
  # pin through the wire and no access point in its box, and the router
  # stops with DRT-1231. Every stop of the ECO's routes on r22's routed
  # database was of this kind: the reset net of u_halfband.odd_i[20] runs
  # along its RESET_B bar on met1 and was split at x = 1400.7 um, a
  # boundary of the first iteration's workers (seven global-route cells of
  # 6.9 um), while the bar's access points stand at 1397.17, 1400.47 and
  # 1400.61 um. Such nets are routed again from the start, in their guides.
  set grid_x [[$block getGCellGrid] getGridX]
  set worker [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set decoder [odb::dbWireDecoder]
  set split 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    if { [boundary_end $net $worker $decoder] } {
      odb::dbWire_destroy [$net getWire]
      incr split
      incr ripped
    }
  }
  puts "eco: $split kept nets end on a pin at a worker boundary, away from its access points"

  # The incremental global route destroys every net's detailed wires when it
  # ends, not only those of the changed nets: on r12's routed database all
  # 72,393 nets lost their wires to it, and that is why the ECO's detailed
  # route routed the whole block again (run r13). The wires of the nets that
  # keep them are detached from their nets around it and attached again.
  set held_wires [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    $wire detach
    dict set held_wires [$net getName] $wire
  }
  # The global router marks guides in crowded cells as congested, and the
  # detailed router refuses such guides (DRT-0352).
  global_route -end_incremental -allow_congestion
  dict for {name wire} $held_wires {
    $wire attach [$block findNet $name]
  }
  puts "eco: [dict size $held_wires] nets keep their wires through the incremental global route"
  unset held_wires

  # A routed database keeps every net's guides, and the detailed router
  # routes every net that has guides, so a plain detailed route after a
  # change routes the whole block again (run r13: 71,569 violations in its
  # first pass, 42 iterations, with the wires lost as above). Nets that keep
  # their wires lose their guides here, and the router then routes only the
  # others: on r12's routed database with 60 nets ripped up, it read 358
  # guides and assigned 296 wires. The guides are kept aside for a net that has to be routed after
  # all, and put back before the database is written.
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    dict set kept_guides [$net getName] [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox]
    }]
    $net clearGuides
  }
}

# A kept net was routed in its guides before, so they go back unmarked.
proc restore_guides {net} {
  global kept_guides
  set name [$net getName]
  if { ![dict exists $kept_guides $name] } {
    return
  }
  foreach guide [dict get $kept_guides $name] {
    lassign $guide layer via_layer box
    odb::dbGuide_create $net $layer $via_layer $box 0
  }
  dict unset kept_guides $name
}
puts "eco: [dict size $kept_guides] nets keep their wires and are left to the router as they are"

set iterations [expr {$route_limit eq "" ? 64 : [string trimleft $route_limit cap]}]
set arguments [list -output_drc [file rootname $::env(ECO_ODB)].eco_drc.rpt -droute_end_iter $iterations -verbose 1]
# A kept wire can still end on a pin that has lost its access points, and
# the router then stops with DRT-1231 on that pin. Its net is routed again
# from scratch, up to 25 times: with only the changed nets routed, a
# scratch ECO on r12's routed database met it on the reset pins of three
# kept nets in turn.
proc route {arguments} {
  global block
  for {set attempt 1} {$attempt <= 25} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {Pin (\S+) does not have access point} $output whole pin] } {
      puts "eco: FAIL detailed route: $message"
      exit 1
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" } {
      puts "eco: FAIL detailed route: no access point on $pin, whose net has no wire to remove"
      write_db [file rootname $::env(ECO_ODB)].eco_failed.odb
      exit 1
    }
    puts "eco: no access point on $pin, its net [[$iterm getNet] getName] is routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
    restore_guides [$iterm getNet]
  }
  puts "eco: FAIL detailed route: pins without access points after 25 attempts"
  exit 1
}
route $arguments

# violations left by a route
# Returns one {nets box} pair for each violation in the router's report,
# the nets being those named as sources and those of the pins and cells
# named. A line that is not read stops the step.
proc route_violations {report} {
  global block
  set violations {}
  set file [open $report]
  set lines [split [string trimright [read $file]] "\n"]
  close $file
  set count 0
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^violation type: } $line] } {
      set nets {}
      incr count
    } elseif { [regexp {^srcs: ?(.*)$} $line whole sources] } {
      # names keep their escapes, so the sources are split by spaces alone
      foreach source [regexp -all -inline {\S+} $sources] {
        if { ![regexp {^(net|iterm|bterm|inst|obstruction):(.*)$} $source whole kind name] } {
          puts "eco: FAIL unread source '$source' in $report"
          exit 1
        }
        set found {}
        switch $kind {
          net { set found [list [$block findNet $name]] }
          bterm {
            set bterm [$block findBTerm $name]
            set found [list [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]]
          }
          iterm {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
            if { $iterm eq "NULL" } {
              puts "eco: FAIL no pin $name of $report in the database"
              exit 1
            }
            set found [list [$iterm getNet]]
          }
          inst {
            set inst [$block findInst $name]
            if { $inst eq "NULL" } {
              puts "eco: FAIL no cell $name of $report in the database"
              exit 1
            }
            set found [lmap iterm [$inst getITerms] { $iterm getNet }]
          }
        }
        if { $kind in {net bterm} && [lindex $found 0] eq "NULL" } {
          puts "eco: FAIL no net of $source of $report in the database"
          exit 1
        }
        foreach net $found {
          if { $net ne "NULL" && ![$net isSpecial] } {
            lappend nets $net
          }
        }
      }
    } elseif { [regexp {^bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer (\S+)$} \
                 $line whole x0 y0 x1 y1 layer] } {
      if { $count != [llength $violations] + 1 } {
        puts "eco: FAIL a box without its violation in $report"
        exit 1
      }
      lappend violations [list [lsort -unique $nets] [list $x0 $y0 $x1 $y1]]
    } else {
      puts "eco: FAIL unread line '$line' in $report"
      exit 1
    }
  }
  if { $count != [llength $violations] } {
    puts "eco: FAIL $count violations and [llength $violations] boxes in $report"
    exit 1
  }
  return $violations
}

# A route that starts from routed wires can keep one short for dozens of
# iterations (run r26: one met1 short from the 12th to the 60th iteration
# after an antenna round, over ten minutes each). Such a route stops after
# a few iterations, and the nets left at a violation are then routed again
# alone, with every net that has a pin within 3 um of it and every net
# whose wire ends on a pin at a worker boundary, while the other nets keep
# their wires and lose their guides for that route. This is repeated up to
# three times, and only while at most 50 violations are left: in run r27,
# 290 violations whose 520 nets were routed alone became about 500.
proc clear_violations {arguments} {
  global block
  set report [lindex $arguments [expr {[lsearch $arguments -output_drc] + 1}]]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {3 * $dbu}]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set violations [route_violations $report]
    if { ![llength $violations] } {
      return
    }
    if { [llength $violations] > 50 } {
      puts "eco: [llength $violations] violations left, too many to route their nets alone"
      return
    }
    # the boxes widened by the reach, hashed into 20 um buckets
    set selected [dict create]
    set bucket [expr {20 * $dbu}]
    set areas [dict create]
    foreach violation $violations {
      lassign $violation nets box
      foreach net $nets {
        dict set selected [$net getName] 1
      }
      lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
      set area [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      for {set bx [expr {[lindex $area 0] / $bucket}]} {$bx <= [lindex $area 2] / $bucket} {incr bx} {
        for {set by [expr {[lindex $area 1] / $bucket}]} {$by <= [lindex $area 3] / $bucket} {incr by} {
          dict lappend areas $bx,$by $area
        }
      }
    }
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set cell [$inst getBBox]
      set hit 0
      for {set bx [expr {[$cell xMin] / $bucket}]} {!$hit && $bx <= [$cell xMax] / $bucket} {incr bx} {
        for {set by [expr {[$cell yMin] / $bucket}]} {!$hit && $by <= [$cell yMax] / $bucket} {incr by} {
          if { ![dict exists $areas $bx,$by] } {
            continue
          }
          foreach area [dict get $areas $bx,$by] {
            lassign $area x0 y0 x1 y1
            if { [$cell xMax] >= $x0 && [$cell xMin] <= $x1 && [$cell yMax] >= $y0 && [$cell yMin] <= $y1 } {
              set hit 1
              break
            }
          }
        }
      }
      if { $hit } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && ![$net isSpecial] } {
            dict set selected [$net getName] 1
          }
        }
      }
    }
    set grid_x [[$block getGCellGrid] getGridX]
    set worker [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set decoder [odb::dbWireDecoder]
    set stashed [dict create]
    set split 0
    foreach net [$block getNets] {
      if { [$net isSpecial] } {
        continue
      }
      if { ![dict exists $selected [$net getName]] && [$net getWire] ne "NULL" && [boundary_end $net $worker $decoder] } {
        dict set selected [$net getName] 1
        incr split
      }
      if { [dict exists $selected [$net getName]] } {
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        restore_guides $net
      } elseif { [$net getWire] ne "NULL" && [llength [$net getGuides]] } {
        dict set stashed [$net getName] [lmap guide [$net getGuides] {
          list [$guide getLayer] [$guide getViaLayer] [$guide getBox]
        }]
        $net clearGuides
      }
    }
    puts "eco: [llength $violations] violations left, [dict size $selected] nets at them or ending on a pin at a worker boundary ($split) are routed again alone (attempt $attempt)"
    route $arguments
    dict for {name guides} $stashed {
      set net [$block findNet $name]
      foreach guide $guides {
        lassign $guide layer via_layer box
        odb::dbGuide_create $net $layer $via_layer $box 0
      }
    }
  }
  set left [llength [route_violations $report]]
  if { $left } {
    puts "eco: $left violations left after three attempts"
  }
}
if { !$draft } {
  clear_violations $arguments
}

# antennas
# Up to five repair rounds, like the flow's after its first detailed route.
# Their routes start from the routed wires and stop after 16 iterations.
source $::env(FLOW_DIR)/sram_antennas.tcl
set antenna_arguments [lreplace $arguments 3 3 16]
for {set round 1} {!$draft && $round <= 5 && [check_antennas]} {incr round} {
  # The antenna repair routes the nets of its diodes again in the global
  # router, which marks guides in crowded cells as congested, and the
  # detailed router then stops with DRT-0352 (run r24's setup step).
  repair_antennas_with_sram_nets -allow_congestion
  # A diode placed over a kept wire takes that wire away, and a net
  # without guides is not routed: on r22's routed database the diode
  # beside the long-wire buffer left capture_write_address[0] open at
  # sign-off. Such nets get their guides back before the route.
  set reopened 0
  dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    if { [$net getWire] eq "NULL" } {
      restore_guides $net
      incr reopened
    }
  }
  puts "eco: $reopened kept nets lost their wires to the antenna repair and are routed again"
  route $antenna_arguments
  clear_violations $antenna_arguments
}
if { $draft } {
  puts "eco: draft route of $iterations iterations, antennas left to the next route"
} else {
  puts "eco: [check_antennas] nets break the antenna rule"
}
foreach name [dict keys $kept_guides] {
  restore_guides [$block findNet $name]
}

# every net with two or more pins has a wire
set open_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open_nets [$net getName]
  }
}
if { [llength $open_nets] } {
  puts "eco: FAIL [llength $open_nets] nets without a wire after the route: [lrange $open_nets 0 19]"
  write_db [file rootname $::env(ECO_ODB)].eco_failed.odb
  exit 1
}
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/global_connect.tcl
check_legal

write_db $::env(ECO_ODB)
extract
set after [worst]
puts "eco: worst slack [format %.3f $after] ns after"
