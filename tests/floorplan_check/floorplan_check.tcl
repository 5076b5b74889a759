set usage {usage: FLOORPLAN_ODB=2_floorplan.odb PLACED_ODB=3_place.odb openroad -exit tests/floorplan_check/floorplan_check.tcl

Holds the placed design to the floorplan and scan targets in flow/config.mk and
flow/pin_order.cfg. Optional: PIN_ORDER_FILE and CONFIG_FILE name other files,
and SCAN_CHAINS=0 skips the chains of a design that is not stitched yet.
To see it fail, give it a wrong target, for example FLOORPLAN_UTILIZATION=40.}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set failures 0
proc fail { text } {
  global failures
  incr failures
  puts "floorplan_check: FAIL $text"
}
proc pass { text } {
  puts "floorplan_check: pass $text"
}

# inputs
foreach name {FLOORPLAN_ODB PLACED_ODB} {
  if { ![info exists ::env($name)] } {
    puts $usage
    puts "floorplan_check: FAIL $name is not set"
    exit 1
  }
}
set config_file [expr { [info exists ::env(CONFIG_FILE)] ? $::env(CONFIG_FILE) : "$root/flow/config.mk" }]
set order_file [expr { [info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : "$root/flow/pin_order.cfg" }]
foreach file [list $::env(FLOORPLAN_ODB) $::env(PLACED_ODB) $config_file $order_file] {
  if { ![file readable $file] } {
    puts "floorplan_check: FAIL cannot read $file"
    exit 1
  }
}

# flow settings
# A target given in the environment wins over the one in config.mk.
set settings [dict create]
set config [open $config_file]
while { [gets $config line] >= 0 } {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach name {FLOORPLAN_UTILIZATION MAX_ROUTING_LAYER SCAN_CHAINS SRAM_HALO_UM SRAM_MASTER} {
  if { [info exists ::env($name)] } {
    dict set settings $name $::env($name)
  }
  if { ![dict exists $settings $name] } {
    puts "floorplan_check: FAIL $config_file sets no $name"
    exit 1
  }
}

if { [dict get $settings MAX_ROUTING_LAYER] == "met4" } {
  pass "signals routed on met1 to met4"
} else {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not met4"
}

# utilization at the floorplan
# Cells, scan flops and taps over the L-shaped core less the SRAM footprints.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [expr { 2 * [$die xMax] / 3 }]
set notch_y [expr { 2 * [$die yMax] / 3 }]
set core_area [expr { double([$core dx]) * [$core dy] - double([$die xMax] - $notch_x) * ([$die yMax] - $notch_y) }]
set utilization [expr { 100.0 * $cell_area / ($core_area - $sram_area) }]
set target [dict get $settings FLOORPLAN_UTILIZATION]
if { abs($utilization - $target) <= 1.5 } {
  pass [format "utilization at the floorplan %.1f%% (target %s%%)" $utilization $target]
} else {
  fail [format "utilization at the floorplan %.1f%%, target %s%% +- 1.5" $utilization $target]
}
# planned tile density
# At the floorplan each tile holds its lane's cells and its share of the
# shared units, over the row area of the tile, so keep-outs and channels
# without rows stay out of the denominator.
set tiles {{0 0} {1 0} {2 0} {0 1} {1 1} {2 1} {0 2} {1 2}}
set shared_tiles [dict create \
  u_halfband {{2 0} {2 1}} \
  u_estimator {{0 0} {1 0} {2 0}} \
  u_axil {{0 0} {1 0} {2 0}}]
proc tile_row_area { block tiles width height } {
  set row_area [dict create]
  foreach tile $tiles {
    dict set row_area $tile 0.0
  }
  foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    foreach tile $tiles {
      lassign $tile column row
      set x0 [expr { max([$box xMin], $column * $width / 3) }]
      set x1 [expr { min([$box xMax], ($column + 1) * $width / 3) }]
      set y_center [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $x1 > $x0 && $y_center >= $row * $height / 3 && $y_center < ($row + 1) * $height / 3 } {
        dict set row_area $tile [expr { [dict get $row_area $tile] + double($x1 - $x0) * [$box dy] }]
      }
    }
  }
  return $row_area
}
set row_area [tile_row_area $block $tiles [$die xMax] [$die yMax]]
set owned [dict create]
foreach tile $tiles {
  dict set owned $tile 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) }]
  set name [$inst getName]
  if { [regexp {^gen_lane\\?\[([0-7])\\?\]} $name -> lane] } {
    set owners [list [lindex $tiles $lane]]
  } elseif { [regexp {^([a-z_]+)\.} $name -> unit] && [dict exists $shared_tiles $unit] } {
    set owners [dict get $shared_tiles $unit]
  } else {
    set owners $tiles
  }
  foreach tile $owners {
    dict set owned $tile [expr { [dict get $owned $tile] + $area / [llength $owners] }]
  }
}
set worst 0.0
foreach tile $tiles {
  set density [expr { 100.0 * [dict get $owned $tile] / [dict get $row_area $tile] }]
  puts [format "floorplan_check: tile (%s) planned density %.1f%%" [join $tile ,] $density]
  set worst [expr { max($worst, $density) }]
}
if { $worst > 60.0 } {
  fail [format "planned tile density up to %.1f%%, limit 60%%" $worst]
} else {
  pass [format "planned tile density at most %.1f%%" $worst]
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr { 2 * $width / 3 }]
set notch_y [expr { 2 * $height / 3 }]
set halo [expr { round([dict get $settings SRAM_HALO_UM] * $dbu) }]
proc in_notch { box } {
  global notch_x notch_y
  return [expr { [$box xMax] > $notch_x && [$box yMax] > $notch_y }]
}

