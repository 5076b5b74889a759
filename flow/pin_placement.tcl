set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr { 2 * $width / 3 }]
set notch_y [expr { 2 * $height / 3 }]
set margin [expr { max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin]) }]
set halo [expr { round($::env(SRAM_HALO_UM) * $dbu) }]
set depth [expr { 1 * $dbu }]
set beside [expr { $margin + $halo + round(($::env(SRAM_HALO_UM) + 16) * $dbu) }]

# edges of the L
# name {layer fixed_coordinate start end inward_sign vertical}
set edges [dict create \
  west [list met3 0 0 $height 1 1] \
  east [list met3 $width 0 $notch_y -1 1] \
  notch_west [list met3 $notch_x $notch_y $height -1 1] \
  south [list met2 0 0 $width 1 0] \
  north [list met2 $height 0 $notch_x -1 0] \
  notch_south [list met2 $notch_y $notch_x $width -1 0]]

# free gaps between sram keep-outs
# An SRAM closer to an edge than the core margin, its halo and the strip
# of rows that the west column keeps beside it blocks that stretch of the
# edge.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_MASTER) } {
    lappend srams [$inst getBBox]
  }
}
proc edge_gaps { edge srams reach halo beside } {
  lassign $edge layer fixed start end inward vertical
  set blocked {}
  foreach box $srams {
    if { $vertical } {
      set distance [expr { min(abs([$box xMin] - $fixed), abs([$box xMax] - $fixed)) }]
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set distance [expr { min(abs([$box yMin] - $fixed), abs([$box yMax] - $fixed)) }]
      set low [$box xMin]
      set high [$box xMax]
    }
    if { $distance <= $beside && $high > $start && $low < $end } {
      lappend blocked [list [expr { $low - $halo }] [expr { $high + $halo }]]
    }
  }
  set gaps {}
  set position [expr { $start + $reach }]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if { $low > $position } {
      lappend gaps [list $position $low]
    }
    set position [expr { max($position, $high) }]
  }
  if { $end - $reach > $position } {
    lappend gaps [list $position [expr { $end - $reach }]]
  }
  return $gaps
}

proc expand_ports { token } {
  if { [regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $token -> base first last] } {
    set names {}
    for { set bit $first } { $bit <= $last } { incr bit } {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $token]
}

# pins from the order file
set order [open $::env(PIN_ORDER_FILE)]
set placed {}
set line_number 0
while { [gets $order line] >= 0 } {
  incr line_number
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  set ports [lassign $line edge_name gap_index placement]
  if { ![dict exists $edges $edge_name] || $placement ni {spread start center} } {
    utl::error FLW 921 "pin order line $line_number: cannot read '$line'"
  }
  set edge [dict get $edges $edge_name]
  lassign $edge layer_name fixed start end inward vertical
  set gaps [edge_gaps $edge $srams [expr { $margin + $halo }] $halo $beside]
  if { $gap_index >= [llength $gaps] } {
    utl::error FLW 922 "pin order line $line_number: $edge_name has [llength $gaps] gaps"
  }
  lassign [lindex $gaps $gap_index] low high
  set names {}
  foreach token $ports {
    lappend names {*}[expand_ports $token]
  }

  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $vertical } {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set first_track [expr { ($low - $origin + $pitch - 1) / $pitch }]
  set last_track [expr { ($high - $origin) / $pitch }]
  set tracks [expr { $last_track - $first_track + 1 }]
  set step [expr { $placement == "spread" ? $tracks / [llength $names] : 4 }]
  if { $step < 2 } {
    utl::error FLW 923 "pin order line $line_number: [llength $names] pins in $tracks tracks"
  }
  if { $placement == "spread" } {
    set track [expr { $first_track + $step / 2 }]
  } elseif { $placement == "start" } {
    set track $first_track
  } else {
    set track [expr { $first_track + ($tracks - $step * ([llength $names] - 1)) / 2 }]
  }

  set pin_width [expr { [$layer getWidth] / double($dbu) }]
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 924 "pin order line $line_number: no port $name"
    }
    if { [dict exists $placed $name] } {
      utl::error FLW 925 "pin order line $line_number: $name is listed twice"
    }
    set along [expr { ($origin + $track * $pitch) / double($dbu) }]
    set across [expr { ($fixed + $inward * $depth / 2) / double($dbu) }]
    if { $vertical } {
      place_pin -pin_name $name -layer $layer_name -location [list $across $along] \
        -pin_size [list [expr { $depth / double($dbu) }] $pin_width]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $along $across] \
        -pin_size [list $pin_width [expr { $depth / double($dbu) }]]
    }
    dict set placed $name $edge_name
    incr track $step
  }
}
close $order

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && ![dict exists $placed [$bterm getName]] } {
    utl::error FLW 926 "port [$bterm getName] is missing from $::env(PIN_ORDER_FILE)"
  }
}
puts "pin_placement: [dict size $placed] pins placed from $::env(PIN_ORDER_FILE)"
