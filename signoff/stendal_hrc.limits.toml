# Stendal-HRC, harmonic-rejection mixer corrector: the specification's limits.
# sky130hd, one flat level. Corners: ss_100C_1v60 for setup, ff_n40C_1v95 for hold, tt_025C_1v80 for power.
kind = "block"
kit = "sky130hd"
cells = 80000                      # ceiling: twice the planned 40,000 instances

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.0                  # static drop on each rail, flat block

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

# clk_s 76.725 MHz (75 x 1.023 MHz); clk_h and clk_q divide it by 2 and 4 on the block.
[[timing.clock]]
name = "clk_s"
modes = ["func"]
period_ns = 13.033
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 26.066
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 52.132
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# ADC streams and valid, west edge, to clk_s
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 5.2]

# I/Q and valid to the correlator, east edge, to clk_h
[[timing.port]]
name = "iq_*"
modes = ["func"]
output_ns = [0.0, 13.0]

# AXI4-Lite slave, south edge, to clk_h
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 11.7]
output_ns = [0.0, 13.0]

# sustained workload: one complex sample every clk_h cycle
[[goal]]
figure = "iq_samples_per_h_cycle"
value = "bench_iq_samples / bench_iq_window_h_cycles"
min = 1.0

# ADC input register to I/Q output port, clk_s cycles, fixed
[[goal]]
figure = "bench_max_latency_s_cycles"
max = 24

[[goal]]
figure = "latency_spread_s_cycles"
value = "bench_max_latency_s_cycles - bench_min_latency_s_cycles"
max = 0

# outline at RTL freeze: the L's bounding box sized for 46% starting utilization (1826 x 1828 um)
[[goal]]
figure = "die_area_um2"
max = 3340000

# drop analysis: each SRAM taken as 4 mW
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
