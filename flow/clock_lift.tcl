# clock tree layers
# The global router keeps the clock tree on met3 and met4 in its first pass,
# but its overflow rounds move stretches of the trunk and region nets onto
# met1 and met2, outside the clock layer range, and the detailed router
# follows the guides: on run r15 three trunks ran 670 to 1,010 um there,
# and the region stage of tile (1,0) took 1.49 ns at ss against 0.80 ns in
# tile (0,0). This hook lifts every
# guide of those nets that spans more than one routing cell from met1 to
# met3 and from met2 to met4, which run in the same directions, and gives
# each lifted guide's end cells the vias from met1 to met4, so that the
# net can still change layer there. The lifted guides keep the route's
# course, which stays clear of the SRAMs (guides of a route without the
# overflow rounds crossed them: run r17). On r18's global route it lifted
# 5,030 um in 71 guides of 7 nets, and the detailed route's first pass
# ended clean (run r19).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lift [dict create met1 met3 met2 met4]
set stack [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]

proc lift_span {box} {
    return [expr {max([$box dx], [$box dy])}]
}

set nets 0
set lifted 0
set lifted_um 0.0
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clock_trunk_* $name] && ![string match clock_region_* $name] && $name ne "clk_root"} {
        continue
    }
    set guides {}
    set cell 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set thin [expr {min([$box dx], [$box dy])}]
        if {$cell == 0 || $thin < $cell} { set cell $thin }
        set via [$guide getViaLayer]
        set via [expr {$via eq "NULL" || $via eq "" ? "" : [$via getName]}]
        lappend guides [list [[$guide getLayer] getName] $via \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] == 0} {
        error "clock lift: net $name has no guides"
    }
    set changed 0
    set new {}
    foreach g $guides {
        lassign $g layer via x1 y1 x2 y2 congested term
        set span [expr {max($x2 - $x1, $y2 - $y1)}]
        if {$via eq $layer && [dict exists $lift $layer] && $span > $cell} {
            set changed 1
            incr lifted
            set lifted_um [expr {$lifted_um + $span / 1000.0}]
            set up [dict get $lift $layer]
            lappend new [list $up $up $x1 $y1 $x2 $y2 $congested 0]
            # vias from met1 to met4 in the end cells
            if {$x2 - $x1 > $y2 - $y1} {
                set ends [list [list $x1 $y1 [expr {$x1 + $cell}] $y2] [list [expr {$x2 - $cell}] $y1 $x2 $y2]]
            } else {
                set ends [list [list $x1 $y1 $x2 [expr {$y1 + $cell}]] [list $x1 [expr {$y2 - $cell}] $x2 $y2]]
            }
            foreach end $ends {
                foreach {l v} {met1 met2 met2 met3 met3 met4} {
                    lappend new [list $l $v {*}$end $congested 0]
                }
            }
        } else {
            lappend new $g
        }
    }
    if {!$changed} { continue }
    incr nets
    $net clearGuides
    foreach g $new {
        lassign $g layer via x1 y1 x2 y2 congested term
        set via_layer [$tech findLayer [expr {$via eq "" ? $layer : $via}]]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $guide setIsConnectedToTerm $term
    }
}
puts "clock lift: [format %.0f $lifted_um] um in $lifted guides of $nets clock tree nets lifted from met1 and met2 to met3 and met4"
