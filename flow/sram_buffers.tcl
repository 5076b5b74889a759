# SRAM pin buffers
# The run-time LEF gives an SRAM input 0.06 um2 of gate area and an output
# no diffusion, so every long net on an SRAM pin broke the antenna rule.
# Run r15 put up to 110 diodes on one SRAM select (12,677 on 1,410 nets in
# all), and the diodes then broke the slew and capacitance limits at the
# SRAM outputs. Each signal pin gets a buffer of its own just outside the
# halo, so that the wire on the pin stays short and the long one ends on a
# kit cell.
# The buffers go in with the tap cells, fixed through global placement so
# that the placer works around them, and their pin nets are marked
# dont_touch so that no repair buffers or removes them. Placed after global
# placement instead, 63 of them ended more than 30 um from their pin (run
# r22), and in run r24 lane 1's dout1[11] drove 75 um of wire and three
# diodes. The buffers themselves stay open to resizing: repair_design stops
# (RSZ-3006) on a net with a dont_touch load pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set offset [expr {int(($::env(SRAM_HALO_UM) + 3) * $micron)}]
set pin_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue

        # a tie cell needs no buffer
        set tied 0
        foreach other [$net getITerms] {
            incr tied [string match *conb* [[[$other getInst] getMaster] getName]]
        }
        if {$tied} continue

        # the nearest macro edge with core beyond it, then out past the halo
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set sides [lsort -integer -index 0 [list \
            [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $offset}] $pin_y] \
            [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $offset}] $pin_y] \
            [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $offset}]] \
            [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $offset}]]]]
        foreach side $sides {
            lassign $side gap x y
            if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} break
        }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set sta_pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isInputSignal]} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $sta_pin -location $location \
                -buffer_name u_sram_input -net_name sram_input
        } else {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $sta_pin] -location $location \
                -buffer_name u_sram_output -net_name sram_output
        }
        lappend pin_nets $iterm
    }
}

# legalize and fix
# Only the tap cells are placed and fixed yet, so each buffer takes the
# nearest free sites in the nearest row, beside the taps and the buffers
# before it.
set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend rows [list $row [$row_box yMin] [$row_box xMin] [$row_box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
}

proc free_span {taken y x0 x1} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span used0 used1
        if {$x0 < $used1 && $x1 > $used0} {
            return 0
        }
    }
    return 1
}

set buffers {}
foreach iterm $pin_nets {
    set net [$iterm getNet]
    set others {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend others [$other getInst]
        }
    }
    set buffer [lindex $others 0]
    if {[llength $others] != 1 || ![string match u_sram_*put* [$buffer getName]]} {
        error "sram pin buffers: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no buffer of its own"
    }
    lassign [$buffer getLocation] want_x want_y
    set width [[$buffer getMaster] getWidth]
    set best ""
    foreach entry $rows {
        lassign $entry row row_y row_x0 row_x1
        set dy [expr {abs($row_y - $want_y)}]
        if {$best ne "" && $dy > [lindex $best 0]} continue
        set site [[$row getSite] getWidth]
        set index [expr {round(double($want_x - $row_x0) / $site)}]
        for {set step 0} {$step < 200} {incr step} {
            set x [expr {$row_x0 + ($index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $site}]
            if {$x < $row_x0 || $x + $width > $row_x1} continue
            if {[free_span $taken $row_y $x [expr {$x + $width}]]} {
                set cost [expr {$dy + abs($x - $want_x)}]
                if {$best eq "" || $cost < [lindex $best 1]} {
                    set best [list $dy $cost $x $row_y [$row getOrient]]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        error "sram pin buffers: no free site for [$buffer getName]"
    }
    lassign $best dy cost x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $net setDoNotTouch 1
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend buffers $buffer
}

# distance from each pin
set farthest 0
foreach iterm $pin_nets buffer $buffers {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$buffer getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($micron)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "sram pin buffers: %d, fixed, farthest %.1f um from its pin" [llength $buffers] $farthest]
