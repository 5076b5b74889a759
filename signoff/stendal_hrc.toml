include = ["signoff/stendal_hrc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/results/sky130hd/stendal_hrc/base/1_2_yosys.v"
odb = "build/results/sky130hd/stendal_hrc/base/6_final.odb"
gds = "build/results/sky130hd/stendal_hrc/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# power
# the sustained workload gives the activity; feed points are in signoff/power_sources.toml
[power]
workload = "test=workload"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL's scan outputs are tied low and its scan inputs read nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a dlxtn lockup latch sits where a scan chain passes between clk_s, clk_h and clk_q registers, because their branches keep different insertion delays in shift"

[[allow]]
what = "unread_input"
names = ["axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register field lies in write data bits 13 to 15 or 26 to 31, so those bits are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, never EXOKAY or DECERR, so the low response bit stays 0"

[[allow]]
what = "constant_output"
names = ["axi_rdata[13]", "axi_rdata[15]"]
reason = "no readable register has a bit set at 13 or 15 (ID is 0x4852_4301, and every field leaves both bits free), so both read as 0"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released by one synchronizer per clock"

# ports the specification gives no budget
[[timing.port]]
name = ["phase_h"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# mode shift times the functional ports again, against scan_clk
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["iq_*"]
modes = ["shift"]
output_ns = [0.0, 13.0]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 11.7]
output_ns = [0.0, 13.0]

# board side of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# sram pins
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/wmask0", "*.u_macro/addr1"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no kit cell drives; the SDC's set_max_transition of 0.75 ns holds them instead"
