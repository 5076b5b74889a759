# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.40 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# mode
# scan_mode 1 selects scan_clk at the clock mux, forces the divider enables
# high and holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en 1 puts every scan flop on its scan input and opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical Liberty only, so its delays get 10% each way at
# every corner.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# electrical
# The SRAM's address and mask pins state 0.04 ns, which no kit cell drives.
# The run-time Liberty drops that figure and this limit stands in for it.
set_max_transition 0.75 [current_design]

# port drive and load
set inputs [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
set_load 0.010 $outputs

source /opt/signoff/sdc.tcl
set at_scan_clk [at_mean_arrival scan_clk]

# scan, south
# The tester drives scan_in and strobes scan_out through the chip's pads
# and wiring, taken as 10 ns of the 40 ns period each way.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$at_scan_clk -max 10.0 $scan_in
set_input_delay {*}$at_scan_clk -min 0.0 $scan_in
set_output_delay {*}$at_scan_clk -max 10.0 $scan_out
set_output_delay {*}$at_scan_clk -min 0.0 $scan_out

# adc, west
# The scan flops check their functional input in this mode too, so the
# functional ports keep their budgets, now against scan_clk.
set adc [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$at_scan_clk -max 5.2 $adc
set_input_delay {*}$at_scan_clk -min 0.0 $adc

# iq and phase_h, east
set iq [get_ports {iq_i[*] iq_q[*] iq_valid}]
set_output_delay {*}$at_scan_clk -max 13.0 $iq
set_output_delay {*}$at_scan_clk -min 0.0 $iq
set_output_delay {*}$at_scan_clk -max 8.0 [get_ports phase_h]
set_output_delay {*}$at_scan_clk -min 0.0 [get_ports phase_h]

# axi, south
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$at_scan_clk -max 11.7 $axi_in
set_input_delay {*}$at_scan_clk -min 0.0 $axi_in
set_output_delay {*}$at_scan_clk -max 13.0 $axi_out
set_output_delay {*}$at_scan_clk -min 0.0 $axi_out

# reset
# rst_n is asserted asynchronously and released through the synchronizers,
# so its paths get a bound instead of a clock, and no removal check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