# notch
set found 0
foreach row [$block getRows] {
  incr found [in_notch [$row getBBox]]
}
foreach inst [$block getInsts] {
  incr found [in_notch [$inst getBBox]]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      incr found [in_notch $wire]
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" && ![catch { $wire getBBox } box] && $box != "NULL" } {
    incr found [in_notch $box]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" } {
    incr found [in_notch [$bterm getBBox]]
  }
}
if { $found } {
  fail "$found rows, cells, wires or pins in the notch"
} else {
  pass "notch empty"
}

# srams
# Lane p sits in tile (p mod 3, p div 3), in R0 or MX, with no row and no
# cell inside its halo.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == [dict get $settings SRAM_MASTER] } {
    lappend srams $inst
  }
}
set sram_failures $failures
if { [llength $srams] != 8 } {
  fail "[llength $srams] SRAMs, expected 8"
}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getOrient] ni {R0 MX} } {
    fail "$name in [$inst getOrient]"
  }
  if { ![regexp {^gen_lane\\?\[([0-7])\\?\]\.} $name -> lane] } {
    fail "$name has no lane"
    continue
  }
  set column [expr { 3 * ([$box xMin] + [$box xMax]) / 2 / $width }]
  set row [expr { 3 * ([$box yMin] + [$box yMax]) / 2 / $height }]
  if { $column != $lane % 3 || $row != $lane / 3 } {
    fail "$name in tile ($column,$row), lane $lane belongs in ([expr { $lane % 3 }],[expr { $lane / 3 }])"
  }
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  set intruders 0
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] } {
      continue
    }
    set other_box [$other getBBox]
    set center_x [expr { ([$other_box xMin] + [$other_box xMax]) / 2 }]
    set center_y [expr { ([$other_box yMin] + [$other_box yMax]) / 2 }]
    if { $center_x > $x0 && $center_x < $x1 && $center_y > $y0 && $center_y < $y1 } {
      incr intruders
    }
  }
  if { $intruders } {
    fail "$intruders rows or cells inside the keep-out of $name"
  }
}
if { $failures == $sram_failures } {
  pass "[llength $srams] SRAMs in their tiles, in R0 or MX, keep-outs clear"
}

# placed tile density
# Listed only: repair buffers and upsizing come on top of the plan.
set row_area [tile_row_area $block $tiles $width $height]
set placed_cells [dict create]
foreach tile $tiles {
  dict set placed_cells $tile 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set tile [list [expr { min(2, 3 * ([$box xMin] + [$box xMax]) / 2 / $width) }] \
    [expr { min(2, 3 * ([$box yMin] + [$box yMax]) / 2 / $height) }]]
  if { [dict exists $placed_cells $tile] } {
    dict set placed_cells $tile [expr { [dict get $placed_cells $tile] + [$master getWidth] * double([$master getHeight]) }]
  }
}
foreach tile $tiles {
  puts [format "floorplan_check: tile (%s) placed density %.1f%%" [join $tile ,] \
    [expr { 100.0 * [dict get $placed_cells $tile] / [dict get $row_area $tile] }]]
}

