# usage: ODB=<database with a clock tree> CORNER=ss|ff [SPEF=<file>] [SDC=constraints/func.sdc]
#   [SRAM_LIB=<run-time SRAM Liberty>] [SKEW_LIMIT=0.6]
#   openroad -no_init -exit signoff/scripts/cross_ratio_report.tcl
# Run from the repository root, one corner per session.

source [file join [file dirname [info script]] timing_session.tcl]

set title "cross-ratio report"
run_report $title {
    set corner [load_design]
    set title "cross-ratio report at $corner"
    set skew_limit [setting SKEW_LIMIT 0.6]
    set family {clk_s clk_h clk_q}
    set misses 0

    # endpoints each clock reaches
    set outputs [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [clock_names $pin]
        if {[llength $clocks] == 1 && $clocks in $family} {
            dict lappend outputs $clocks {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        }
    }
    set reached [dict create]
    dict for {clock pins} $outputs {
        foreach end [get_fanout -from $pins -endpoints_only -flat -trace_arcs enabled] {
            dict lappend reached $end $clock
        }
    }

    # launch and capture pairs
    # A capture pin is the clock pin that a setup or recovery check of the
    # endpoint refers to, so clock gate enables and SRAM inputs count too.
    set rows [dict create]
    dict for {end launch_clocks} $reached {
        set captures [dict create]
        set edges [[lindex [$end vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set clock [clock_names [$edge from_pin]]
            if {[$edge role] in {setup recovery} && [llength $clock] == 1 && $clock in $family} {
                dict set captures [$edge from_pin] $clock
            }
        }
        $edges finish
        set crossing 0
        foreach launch_clock $launch_clocks {
            foreach capture_clock [dict values $captures] {
                set crossing [expr {$crossing || $launch_clock ne $capture_clock}]
            }
        }
        if {!$crossing} continue

        set starts [get_fanin -to $end -startpoints_only -flat -trace_arcs enabled]
        dict for {capture capture_clock} $captures {
            set capture_chain [clock_chain $capture]
            foreach start $starts {
                if {[$start is_top_level_port]} continue
                set launch_clock [clock_names $start]
                if {[llength $launch_clock] != 1 || $launch_clock ni $family || $launch_clock eq $capture_clock} continue

                # The last pin both clock paths share carries the pessimism
                # that is removed: its late minus early arrival.
                set launch_chain [clock_chain $start]
                set common [lindex $capture_chain 0]
                foreach one $launch_chain other $capture_chain {
                    if {$one ne $other} break
                    set common $one
                }
                set setup_skew [expr {([early $capture] - [early $common]) - ([late $start] - [late $common])}]
                set hold_skew [expr {([late $capture] - [late $common]) - ([early $start] - [early $common])}]
                set skew [expr {max(abs($setup_skew), abs($hold_skew))}]
                set key [list $end $launch_clock $capture_clock]
                if {![dict exists $rows $key] || $skew > [dict get $rows $key skew]} {
                    dict set rows $key [dict create skew $skew setup_skew $setup_skew hold_skew $hold_skew launch $start]
                }
            }
        }
    }

    # relations and slack as timed
    # The capture edge is the required time less the capture clock's delay,
    # moved to the nearest edge of that clock, because uncertainty, the
    # pessimism credit and the check's own margin are all far below a period.
    set timed [dict create]
    foreach launch_clock $family {
        foreach capture_clock $family {
            if {$launch_clock eq $capture_clock} continue
            set period [get_property [get_clocks $capture_clock] period]
            foreach side {max min} {
                set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                    -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
                foreach path_end $ends {
                    set launch_edge [expr {([$path_end data_arrival_time] - [[$path_end path] arrival]) * 1e9}]
                    set offset [expr {[[$path_end target_clk_edge] time] * 1e9}]
                    set capture_edge [expr {([$path_end data_required_time] - [$path_end target_clk_delay]) * 1e9}]
                    set capture_edge [expr {$offset + round(($capture_edge - $offset) / $period) * $period}]
                    set key [list [$path_end pin] $launch_clock $capture_clock]
                    dict set timed $key $side [list [expr {$capture_edge - $launch_edge}] [expr {[$path_end slack] * 1e9}]]
                }
            }
        }
    }

    # endpoints, worst skew first
    puts "corner $corner, parasitics $::parasitics, times in ns"
    puts "skew is the capture minus the launch clock arrival, late against early, after pessimism removal"
    puts [format "%-6s %-6s %8s %8s %8s %8s %8s %8s %-4s %s" launch capture setup hold "slack s" "slack h" "skew s" "skew h" "" "endpoint from worst launch"]
    set ordered {}
    dict for {key row} $rows {
        lappend ordered [list [dict get $row skew] $key]
    }
    set pairs [dict create]
    foreach item [lsort -real -decreasing -index 0 $ordered] {
        lassign $item skew key
        lassign $key end launch_clock capture_clock
        set row [dict get $rows $key]
        set name [get_full_name $end]
        set pair "$launch_clock to $capture_clock"
        if {![dict exists $timed $key max] || ![dict exists $timed $key min]} {
            puts "miss: $name from $launch_clock to $capture_clock is not timed for setup and hold"
            incr misses
            continue
        }
        lassign [dict get $timed $key max] setup_relation setup_slack
        lassign [dict get $timed $key min] hold_relation hold_slack

        # clock gate enables are judged like every other endpoint
        set kind endpoints
        if {[string match sky130_fd_sc_hd__sdlclkp* [cell_of $end]]} {
            set kind "gate enables"
        }
        dict lappend pairs [list $pair $kind] $skew
        set mark ""
        if {$skew > $skew_limit} {
            set mark over
            incr misses
        }
        puts [format "%-6s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %-4s %s from %s" $launch_clock $capture_clock $setup_relation \
            $hold_relation $setup_slack $hold_slack [dict get $row setup_skew] [dict get $row hold_skew] $mark $name \
            [get_full_name [dict get $row launch]]]
    }

    # pairs
    dict for {group skews} $pairs {
        lassign $group pair kind
        puts [format "%-14s %6d %-12s worst skew %.3f ns (limit %s)" $pair [llength $skews] $kind [tcl::mathfunc::max {*}$skews] $skew_limit]
    }
    if {![dict size $rows]} {
        puts "miss: no endpoint between two of $family"
        incr misses
    }
    finish $title $misses
}
