set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Every flop gets its scan twin (prefix s), with the test enable on scan_en.
# The scan data pins stay open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> flop] } {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "floorplan: $swapped flops replaced by scan flops"

# cell area
set cell_area 0.0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master getName] == $::env(SRAM_MASTER) } {
    set sram_area [expr { $sram_area + $area }]
    set sram_width [expr { [$master getWidth] / double($dbu) }]
    set sram_height [expr { [$master getHeight] / double($dbu) }]
    incr sram_count
  } elseif { ![$master isBlock] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $sram_count != 8 } {
  utl::error FLW 902 "expected 8 instances of $::env(SRAM_MASTER), found $sram_count"
}

# outline
# The core is an L: the bounding box less a north-east notch of a third of
# its width and height. Tap cells take about 0.46 um in every 28 um of row,
# so the cells that are already there must fill the rest of the target.
set site_width 0.46
set row_height 2.72
set margin_x [expr { 22 * $site_width }]
set margin_y [expr { 4 * $row_height }]
set tap_fraction [expr { $site_width / 28.0 }]
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect $::env(FLOORPLAN_ASPECT)
set free_area [expr { $cell_area / ($utilization - $tap_fraction) }]

proc core_l_area { width height margin_x margin_y } {
  set core_width [expr { $width - 2 * $margin_x }]
  set core_height [expr { $height - 2 * $margin_y }]
  return [expr { $core_width * $core_height - $width * $height / 9.0 }]
}

set width 300.0
while { [core_l_area $width [expr { $aspect * $width }] $margin_x $margin_y] - $sram_area < $free_area } {
  set width [expr { $width + 3 * $site_width }]
}
set third_x [expr { round($width / 3.0 / $site_width) * $site_width }]
set third_y [expr { round($aspect * $width / 3.0 / $row_height) * $row_height }]
set width [expr { 3 * $third_x }]
set height [expr { 3 * $third_y }]
set notch_x [expr { 2 * $third_x }]
set notch_y [expr { 2 * $third_y }]

set ::env(DIE_AREA) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::env(CORE_AREA) [list \
  $margin_x $margin_y \
  [expr { $width - $margin_x }] $margin_y \
  [expr { $width - $margin_x }] [expr { $notch_y - $margin_y }] \
  [expr { $notch_x - $margin_x }] [expr { $notch_y - $margin_y }] \
  [expr { $notch_x - $margin_x }] [expr { $height - $margin_y }] \
  $margin_x [expr { $height - $margin_y }]]

set core_area [core_l_area $width $height $margin_x $margin_y]
puts [format "floorplan: outline %.2f x %.2f um, notch %.2f x %.2f um" \
  $width $height [expr { $width - $notch_x }] [expr { $height - $notch_y }]]
puts [format "floorplan: cells %.0f um2, SRAM %.0f um2, L-shaped core %.0f um2" \
  $cell_area $sram_area $core_area]
puts [format "floorplan: planned utilization %.1f%% with taps" \
  [expr { 100.0 * ($cell_area + $tap_fraction * ($core_area - $sram_area)) / ($core_area - $sram_area) }]]

# planned tile density
# Lane p owns tile (p mod 3, p div 3). Shared units are spread over the tiles
# that the floorplan gives them, and the rest of the top over all eight.
set tiles {{0 0} {1 0} {2 0} {0 1} {1 1} {2 1} {0 2} {1 2}}
set shared_tiles [dict create \
  u_halfband {{2 0} {2 1}} \
  u_estimator {{0 0} {1 0} {2 0}} \
  u_axil {{0 0} {1 0} {2 0}}]
foreach tile $tiles {
  dict set tile_area $tile 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set name [$inst getName]
  if { [regexp {^gen_lane\\?\[([0-7])\\?\]} $name -> lane] } {
    set owners [list [lindex $tiles $lane]]
  } elseif { [regexp {^([a-z_]+)\.} $name -> unit] && [dict exists $shared_tiles $unit] } {
    set owners [dict get $shared_tiles $unit]
  } else {
    set owners $tiles
  }
  foreach tile $owners {
    dict set tile_area $tile [expr { [dict get $tile_area $tile] + $area / [llength $owners] }]
  }
}

set halo $::env(SRAM_HALO_UM)
set keep_out [expr { ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo) }]
set report [open $::env(REPORTS_DIR)/floorplan_tiles.rpt w]
puts $report "tile   cells_um2  free_um2  density"
set worst 0.0
foreach tile $tiles {
  lassign $tile column row
  set x0 [expr { max($column * $third_x, $margin_x) }]
  set x1 [expr { min(($column + 1) * $third_x, $width - $margin_x) }]
  set y0 [expr { max($row * $third_y, $margin_y) }]
  set y1 [expr { min(($row + 1) * $third_y, $height - $margin_y) }]
  if { $column == 1 && $row == 2 } {
    set x1 [expr { $x1 - $margin_x }]
  }
  if { $column == 2 && $row == 1 } {
    set y1 [expr { $y1 - $margin_y }]
  }
  set free [expr { ($x1 - $x0) * ($y1 - $y0) - $keep_out }]
  set density [expr { 100.0 * [dict get $tile_area $tile] / $free }]
  set worst [expr { max($worst, $density) }]
  puts $report [format "(%d,%d)  %9.0f  %8.0f  %6.1f%%" $column $row [dict get $tile_area $tile] $free $density]
}
close $report
puts "floorplan: planned tile density, worst [format %.1f $worst]%"
puts [exec cat $::env(REPORTS_DIR)/floorplan_tiles.rpt]
