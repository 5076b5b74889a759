set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr { round($::env(SRAM_HALO_UM) * $dbu) }]

# channel mouths
# The placer fills the channel between two SRAMs of a tile row, and global
# routing then overflows where the channel opens. Soft blockages keep the
# global placer out of both ends.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER)
       && [regexp {^gen_lane\\?\[([0-7])\\?\]\.} [$inst getName] -> lane] } {
    dict set srams $lane [$inst getBBox]
  }
}
set mouth_depth [expr { round($::env(CHANNEL_MOUTH_UM) * $dbu) }]
foreach {left_lane right_lane} {0 1 1 2 3 4 4 5 6 7} {
  set left_box [dict get $srams $left_lane]
  set right_box [dict get $srams $right_lane]
  set x0 [expr { [$left_box xMax] + $halo }]
  set x1 [expr { [$right_box xMin] - $halo }]
  set bottom [expr { max([$left_box yMin], [$right_box yMin]) }]
  set top [expr { min([$left_box yMax], [$right_box yMax]) }]
  foreach {y0 y1} [list $bottom [expr { $bottom + $mouth_depth }] [expr { $top - $mouth_depth }] $top] {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

# SRAM corners
# Where a channel opens into a strip, the wires that run down the channel
# meet those that follow the SRAM's edge to its pins, and the placer put
# cells right up to that corner. Run r27's draft route left 1,587
# violations, most of them in a few such squares (201 at the south-east
# corner of lane 3's SRAM, 140 at that of lane 4's), and the 290 left
# after its second balance's route all lay within 25 um of the corners of
# lanes 1 and 4. A soft blockage around every SRAM corner keeps the global
# placer out of a square that reaches CORNER_KEEPOUT_UM beyond the halo
# on each side; repair buffers may still go there.
set corner_reach [expr { $halo + round($::env(CORNER_KEEPOUT_UM) * $dbu) }]
set core [$block getCoreArea]
set corners 0
dict for {lane box} $srams {
  foreach cx [list [$box xMin] [$box xMax]] {
    foreach cy [list [$box yMin] [$box yMax]] {
      set x0 [expr { max($cx - $corner_reach, [$core xMin]) }]
      set y0 [expr { max($cy - $corner_reach, [$core yMin]) }]
      set x1 [expr { min($cx + $corner_reach, [$core xMax]) }]
      set y1 [expr { min($cy + $corner_reach, [$core yMax]) }]
      if { $x1 > $x0 && $y1 > $y0 } {
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        incr corners
      }
    }
  }
}
puts "tapcell: $corners SRAM corner blockages reaching $::env(CORNER_KEEPOUT_UM) um beyond the halo"

# notch
# The outline already leaves the notch out. A hard blockage and an
# obstruction on every routing layer mark it in the abstract as well.
set notch_x [expr { 2 * [$die xMax] / 3 }]
set notch_y [expr { 2 * [$die yMax] / 3 }]
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
  }
}

# taps
# Rows inside an SRAM keep-out are cut, so no cell comes nearer than the
# halo. Rows shorter than 14 um, where a tap could not reach both ends, are
# dropped.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(SRAM_HALO_UM) \
  -halo_width_y $::env(SRAM_HALO_UM) \
  -row_min_width 14

source $::env(FLOW_DIR)/sram_buffers.tcl
