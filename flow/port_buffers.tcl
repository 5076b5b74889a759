# scan input buffers
# The flow's port buffering leaves the scan inputs out, and sign-off wants
# a buffer between every input port and its logic: in run r15 scan_in[0]
# and scan_in[1] went straight to their first scan flops, and in run r18
# scan_in[1], where no repair had put a buffer by chance. Each scan input
# gets a buf_2 inside the core, level with its pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {int(5 * $micron)}]
set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        error "port buffers: [$bterm getName] drives nothing"
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set sta_net [get_nets [$net getName]]
    if {[llength $sta_net] != 1} {
        error "port buffers: net [$net getName] of [$bterm getName] not found"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $sta_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name u_scan_input -net_name scan_input
    incr buffered
}
if {$buffered != $::env(SCAN_CHAINS)} {
    error "port buffers: $buffered scan inputs buffered, $::env(SCAN_CHAINS) chains"
}
puts "port buffers: $buffered scan inputs"
