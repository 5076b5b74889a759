# propagated clocks
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_DIR)/port_buffers.tcl

# gate enables
# A cloned clock gate shares the enable net of its original, which then
# reaches gates in several tiles, so the nets are repaired before the
# clock arrivals are read.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# clock balance
# Every leaf driver (clock gate, or the buffer that stands in for one)
# whose registers see their clock earlier than the latest register by more
# than the smallest delay cell gets a delay cell at its clock input. The
# cells are chosen from their delay at ss with a light load, and the
# arrivals are read again after each round.
set delay_cells {
    0.90 sky130_fd_sc_hd__clkdlybuf4s50_1
    0.58 sky130_fd_sc_hd__clkdlybuf4s25_1
    0.44 sky130_fd_sc_hd__clkdlybuf4s15_1
    0.27 sky130_fd_sc_hd__clkbuf_2
}
set sinks [get_pins -filter "direction == input" [all_registers -clock_pins]]
set padded 0
for {set round 1} {$round <= 4} {incr round} {
    set latest [dict create]
    set drivers [dict create]
    foreach pin $sinks {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set arrival [get_property $pin arrival_max_rise]
        set name [get_full_name $driver]
        dict set drivers $name $driver
        if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
            dict set latest $name $arrival
        }
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    set inserted 0
    dict for {name arrival} $latest {
        set deficit [expr {$target - $arrival}]
        foreach {delay cell} $delay_cells {
            if {$delay <= $deficit} break
        }
        if {$delay > $deficit} continue
        set driver [dict get $drivers $name]
        set clock_input [get_pins -of_objects $driver -filter "lib_pin_name == CLK"]
        if {![llength $clock_input]} {
            set clock_input [get_pins -of_objects $driver -filter "lib_pin_name == A"]
        }
        set inst [sta::sta_to_db_inst $driver]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $clock_input -buffer_name u_clock_delay -net_name clock_delay \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr inserted
    }
    puts "clock balance round $round: target [format %.3f $target] ns, $inserted delay cells"
    incr padded $inserted
    if {!$inserted} break
    estimate_parasitics -placement
}
puts "clock balance: $padded delay cells"
detailed_placement
estimate_parasitics -placement

# setup repair
# Hold is repaired later, in sessions with one corner loaded each
# (flow/route_repair.tcl before the detailed route, flow/eco.tcl after it).
# With both corners loaded, the fast corner takes the slow corner's latency
# up to each leaf gate's generated clock, and thousands of hold misses appear
# that a one-corner session does not show.
repair_timing_helper -setup

detailed_placement
check_placement -verbose
