foreach name {ECO_ODB ECO_CORNER ECO_SDC ECO_SRAM_LIB ECO_MARGIN FILL_CELLS PDK_ROOT FLOW_HOME FLOW_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(ECO_CORNER)
set corners {ss {sky130_fd_sc_hd__ss_100C_1v60 max setup} ff {sky130_fd_sc_hd__ff_n40C_1v95 min hold}}
if { ![dict exists $corners $corner] } {
  puts "eco: FAIL ECO_CORNER is ss or ff, not $corner"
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

# routed parasitics, as sign-off extracts them
# The extraction rules and the technology LEF give the cuts no resistance,
# so they take the kit's figures.
proc extract {} {
  global rc
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  set spef [file rootname $::env(ECO_ODB)].eco.spef
  write_spef $spef
  read_spef $spef
}
extract

proc worst {} {
  global check
  return [sta::worst_slack [expr {$check eq "setup" ? "-max" : "-min"}]]
}
set before [worst]
puts "eco: $check at $corner with [file tail $::env(ECO_SDC)], worst slack [format %.3f $before] ns before"
if { $before >= $margin } {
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

remove_fillers
source $::env(FLOW_DIR)/placement_padding.tcl
if { $check eq "setup" } {
  repair_timing -setup -setup_margin $margin -skip_gate_cloning -verbose
} else {
  repair_timing -hold -hold_margin $margin -verbose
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
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
puts "eco: $changed cells new, resized or moved, $ripped nets to route again"

# The global router keeps no routes in the database, and its incremental
# mode stopped on resized cells (GRT-0029), so the whole design is routed
# globally again. The detailed router then keeps every wire that is left
# and routes only the nets whose wires were removed.
pin_access
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_DIR)/global_route.tcl
global_route -congestion_iterations 50 -allow_congestion

set arguments [list -output_drc [file rootname $::env(ECO_ODB)].eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$arguments
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/global_connect.tcl
check_placement -verbose

extract
set after [worst]
puts "eco: worst slack [format %.3f $after] ns after"
write_db $::env(ECO_ODB)
