# usage: ODB=<database with a clock tree> CORNER=ss|ff [SPEF=<file>] [SDC=constraints/func.sdc]
#   [SRAM_LIB=<run-time SRAM Liberty>] [INSERTION_LIMIT=3.5] [SKEW_LIMIT=0.6]
#   [PIN_BUDGET=0.58] [TREE_BUDGET=2.44] [LEAF_BUDGET=0.48]
#   openroad -no_init -exit signoff/scripts/clock_report.tcl
# Run from the repository root, one corner per session. Insertion delay and
# its segments are judged at ss, skew at both corners.

source [file join [file dirname [info script]] timing_session.tcl]

set title "clock report"
run_report $title {
    set corner [load_design]
    set title "clock report at $corner"
    set skew_limit [setting SKEW_LIMIT 0.6]
    set limits [dict create \
        insertion [setting INSERTION_LIMIT 3.5] \
        pin [setting PIN_BUDGET 0.58] \
        tree [setting TREE_BUDGET 2.44] \
        leaf [setting LEAF_BUDGET 0.48]]
    set misses 0

    # sinks by clock
    set sinks [dict create clk_s {} clk_h {} clk_q {}]
    foreach pin [all_registers -clock_pins] {
        set clocks [clock_names $pin]
        if {[llength $clocks] != 1 || ![dict exists $sinks $clocks]} {
            puts "miss: [get_full_name $pin] is clocked by {$clocks}, not by exactly one of clk_s, clk_h, clk_q"
            incr misses
            continue
        }
        dict lappend sinks $clocks $pin
    }

    # A register behind no gate takes the leaf gate's share on its tree
    # segment, so it has a row of its own.
    dict set limits ungated [expr {[dict get $limits tree] + [dict get $limits leaf]}]
    set labels {insertion insertion pin "pin and mux" tree "tree to gates" trunk "  trunk" region "  region" cluster "  cluster"
        leaf "gate and load" ungated "tree, no gate"}
    # The tree's three stages are listed for the reader and judged only as
    # their sum, the tree to the gates.
    set listed {trunk region cluster}
    set judged [expr {$corner eq "ss"}]
    puts "corner $corner, parasitics $::parasitics, late arrivals in ns from the clk_s pin"
    puts [format "%-6s %-15s %7s %7s %6s %6s  %s" clock segment limit worst sinks over "worst sink"]

    dict for {clock pins} $sinks {
        if {![llength $pins]} {
            puts "miss: $clock reaches no register"
            incr misses
            continue
        }
        set times [dict create]
        set late_times {}
        set early_times {}

        foreach pin $pins {
            set mux_out ""
            set gate_in ""
            set region_in ""
            set cluster_in ""
            set gates 0
            foreach step [clock_chain $pin] {
                if {[$step is_top_level_port]} continue
                set cell [cell_of $step]
                set direction [get_property $step direction]
                if {$direction eq "input" && [regexp {(^|/)u_clock_region_[^/]*/A$} [get_full_name $step]]} {
                    set region_in $step
                }
                if {$direction eq "input" && [regexp {(^|/)u_clock_cluster_[^/]*/A$} [get_full_name $step]]} {
                    set cluster_in $step
                }
                if {[string match sky130_fd_sc_hd__mux2* $cell] && $direction eq "output"} {
                    set mux_out $step
                }
                if {[string match sky130_fd_sc_hd__sdlclkp* $cell] && $direction eq "input"} {
                    set gate_in $step
                    incr gates
                }
            }
            if {$mux_out eq "" || $gates > 1} {
                set found [expr {$mux_out eq "" ? "no clock mux" : "$gates clock gates"}]
                puts "miss: [get_full_name $pin] has $found on its clock path"
                incr misses
                continue
            }

            set arrival [late $pin]
            lappend late_times $arrival
            lappend early_times [early $pin]
            dict lappend times insertion [list $arrival $pin]
            dict lappend times pin [list [late $mux_out] $pin]
            if {$gate_in eq ""} {
                dict lappend times ungated [list [expr {$arrival - [late $mux_out]}] $pin]
            } else {
                dict lappend times tree [list [expr {[late $gate_in] - [late $mux_out]}] $pin]
                dict lappend times leaf [list [expr {$arrival - [late $gate_in]}] $pin]
                if {$region_in ne "" && $cluster_in ne ""} {
                    dict lappend times trunk [list [expr {[late $region_in] - [late $mux_out]}] $pin]
                    dict lappend times region [list [expr {[late $cluster_in] - [late $region_in]}] $pin]
                    dict lappend times cluster [list [expr {[late $gate_in] - [late $cluster_in]}] $pin]
                }
            }
        }

        dict for {segment label} $labels {
            if {![dict exists $times $segment]} continue
            set values [dict get $times $segment]
            lassign [lindex [lsort -real -decreasing -index 0 $values] 0] worst pin
            if {$segment in $listed} {
                puts [format "%-6s %-15s %7s %7.3f %6d %6s  %s" $clock $label - $worst [llength $values] - [get_full_name $pin]]
                continue
            }
            set limit [dict get $limits $segment]
            set over 0
            foreach value $values {
                incr over [expr {[lindex $value 0] > $limit}]
            }
            puts [format "%-6s %-15s %7.3f %7.3f %6d %6s  %s" $clock $label $limit $worst [llength $values] \
                [expr {$judged ? $over : "-"}] [get_full_name $pin]]
            if {$judged && $over} {
                incr misses
            }
        }

        foreach side {late early} {
            set values [set ${side}_times]
            set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
            set over [expr {$skew > $skew_limit}]
            puts [format "%-6s %-15s %7.3f %7.3f %6d %6d" $clock "skew, $side" $skew_limit $skew [llength $values] $over]
            incr misses $over
        }
    }

    if {!$judged} {
        puts "insertion and segments are judged at ss only"
    }
    finish $title $misses
}
