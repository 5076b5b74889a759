# antenna repair
# The stock step takes no ratio margin, so it is skipped and run here. The
# 30% margin leaves room for the detours that the detailed router adds.
# Each round reroutes the repaired nets through the congestion that the
# first route left, which more rounds of rip-up cannot clear, so the
# reroutes get 5 congestion rounds instead of the route's 30.
grt::set_congestion_iterations 5
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
