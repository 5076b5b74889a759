# The flow sources this file inside a proc, so the names that the procs
# below share are declared global.
global block micron core_x core_y tile_width tile_height macro_boxes

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set tile_width [expr {([$core xMax] - $core_x) / 3}]
set tile_height [expr {([$core yMax] - $core_y) / 3}]

# A sink that the legalizer left over the notch joins the nearer of the two
# tiles beside it.
proc tile_of {x y} {
    global core_x core_y tile_width tile_height
    set column [expr {min(2, max(0, int(($x - $core_x) / $tile_width)))}]
    set row [expr {min(2, max(0, int(($y - $core_y) / $tile_height)))}]
    if {$column == 2 && $row == 2} {
        if {$x - $core_x - 2 * $tile_width < $y - $core_y - 2 * $tile_height} {
            set column 1
        } else {
            set row 1
        }
    }
    return "${column}_$row"
}

# Items are {x y object}. Groups are split at the median of their longer
# side until each has at most size items and spans at most span microns.
proc split_groups {items size span} {
    global micron
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span * $micron} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_groups [lrange $sorted $half end] $size $span]]
}

proc centre_of {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set count [llength $items]
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

proc sink_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y $iterm]
}

proc place_at {inst point} {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# A new clock cell drives a new net that takes over the given sinks.
proc add_driver {master name net_name point sinks} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    place_at $inst $point
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm [expr {$master eq "sky130_fd_sc_hd__sdlclkp_4" ? "GCLK" : "X"}]] connect $net
    return $inst
}

# clock mux
# The mux is locked beside the clk_s pin, where the trunk starts, so that
# the port drives no long wire. The wider cell is legalized before it is
# locked: placed beside a tap cell, the mux2_8 overlapped it (run r25's
# first clock tree).
set root_net [$block findNet clk_root]
if {$root_net eq "NULL"} {
    error "net clk_root not found"
}
set mux [[$root_net getFirstOutput] getInst]
replace_cell [$mux getName] sky130_fd_sc_hd__mux2_8
detailed_placement
$mux setPlacementStatus LOCKED

# leaf clock gates
# Every gate is cloned until each copy drives at most 8 registers within
# 40 um, and each copy sits at the centre of its own registers. Sign-off
# holds clock pins to 150 ps of slew at the typical corner, which
# sdlclkp_4 reaches at about 47 fF, and 8 reset flops with their wire come
# to about 36 fF. A copy
# keeps the clock suffix of its original (u_gate_line_3_h for
# u_gate_line_h), so that the constraints find it as they find the
# original.
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
    set inst [sta::sta_to_db_inst $gate]
    replace_cell [get_full_name $gate] sky130_fd_sc_hd__sdlclkp_4
    set gate_net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gate_net getITerms] {
        if {![$iterm isInputSignal]} continue
        sink_item $iterm
    }]
    set groups [split_groups $loads 8 40]
    place_at $inst [centre_of [lindex $groups 0]]

    if {![regexp {^(.*)_([shq])(\\?\.u_icg)$} [$inst getName] whole stem suffix tail]} {
        error "clock gate [$inst getName] does not end in _s, _h or _q"
    }
    set copy 1
    foreach group [lrange $groups 1 end] {
        incr copy
        set clone [add_driver sky130_fd_sc_hd__sdlclkp_4 ${stem}_${copy}_$suffix$tail [$gate_net getName]_$copy [centre_of $group] \
            [lmap item $group {lindex $item 2}]]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
    }
}

# ungated registers
# Registers behind no gate get a buffer in the place of one, in groups as
# small as the gates', so that their clock arrives with the gated
# registers'.
set ungated [lmap iterm [$root_net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || [string match sky130_fd_sc_hd__sdlclkp* $cell]} continue
    sink_item $iterm
}]
set count 0
foreach group [split_groups $ungated 8 40] {
    incr count
    set buffer [add_driver sky130_fd_sc_hd__clkbuf_4 u_clock_ungated_$count clock_ungated_$count [centre_of $group] \
        [lmap item $group {lindex $item 2}]]
    [$buffer findITerm A] connect $root_net
}

