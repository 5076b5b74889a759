proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc finish {title misses} {
    if {$misses} {
        puts "FAIL $title: $misses misses"
        exit 1
    }
    puts "PASS $title"
    exit 0
}

# Every error ends the session with FAIL, so a report that could not run is
# never read as a pass.
proc run_report {title body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "error: $message"
        puts "FAIL $title: the report could not run"
        exit 2
    }
}

# design and corner
proc load_design {} {
    set corner [setting CORNER]
    set liberty_files {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
    if {![dict exists $liberty_files $corner]} {
        error "CORNER is ss or ff, not $corner"
    }
    set odb [setting ODB]
    set sram_lib [setting SRAM_LIB build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib]
    foreach file [list $odb $sram_lib] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    read_db $odb
    read_liberty [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $liberty_files $corner]
    read_liberty $sram_lib

    set ::clock_tree_built 1
    read_sdc [setting SDC constraints/func.sdc]

    # Without SPEF the wires are estimated from placement, which serves
    # only as a check of the clock structure, not as a figure.
    if {[setting SPEF none] ne "none"} {
        read_spef [setting SPEF]
        set ::parasitics "extracted"
    } else {
        source [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement
        set ::parasitics "estimated from placement"
    }
    sta::worst_slack_cmd max
    return $corner
}

# The clock path to a pin, root first, one pin per step. The clock tree has
# no reconvergence in mode func, so each pin has exactly one clock input.
proc clock_chain {pin} {
    global chains
    if {[info exists chains($pin)]} {
        return $chains($pin)
    }
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    set source ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational} && [sta::is_clock [$edge from_pin]]} {
            set source [$edge from_pin]
            break
        }
    }
    $edges finish
    if {$source eq ""} {
        set chains($pin) [list $pin]
    } else {
        set chains($pin) [concat [clock_chain $source] [list $pin]]
    }
    return $chains($pin)
}

proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early {pin} {
    return [get_property $pin arrival_min_rise]
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc cell_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc ns {value} {
    return [format %.3f $value]
}
