set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set die [$block getDieArea]
set third_x [expr { [$die xMax] / 3 }]
set third_y [expr { [$die yMax] / 3 }]
set notch_edge_x [expr { 2 * $third_x - ($core_x0 - [$die xMin]) }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# sram per lane tile
# Lane p sits in tile (p mod 3, p div 3). Every SRAM stays in R0, so its
# write port faces the lane logic below and its read port the estimator
# slice above. The top and bottom edges carry the data pins. The west
# column keeps a strip of rows beside the halo for the buffers of the
# port 0 address and control pins on its west edge: flush with the core
# edge, those nets ran up to 223 um through the core margin and lane 0's
# addr0[4:6] took 11 diodes each (run r24). The strip is wide enough for
# rows with taps (14 um), and the middle column is centred between the
# outer two, so both channels lose the same width. The east column's side
# pins lie near its corners and stay flush.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MASTER) } {
    continue
  }
  if { ![regexp {^gen_lane\\?\[([0-7])\\?\]\.} [$inst getName] -> lane] } {
    utl::error FLW 911 "SRAM [$inst getName] has no lane in its name"
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set column [expr { $lane % 3 }]
  set row [expr { $lane / 3 }]

  set strip [expr { ($::env(SRAM_HALO_UM) + 16) * $dbu / $site_width * $site_width }]
  if { $column == 0 } {
    set x [expr { $core_x0 + $strip }]
  } elseif { $column == 2 } {
    set x [expr { $core_x1 - $width }]
  } elseif { $row == 2 } {
    set x [expr { $notch_edge_x - $width }]
  } else {
    set centre [expr { ($core_x0 + $strip + $core_x1) / 2 }]
    set x [expr { $core_x0 + ($centre - $width / 2 - $core_x0) / $site_width * $site_width }]
  }

  # The top edge sits 0.8 um above a multiple of 6.9 um, the usual
  # placement rule for these macros on this kit.
  set tile_y0 [expr { max($row * $third_y, $core_y0) }]
  set tile_y1 [expr { min(($row + 1) * $third_y, $core_y1) }]
  set top [expr { $tile_y0 + 0.55 * ($tile_y1 - $tile_y0 - $height) + $height }]
  set top [expr { round(($top - 800) / 6900.0) * 6900 + 800 }]
  set y [expr { $top - $height }]

  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend srams [list $lane $inst]
  puts [format "macro_placement: lane %d %s at (%.2f, %.2f) R0" \
    $lane [$inst getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
if { [llength $srams] != 8 } {
  utl::error FLW 912 "placed [llength $srams] SRAMs, expected 8"
}


# spacing
set minimum_gap [expr { 60 * $dbu }]
foreach first $srams {
  foreach second $srams {
    lassign $first lane_a inst_a
    lassign $second lane_b inst_b
    if { $lane_a >= $lane_b } {
      continue
    }
    set a [$inst_a getBBox]
    set b [$inst_b getBBox]
    set gap [expr { max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
    if { $gap < $minimum_gap } {
      utl::error FLW 913 "SRAMs of lanes $lane_a and $lane_b are [expr { $gap / double($dbu) }] um apart"
    }
  }
}
