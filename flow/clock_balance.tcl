# The tree builder balances the clock leaves on placement estimates. On
# run r22's extracted wires the gate outputs spread from 2.75 to 3.42 ns
# at ss, and the skew within each clock and across the clocks missed
# 0.6 ns. Each leaf driver (a delay cell or clkbuf_4 of its own under a
# cluster buffer) whose sinks lie outside the window gets the ladder cell
# that brings them nearest its middle, or is taken out when even the
# fastest cell leaves them late. The window is centred on the sinks of the
# cluster buffers, which cannot move, and is 2 x balance_half wide.
# A gate's output is a generated clock, whose arrival the timer does not
# update after a swap, so a gate is measured at its input plus its own
# delay as read before.

set ladder {
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# sinks, each with the pin where it is measured and its offset
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if { [string match *sdlclkp* [get_property $cell ref_name]] } {
    set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set name [get_full_name $input]
    if { ![dict exists $sinks $name] } {
      dict set sinks $name [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    }
  } else {
    dict set sinks [get_full_name $pin] 0.0
  }
}

proc sink_arrival {name} {
  global sinks
  return [expr {[get_property [get_pins $name] arrival_max_rise] + [dict get $sinks $name]}]
}

# leaf drivers
set leaves [dict create]
dict for {name offset} $sinks {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] == 1 } {
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $name
  }
}
set fixed {}
set tunable [dict create]
dict for {driver names} $leaves {
  set cell [get_cells $driver]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if { [get_property $cell ref_name] in $ladder && [llength $loads] == [llength $names] } {
    dict set tunable $driver $names
  } else {
    foreach name $names {
      lappend fixed [sink_arrival $name]
    }
  }
}
set centre [expr {([tcl::mathfunc::min {*}$fixed] + [tcl::mathfunc::max {*}$fixed]) / 2}]
set low [expr {$centre - $balance_half}]
set high [expr {$centre + $balance_half}]
puts "clock balance: [dict size $tunable] leaf drivers to tune, [llength $fixed] sinks on cluster buffers\
      from [format %.3f [tcl::mathfunc::min {*}$fixed]] to [format %.3f [tcl::mathfunc::max {*}$fixed]] ns,\
      window [format %.3f $low] to [format %.3f $high] ns"

proc leaf_error {names} {
  global centre
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, abs([sink_arrival $name] - $centre))}]
  }
  return $worst
}

proc sink_spread {} {
  global sinks
  set arrivals [lmap name [dict keys $sinks] { sink_arrival $name }]
  return "[format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"
}
puts "clock balance: [dict size $sinks] sinks from [sink_spread] before"

set balance_changed 0
set swapped 0
set removed 0
set outside 0
dict for {driver names} $tunable {
  set arrivals [lmap name $names { sink_arrival $name }]
  if { [tcl::mathfunc::min {*}$arrivals] >= $low && [tcl::mathfunc::max {*}$arrivals] <= $high } {
    continue
  }
  set cell [get_cells $driver]
  set original [get_property $cell ref_name]
  set best [list [leaf_error $names] $original]
  foreach option $ladder {
    if { $option eq $original } {
      continue
    }
    replace_cell $cell $option
    set error [leaf_error $names]
    if { $error < [lindex $best 0] } {
      set best [list $error $option]
    }
  }
  replace_cell $cell [lindex $best 1]

  # Sinks still late with the fastest cell are moved onto the driver's
  # input net, when that is driven by a buffer, and the cell is removed.
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set input_net [get_nets -of_objects $input]
  set upstream [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  set late [expr {[tcl::mathfunc::min {*}[lmap name $names { sink_arrival $name }]] > $high}]
  if { $late && [llength $upstream] == 1
       && [string match sky130_fd_sc_hd__clkbuf_* [get_property [get_cells -of_objects $upstream] ref_name]] } {
    set bypass [tcl::mathfunc::max {*}[lmap name $names { expr {abs([get_property $input arrival_max_rise] + [dict get $sinks $name] - $centre)} }]]
    if { $bypass < [lindex $best 0] } {
      set db_cell [sta::sta_to_db_inst $cell]
      set db_input_net [sta::sta_to_db_net $input_net]
      set db_output_net [[$db_cell findITerm X] getNet]
      foreach iterm [$db_output_net getITerms] {
        if { [$iterm getInst] ne $db_cell } {
          $iterm disconnect
          $iterm connect $db_input_net
        }
      }
      odb::dbInst_destroy $db_cell
      odb::dbNet_destroy $db_output_net
      incr removed
      incr balance_changed
      puts "clock balance: $driver ($original) removed, sinks [format %.3f [tcl::mathfunc::max {*}$arrivals]] ->\
            [format %.3f [tcl::mathfunc::max {*}[lmap name $names { sink_arrival $name }]]] ns"
      continue
    }
  }

  set after [lmap name $names { sink_arrival $name }]
  if { [tcl::mathfunc::min {*}$after] < $low || [tcl::mathfunc::max {*}$after] > $high } {
    incr outside
  }
  if { [lindex $best 1] ne $original } {
    incr swapped
    incr balance_changed
    puts "clock balance: $driver $original -> [lindex $best 1], sinks [format %.3f [tcl::mathfunc::min {*}$arrivals]]\
          to [format %.3f [tcl::mathfunc::max {*}$arrivals]] -> [format %.3f [tcl::mathfunc::min {*}$after]]\
          to [format %.3f [tcl::mathfunc::max {*}$after]] ns"
  }
}
puts "clock balance: $swapped leaf drivers swapped, $removed removed, $outside still outside the window"
puts "clock balance: sinks from [sink_spread] after"
