# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# met1 rails under the rows, met4 straps up and met5 straps across. The met5
# straps are the block's supply pins, where the chip grid joins it.
# Each met4 strap drops a via stack onto every rail it crosses, and those
# stacks take met2 and met3 tracks in the channels between the SRAMs. At the
# stock pitch of 27.14 um the channels overflowed, so the met4 straps are six
# times as far apart. The drop read 0.33% on r09's layout (run r10).
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 162.84 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grid
# Each SRAM has its own vccd1 and vssd1 ring, with met4 sides. The core's met5
# straps cross it and drop onto those sides.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