# pins
# Each port lies on the edge that the order file names, in the listed order.
proc edge_of { box } {
  global width height notch_x notch_y
  set edges {}
  if { [$box xMin] == 0 } { lappend edges west }
  if { [$box yMin] == 0 } { lappend edges south }
  if { [$box xMax] == $width && [$box yMax] <= $notch_y } { lappend edges east }
  if { [$box yMax] == $height && [$box xMax] <= $notch_x } { lappend edges north }
  if { [$box xMax] == $notch_x && [$box yMin] >= $notch_y } { lappend edges notch_west }
  if { [$box yMax] == $notch_y && [$box xMin] >= $notch_x } { lappend edges notch_south }
  return $edges
}
set order [open $order_file]
set listed [dict create]
set misplaced 0
while { [gets $order line] >= 0 } {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set tokens [lassign $line edge gap placement]
  set previous -1
  foreach token $tokens {
    if { [regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $token -> base first last] } {
      set names {}
      for { set bit $first } { $bit <= $last } { incr bit } {
        lappend names "$base\[$bit\]"
      }
    } else {
      set names [list $token]
    }
    foreach name $names {
      dict set listed $name 1
      set bterm [$block findBTerm $name]
      if { $bterm == "NULL" } {
        fail "no port $name"
        continue
      }
      set box [$bterm getBBox]
      if { $edge ni [edge_of $box] } {
        fail "$name on [edge_of $box], order file says $edge"
        incr misplaced
        continue
      }
      set position [expr { $edge in {west east notch_west} ? [$box yMin] : [$box xMin] }]
      if { $position <= $previous } {
        fail "$name out of order on $edge"
        incr misplaced
      }
      set previous $position
    }
  }
}
close $order
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && ![dict exists $listed [$bterm getName]] } {
    fail "port [$bterm getName] is not in the order file"
    incr misplaced
  }
}
if { !$misplaced } {
  pass "[dict size $listed] pins on their edges in order"
}

# scan chains
# Each chain is traced back from its scan output through buffers, registers
# and lockup latches to its scan input.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc clock_of { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" } {
    set pin [$inst findITerm GATE_N]
  }
  set net [$pin getNet]
  for { set depth 0 } { $depth < 20 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return s
    }
    set source [$driver getInst]
    if { [regexp {_([shq])\\?\.u_icg$} [$source getName] -> clock] } {
      return $clock
    }
    if { ![regexp {__(clk)?buf_|__clkinv_|__inv_} [[$source getMaster] getName]] } {
      return s
    }
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return s
}

set chain_count [dict get $settings SCAN_CHAINS]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set next_clock ""
  set last ""
  set traced 0
  for { set step 0 } { $step < 200000 } { incr step } {
    if { $net == $scan_in } {
      set traced 1
      break
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sky130_fd_sc_hd__se?df} $master] } {
      if { $last == "" } {
        set last [$inst getName]
      }
      set clock [clock_of $inst]
      if { $next_clock != "" && $clock != $next_clock } {
        fail "chain $chain changes clock without a lockup latch before [$inst getName]"
      }
      set next_clock $clock
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif { [regexp {^sky130_fd_sc_hd__dlxtn} $master] } {
      set next_clock ""
      set net [[$inst findITerm D] getNet]
    } elseif { [regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if { $net == "NULL" } {
      break
    }
  }
  if { !$traced } {
    fail "chain $chain does not reach scan_in\[$chain\] from scan_out\[$chain\]"
    continue
  }
  if { [regexp {\.u_sync_[shq]\.first} $last] } {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
if { $chain_count == 0 } {
  puts "floorplan_check: scan chains not checked (SCAN_CHAINS=0)"
} elseif { [llength $lengths] == $chain_count } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set covered [tcl::mathop::+ {*}$lengths]
  if { $covered != $scan_flops } {
    fail "chains hold $covered of $scan_flops scan flops"
  }
  if { $longest > 1.1 * $shortest } {
    fail "chain lengths $shortest to $longest, more than 10% apart"
  }
  pass "$chain_count chains of $shortest to $longest flops"
}

if { $failures } {
  puts "floorplan_check: FAIL $failures findings"
  exit 1
}
puts "floorplan_check: PASS"
exit 0
