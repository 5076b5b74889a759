foreach name {LEGALIZE_IN LEGALIZE_OUT} {
  if { ![info exists ::env($name)] } {
    puts "usage: LEGALIZE_IN=3_3_place_gp.odb LEGALIZE_OUT=legal.odb openroad -exit flow/ci_legalize.tcl"
    exit 1
  }
}
read_db $::env(LEGALIZE_IN)

# legalize the global placement
# CI stops before the repair and detailed placement stages, which take about
# 40 minutes, so the floorplan check and the early sign-off read this copy.
source [file join [file dirname [info script]] placement_padding.tcl]
detailed_placement
check_placement -verbose
write_db $::env(LEGALIZE_OUT)
