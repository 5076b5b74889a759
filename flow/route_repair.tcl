# Timing repair on global-route parasitics, before the detailed route
#
# One session a corner and a mode: with several corners loaded the fast
# corner takes the slow corner's latency up to each leaf gate's generated
# clock. Every detailed route after a change routes the whole block again
# (run r13: 71,569 violations in the first pass after 821 cell changes), so
# setup, slew and hold are repaired here, where a change costs one global
# route, and the post-route ECO stage is left with what the margins miss.
#
# The global router's parasitics read short of the extracted ones: r12's
# clock tree arrived 0.36 ns later extracted than on global-route
# parasitics, so setup is repaired to a margin that covers it.
#
# Slew is repaired to 65% of its limit. Over the whole block the global
# route's capacitance matches the extraction (587.5 against 598.9 pF on
# r21's nets at ss), but net by net the extracted capacitance ranges from
# 0.64 to 1.29 times the estimate (first and ninth deciles), and the nets
# that r21's repair left at 0.52 to 0.64 ns of slew reached 0.75 to
# 0.83 ns extracted, over the 0.75 ns limit; with a 20% margin 358 pins
# were over at sign-off.
set slew_margin 35
#
# REPAIR_ODB is read and written in place. REPAIR_MEASURE=1 reports and
# writes nothing.

foreach name {REPAIR_ODB REPAIR_CORNER REPAIR_SDC REPAIR_CHECK REPAIR_MARGIN REPAIR_SRAM_LIB
              DONT_USE_CELLS PDK_ROOT FLOW_HOME FLOW_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "route repair: FAIL $name is not set"
    exit 1
  }
}
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
set corner $::env(REPAIR_CORNER)
set check $::env(REPAIR_CHECK)
set margin $::env(REPAIR_MARGIN)
if { ![dict exists $libraries $corner] } {
  puts "route repair: FAIL REPAIR_CORNER is ss, tt or ff, not $corner"
  exit 1
}
if { $check ni {setup hold antenna} } {
  puts "route repair: FAIL REPAIR_CHECK is setup, hold or antenna, not $check"
  exit 1
}
set measure [expr {[info exists ::env(REPAIR_MEASURE)] && $::env(REPAIR_MEASURE) eq "1"}]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner].lib
read_liberty $::env(REPAIR_SRAM_LIB)
read_db $::env(REPAIR_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# The flow's list, with the kit's probe cells (output on met5) and
# power-domain cells, which repair would otherwise pick (GRT-0029, run r12).
set_dont_use $::env(DONT_USE_CELLS)

# global route as the flow's stage runs it, with its layer adjustments,
# tie cell padding and congestion flag
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(FLOW_DIR)/global_route.tcl
global_route -congestion_iterations 50 -allow_congestion
# The antenna step estimates parasitics only after its diodes: estimated
# before them, the diode edits stay pending and repair_design refuses to
# start (EST-0104, run r18).
if { $check ne "antenna" } {
  estimate_parasitics -global_routing
}

# Antenna step: each step above routes the block afresh, so the routes
# that the detailed router follows are not those that the global route
# stage repaired, and the nets that repair added or changed were never
# checked (runs r16 and r17 left 355 and 311 nets over the rule after their
# first detailed route, r15 199). This step repairs the final routes, with
# the margin as ratio margin in percent.
if { $check eq "antenna" } {
  source $::env(FLOW_DIR)/sram_antennas.tcl
  set before [check_antennas]
  puts "route repair: antenna, $before nets over the rule on the final global routes, ratio margin $margin%"
  if { $measure } { exit 0 }
  if { $before > 0 } {
    grt::set_congestion_iterations 5
    repair_antennas_with_sram_nets -iterations 5 -ratio_margin $margin -allow_congestion
  }
  # The diodes load their nets: run r15's antenna repair after the timing
  # repair left 1,276 diode pins over the slew limit at sign-off. Slew and
  # capacitance are repaired once more at ss, as in the setup step.
  estimate_parasitics -global_routing
  puts "route repair: antenna, [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance pins over after the diodes"
  set case_mode [expr {[file tail $::env(REPAIR_SDC)] eq "shift.sdc" ? 1 : 0}]
  unset_case_analysis [get_ports scan_mode]
  if { [catch {repair_design -slew_margin $slew_margin -cap_margin 20 -verbose} message] } {
    puts "route repair: antenna, slew repair after the diodes did not run: $message"
  }
  set_case_analysis $case_mode [get_ports scan_mode]
  # The diodes also slow their nets: run r21's antenna step took the worst
  # setup slack from +0.331 to +0.200 ns on global-route parasitics, and
  # sign-off read -0.064 ns. Setup is repaired here once more, to the
  # margin given as REPAIR_SETUP_MARGIN.
  if { [info exists ::env(REPAIR_SETUP_MARGIN)] && $::env(REPAIR_SETUP_MARGIN) ne "" } {
    set setup_margin $::env(REPAIR_SETUP_MARGIN)
    puts "route repair: antenna, worst setup slack [format %.3f [sta::worst_slack -max]] ns after the diodes, margin $setup_margin ns"
    if { [sta::worst_slack -max] < $setup_margin } {
      repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
    }
  }
  global_route -start_incremental
  source $::env(FLOW_DIR)/placement_padding.tcl
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  # The repairs after the diodes route their nets again: on r21's routed
  # global routes 34 nets were over the rule after them, against 3 without
  # the setup repair. The diodes are repaired once more for those nets.
  set again [check_antennas]
  puts "route repair: antenna, $again nets over the rule after the slew and setup repair"
  if { $again > 0 } {
    repair_antennas_with_sram_nets -iterations 5 -ratio_margin $margin -allow_congestion
    check_placement -verbose
  }
  estimate_parasitics -global_routing
  set after [check_antennas]
  puts "route repair: antenna, $after nets over the rule after; worst setup slack\
        [format %.3f [sta::worst_slack -max]] ns, [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance pins over"
  write_db $::env(REPAIR_ODB)
  exit 0
}

proc worst {} {
  global check
  return [sta::worst_slack [expr {$check eq "setup" ? "-max" : "-min"}]]
}
proc counts {} {
  global check
  return "[sta::endpoint_violation_count [expr {$check eq "setup" ? "max" : "min"}]] $check endpoints,\
          [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over"
}
set before [worst]
puts "route repair: $check at $corner with [file tail $::env(REPAIR_SDC)], worst slack [format %.3f $before] ns on global-route parasitics, margin $margin ns; [counts]"
if { $measure } {
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  exit 0
}
if { $check eq "setup" } {
  # slew and capacitance first, on the global-route wires
  # Case analysis makes the scan_mode nets constants, which repair_design
  # passes over, and sign-off still judges their slew (2.07 ns in run r15).
  set case_mode [expr {[file tail $::env(REPAIR_SDC)] eq "shift.sdc" ? 1 : 0}]
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $slew_margin -cap_margin 20 -verbose
  set_case_analysis $case_mode [get_ports scan_mode]
  if { [worst] < $margin } {
    repair_timing -setup -setup_margin $margin -skip_gate_cloning -verbose
  }
} elseif { $before < $margin } {
  repair_timing -hold -hold_margin $margin -verbose
}

# legalize the new and resized cells, and route their nets again
global_route -start_incremental
source $::env(FLOW_DIR)/placement_padding.tcl
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "route repair: worst slack [format %.3f [worst]] ns after; [counts]"
write_db $::env(REPAIR_ODB)
