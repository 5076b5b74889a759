set failures {}
proc fail { text } {
  global failures
  lappend failures $text
  puts "ci_check: FAIL $text"
}

foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS} {
  if { ![info exists ::env($name)] } {
    puts "usage: CHECK_ODB=placed.odb CHECK_SDC=mode.sdc CHECK_LIBS='liberty files' openroad -exit flow/ci_check.tcl"
    puts "ci_check: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
  if { ![file readable $file] } {
    puts "ci_check: FAIL cannot read $file"
    exit 1
  }
}

foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# Every warning while the SDC is read counts, since a query that matches
# nothing is only a warning to the timer.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {WARNING|ERROR|Error|Warning} $line] } {
    fail "[file tail $::env(CHECK_SDC)]: $line"
  }
}

# check_setup
# Unconstrained endpoints, unclocked registers, clock conflicts and loops
# fail. Ports without a delay are only listed, because an asynchronous input
# bounded by set_max_delay and the clock port of the other mode have none.
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
set listed 0
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> text] } {
    if { [regexp {missing set_(input|output)_delay} $text] } {
      puts "ci_check: note [file tail $::env(CHECK_SDC)]: $text"
    } else {
      fail "[file tail $::env(CHECK_SDC)]: $text"
    }
    set listed 0
  } elseif { [regexp {^\s+(\S.*)$} $line -> item] && [incr listed] <= 5 } {
    puts "ci_check:   $item"
  }
}

# macros
# Each macro is placed and locked, in R0 or MX, on the 5 nm grid, inside the
# L and clear of every other macro.
set die [$block getDieArea]
set notch_x [expr { 2 * [$die xMax] / 3 }]
set notch_y [expr { 2 * [$die yMax] / 3 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 8 } {
  fail "[llength $macros] macros, expected 8"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {LOCKED FIRM} } {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "macro $name is in [$inst getOrient]"
  }
  if { [$box xMin] % 5 || [$box yMin] % 5 } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
       || ([$box xMax] > $notch_x && [$box yMax] > $notch_y) } {
    fail "macro $name is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# kit clock cells
# Leaf gates keep the names that the constraints query, and the clock mux
# stays where the RTL put it.
set gates 0
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__sdlclkp_} [[$inst getMaster] getName]] } {
    incr gates
    if { ![regexp {_[shq]\\?\.u_icg$} [$inst getName]] } {
      fail "clock gate [$inst getName] has lost its name"
    }
  }
}
set muxes 0
foreach inst [$block getInsts] {
  if { [regexp {^u_clocks\.u_mux\.} [$inst getName]] && [regexp {__mux2_} [[$inst getMaster] getName]] } {
    incr muxes
  }
}
if { $muxes != 1 } {
  fail "$muxes clock mux cells in u_clocks.u_mux, expected 1"
}
if { $gates == 0 } {
  fail "no clock gates"
}

# supplies
# Every supply pin is on a net of its own kind, and the grid reaches every
# fixed instance. Cells that the placer still moves are left to the
# detailed placement checks.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $kind } {
      if { [incr unconnected] <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if { $unconnected > 10 } {
  fail "$unconnected supply pins in all are not on a supply net"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      fail "grid of [$net getName]: $message"
    }
  }
}

if { [llength $failures] } {
  puts "ci_check: FAIL [llength $failures] findings in [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "ci_check: PASS [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
exit 0
