# antenna repair
# The stock step takes no ratio margin, so it is skipped and run here. The
# 30% margin leaves room for the detours that the detailed router adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