# regions and clusters
# Every tile of the L is split into four regions, each with its own region
# buffer. A region buffer drives cluster buffers, each with at most 16
# gates within 200 um, placed at their centre. With two regions a tile,
# one region buffer drove 19 clusters over 0.5 pF and took 1.52 ns at ss
# on run r12's extracted wires. Four regions took the latest register's
# clock on global-route parasitics from 3.23 to 3.01 ns, and the balance
# target on placement parasitics from 3.19 to 3.05 ns. Six regions gave
# 3.06 and 3.08 ns, and a tree of four loads a buffer above the clusters
# 3.53 and 3.58 ns, all on r12's placement.
set tiles [dict create]
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set item [sink_item $iterm]
    dict lappend tiles [tile_of {*}[lrange $item 0 1]] $item
}
set trunks [dict create]
dict for {tile sinks} $tiles {
    set clusters {}
    set count 0
    foreach group [split_groups $sinks 16 200] {
        incr count
        set cluster [add_driver sky130_fd_sc_hd__clkbuf_16 u_clock_cluster_${tile}_$count clock_cluster_${tile}_$count [centre_of $group] \
            [lmap item $group {lindex $item 2}]]
        lassign [$cluster getLocation] x y
        lappend clusters [list $x $y [$cluster findITerm A]]
    }
    set count 0
    foreach quarter [split_groups $clusters [expr {([llength $clusters] + 3) / 4}] 10000] {
        incr count
        set region [add_driver sky130_fd_sc_hd__clkbuf_16 u_clock_region_${tile}_$count clock_region_${tile}_$count [centre_of $quarter] \
            [lmap item $quarter {lindex $item 2}]]
        dict lappend trunks $tile [$region findITerm A]
    }
}

# trunk
# Each tile is fed by its own buffer, so that no stage of the trunk drives
# more than one long wire. The buffers stand 60 um from the mux towards
# their tiles' regions. With all eight at the mux the trunks left the
# corner side by side, three of them were routed 670 to 1,010 um on met1
# and met2 (run r15), and the region stage of tile (1,0) took 1.49 ns at ss
# against 0.80 ns in tile (0,0).
#
# A region buffer more than 1,100 um from its trunk buffer moves towards
# it, to 1,100 um, so that the region buffer drives the rest of the way.
# With the region buffers at their clusters' centre, the trunk buffers of
# the far tiles drove up to 0.56 pF of extracted load at ss, and the region
# buffers of tiles (0,0) and (1,0) saw 0.99 and 0.78 ns of slew against the
# 0.75 ns limit (run r21). The slew followed the load (a clkbuf_16 reaches
# 0.6 ns at about 0.4 pF at ss), not the far end's wire resistance, so a
# wider wire would not lower it, while the region buffers' own nets carried
# 0.2 to 0.45 ns. On r21's placement the move took the worst trunk slew on
# placement parasitics from 0.83 to 0.59 ns and the clock balance target
# from 3.18 to 3.15 ns. Two trials there were not taken: a repeater halfway
# along each long trunk costs a clkbuf_16's delay, about 0.6 ns at ss, and
# took the target to 3.50 ns; a trunk buffer for each pair of regions
# loaded the mux with sixteen buffers, and took it to 3.23 ns (3.24 ns
# with each pair's buffer towards its own regions).
set macro_halo [expr {20 * $micron}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}

# A point inside an SRAM or its halo moves to the nearest side of it.
proc clear_of_macros {point} {
    global macro_boxes
    lassign $point x y
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set best {}
        foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
            set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $candidate]
            }
        }
        return [lindex $best 1]
    }
    return $point
}

lassign [$mux getLocation] mux_x mux_y
set trunk_offset [expr {60 * $micron}]
set trunk_reach [expr {1100 * $micron}]
set moved 0
dict for {tile regions} $trunks {
    set items [lmap iterm $regions {sink_item $iterm}]
    set centre [centre_of $items]
    set dx [expr {[lindex $centre 0] - $mux_x}]
    set dy [expr {[lindex $centre 1] - $mux_y}]
    set scale [expr {$trunk_offset / max(1.0, hypot($dx, $dy))}]
    set point [list [expr {int($mux_x + $dx * $scale)}] [expr {int($mux_y + $dy * $scale)}]]
    foreach item $items {
        lassign $item x y iterm
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance <= $trunk_reach} continue
        set back [expr {1.0 - double($trunk_reach) / $distance}]
        set target [clear_of_macros [list [expr {int($x + ([lindex $point 0] - $x) * $back)}] \
            [expr {int($y + ([lindex $point 1] - $y) * $back)}]]]
        place_at [$iterm getInst] $target
        incr moved
        puts "clock tree: [[$iterm getInst] getName] [format %.0f [expr {$distance / double($micron)}]] um from its trunk buffer, moved to\
              [format %.1f [expr {[lindex $target 0] / double($micron)}]] [format %.1f [expr {[lindex $target 1] / double($micron)}]]"
    }
    set trunk [add_driver sky130_fd_sc_hd__clkbuf_16 u_clock_trunk_$tile clock_trunk_$tile $point $regions]
    [$trunk findITerm A] connect $root_net
}
puts "clock tree: $moved region buffers moved within [format %.0f [expr {$trunk_reach / double($micron)}]] um of their trunk buffers"
global_connect

# The tree above is complete. The tree builder is given one net that it
# skips (a single sink), because without a list of nets it would buffer
# the whole tree again.
set skipped ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 2} {
        set skipped [$net getName]
        break
    }
}
if {$skipped eq ""} {
    error "no single-sink clock net to hand to the tree builder"
}
lappend ::env(CTS_ARGS) -clk_nets $skipped
