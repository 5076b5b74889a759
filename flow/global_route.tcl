# layer adjustments
# They are set here and not in FASTROUTE_TCL, because the global placer
# reads the floorplan's adjustments as well and inflates cells by them.
# Every signal crosses the channels between the SRAMs, and with 0.1 on met1
# and 0.05 on met2 they overflowed, so that 164 nets were routed straight
# over the SRAMs and the notch (3,519 overflows). With no adjustment 387
# were left (run r09).
foreach {layer adjustment} {met1 0.0 met2 0.0 met3 0.0 met4 0.0} {
  set name GRT_ADJUST_[string toupper $layer]
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    set adjustment $::env($name)
  }
  set_global_routing_layer_adjustment $layer $adjustment
  puts "global route: $layer adjustment $adjustment"
}

# tie cell padding
# The repair in this stage legalizes again.
source $::env(FLOW_DIR)/placement_padding.tcl

# congestion left to the detailed router
# The stock step reroutes incrementally after power recovery without
# -allow_congestion and stops on the overflow that the first global route
# accepted, so every global route in this stage gets the flag.
if { [info commands ::global_route_stock] eq "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-start_incremental" ni $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
