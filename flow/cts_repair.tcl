# propagated clocks
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# timing repair
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
