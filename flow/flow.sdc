# Mode func with scan_en left free: the flow then buffers the scan enable
# net, which case analysis would make a constant that repair_design skips,
# and repairs hold on the chain hops that mode shift times.
source $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
