foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS} {
  if { ![info exists ::env($name)] } {
    puts "usage: CHECK_ODB=placed.odb CHECK_SDC=mode.sdc CHECK_LIBS='liberty files' openroad -exit flow/placed_timing.tcl"
    exit 1
  }
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, ideal clocks
report_tns
report_wns
set groups [list asynchronous "path delay" "gated clock"]
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group $groups {
  if { [catch { find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 } paths] } {
    continue
  }
  if { [llength $paths] } {
    puts [format "worst slack %s: %.3f ns" $group [get_property [lindex $paths 0] slack]]
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout}
