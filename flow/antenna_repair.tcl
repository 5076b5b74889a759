# antenna repair
# The stock step takes no ratio margin, so it is skipped and run here. The
# margin leaves room for the detours that the detailed router adds: with
# 30%, 50 nets broke the rule after r12's detailed route, and the five
# repair rounds after it, each a detailed route of its own, took about as
# long as the first route and left 6, so the margin is 50%.
# Each round reroutes the repaired nets through the congestion that the
# first route left, which more rounds of rip-up cannot clear, so the
# reroutes get 5 congestion rounds instead of the route's 30.
source $::env(FLOW_DIR)/sram_antennas.tcl
grt::set_congestion_iterations 5
repair_antennas_with_sram_nets -iterations 5 -ratio_margin 50 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
