source $::env(FLOW_DIR)/placement_padding.tcl

# SRAM pin buffers
# The buffers stay fixed through global placement only. From here on the
# legalizer may move them, because a repair that upsizes one would
# otherwise leave it overlapping a fixed neighbour.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_sram_*put* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
