# The SRAM pin nets are dont_touch, so that no repair buffers them or
# removes their buffers, and repair_antennas stops on a dont_touch net that
# needs a diode (ODB-0373, run r25) instead of leaving it. The nets are
# opened for the repair and marked again after it.
proc repair_antennas_with_sram_nets {args} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend held $net
            }
        }
    }
    set failed [catch {repair_antennas {*}$args} result options]
    foreach net $held {
        $net setDoNotTouch 1
    }
    return -options $options $result
}
