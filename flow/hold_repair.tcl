foreach liberty $::env(HOLD_LIBS) {
  read_liberty $liberty
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# the flow's list, with the kit's probe and power-domain cells
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# hold at the fast corner alone
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(FLOW_DIR)/placement_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(HOLD_ODB)
