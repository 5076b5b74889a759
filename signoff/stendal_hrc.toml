include = "signoff/stendal_hrc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/stendal_hrc/results/1_synth.v"
odb = "build/stendal_hrc/results/6_final.odb"
gds = "build/stendal_hrc/results/6_final.gds"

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
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL's scan outputs are tied low and its scan inputs read nothing"
