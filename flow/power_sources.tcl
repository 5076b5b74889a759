# usage: POWER_ODB=placed.odb POWER_TOML=signoff/power_sources.toml openroad -exit flow/power_sources.tcl
foreach name {POWER_ODB POWER_TOML} {
  if { ![info exists ::env($name)] } {
    puts "usage: POWER_ODB=placed.odb POWER_TOML=signoff/power_sources.toml openroad -exit flow/power_sources.tcl"
    exit 1
  }
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# feed points at both ends of every met5 strap
# The chip's grid joins the block where its straps meet the block's met5
# straps at the outline, so the drop is judged from the strap ends and not
# from every point of every strap.
set lines [list "# written by flow/power_sources.tcl from [file tail $::env(POWER_ODB)]" "\[power\]"]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "met5" } {
        continue
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set west [expr { ([$box xMin] + 0.8 * $dbu) / double($dbu) }]
      set east [expr { ([$box xMax] - 0.8 * $dbu) / double($dbu) }]
      lappend points [format {["met5", %.2f, %.2f]} $west $y] [format {["met5", %.2f, %.2f]} $east $y]
    }
  }
  if { [llength $points] == 0 } {
    puts "power_sources: no met5 strap on $net_name"
    exit 1
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}

set file [open $::env(POWER_TOML) w]
puts $file [join $lines "\n"]
close $file
puts "power_sources: wrote $::env(POWER_TOML)"
