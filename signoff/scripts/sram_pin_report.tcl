# usage: ODB=<routed database> CORNER=ss|tt|ff SPEF=<file> [SDC=constraints/func.sdc]
#   [SRAM_LIB=<run-time SRAM Liberty>] [LENGTH_LIMIT=60]
#   openroad -no_init -exit signoff/scripts/sram_pin_report.tcl
# Run from the repository root, one corner and mode per session.

source [file join [file dirname [info script]] timing_session.tcl]

set title "sram pin report"
run_report $title {
    set corner [setting CORNER]
    set liberty_files {ss sky130_fd_sc_hd__ss_100C_1v60.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib
        ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
    if {![dict exists $liberty_files $corner]} {
        error "CORNER is ss, tt or ff, not $corner"
    }
    set sdc [setting SDC constraints/func.sdc]
    set title "sram pin report at $corner with [file tail $sdc]"
    set sram_lib [setting SRAM_LIB build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib]
    foreach file [list [setting ODB] $sram_lib [setting SPEF]] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    read_db [setting ODB]
    read_liberty [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $liberty_files $corner]
    read_liberty $sram_lib
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef [setting SPEF]
    set scene [sta::cmd_scene]
    set length_limit [setting LENGTH_LIMIT 60]

    # output pin limits from the run-time Liberty
    set limits [dict create]
    set file [open $sram_lib]
    set pin ""
    set unit ""
    while {[gets $file line] >= 0} {
        if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)} [string tolower $line] -> scale name]} {
            set unit [expr {$scale * ($name eq "pf" ? 1e-12 : 1e-15)}]
        } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin ne ""} {
            dict set limits $pin $value
        }
    }
    close $file
    if {$unit eq ""} {
        error "no capacitive_load_unit in $sram_lib"
    }

    # A pin's span is the half perimeter of its net's pins, which for a
    # buffered pin is the distance to its buffer.
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set misses 0
    set pins 0
    set longest {0 ""}
    set worst_cap {0 0 ""}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            incr pins
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set xs {}
            set ys {}
            set diodes 0
            foreach other [$net getITerms] {
                lassign [$other getAvgXY] found x y
                if {!$found} {
                    lassign [[$other getInst] getLocation] x y
                }
                lappend xs $x
                lappend ys $y
                incr diodes [string match *diode* [[[$other getInst] getMaster] getName]]
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
            if {$span > [lindex $longest 0]} {
                set longest [list $span $name]
            }
            if {$diodes} {
                puts [format "miss: %s carries %d diodes, span %.1f um" $name $diodes $span]
                incr misses
            }
            if {$span > $length_limit} {
                puts [format "long: %s spans %.1f um" $name $span]
            }
            if {[$iterm isOutputSignal]} {
                set mterm [[$iterm getMTerm] getName]
                if {![dict exists $limits $mterm]} {
                    regsub {\[[0-9]+\]$} $mterm {} mterm
                }
                if {![dict exists $limits $mterm]} {
                    error "no max_capacitance for $mterm in $sram_lib"
                }
                set limit [expr {[dict get $limits $mterm] * $unit}]
                set cap [[get_nets -of_objects [sta::find_pin $name]] capacitance $scene max]
                if {$cap > [lindex $worst_cap 0]} {
                    set worst_cap [list $cap $limit $name]
                }
                if {$cap > $limit} {
                    puts [format "miss: %s drives %.2f fF against %.2f" $name [expr {$cap * 1e15}] [expr {$limit * 1e15}]]
                    incr misses
                }
            }
        }
    }
    if {!$pins} {
        error "no SRAM signal pin found"
    }
    puts [format "sram pins: %d signal pins, longest net %.1f um at %s" $pins {*}$longest]
    lassign $worst_cap cap limit name
    puts [format "sram pins: worst output load %.2f fF against %.2f at %s" [expr {$cap * 1e15}] [expr {$limit * 1e15}] $name]
    finish $title $misses
}
