# Constraints for the hand-off, with the sign-off command's helpers resolved
# to plain SDC (the reference pins of the port delays), so that the chip can
# read them without that command.
foreach name {VIEWS_ODB VIEWS_SDC VIEWS_DIR SRAM_LIB PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "write_sdc: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(VIEWS_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set sdc $::env(VIEWS_DIR)/stendal_hrc_[file rootname [file tail $::env(VIEWS_SDC)]].sdc
write_sdc -no_timestamp $sdc
puts "write_sdc: $sdc"
