set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# clock of a register
# A register's clock is the leaf gate that drives it, through any buffers.
# Gates end in _s, _h or _q; a register on the root clock is a clk_s one.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return s
    }
    set source [$driver getInst]
    if { [regexp {_([shq])\\?\.u_icg$} [$source getName] -> clock] } {
      return $clock
    }
    set master [[$source getMaster] getName]
    if { ![regexp {__(clk)?buf_|__clkinv_|__inv_} $master] } {
      return s
    }
    set net [[lindex [$source getITerms] 0] getNet]
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return s
}

# registers in placement order
# Each clock's registers are read in bands 20 um high, alternately west to
# east and back, so a chain runs through neighbours.
set band [expr { 20 * [$block getDbUnitsPerMicron] }]
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend flops [list [clock_of $inst] $row $key $inst]
  }
}
set order {}
foreach clock {s h q} {
  set members [lsearch -all -inline -index 0 $flops $clock]
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]
  lappend order {*}$members
}
set total [llength $order]
puts "scan_stitch: $total scan flops,\
  [llength [lsearch -all -index 0 $order s]] clk_s,\
  [llength [lsearch -all -index 0 $order h]] clk_h,\
  [llength [lsearch -all -index 0 $order q]] clk_q"

# chains
# The list is cut into equal chains, so a chain changes clock at most twice.
# A lockup latch, open while the launching clock is low, sits at each change
# because the branches keep their own insertion delay in shift. A chain never
# ends on a synchronizer's first stage.
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set members [lrange $order $first $last]
  if { [regexp {\.u_sync_[shq]\.first} [[lindex $members end 3] getName]] } {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_net $scan_in
  set previous_clock ""
  set previous_inst NULL
  foreach member $members {
    lassign $member clock row key inst
    if { $previous_clock != "" && $clock != $previous_clock } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "chain $chain lockup [$latch getName] $previous_clock -> $clock"
      set previous_net $latch_net
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set q [$inst findITerm Q]
    if { [$q getNet] == "NULL" } {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous_net [$q getNet]
    set previous_clock $clock
    set previous_inst $inst
    puts $report "chain $chain $clock [$inst getName]"
  }

  # chain end
  # The scan output is tied low in the RTL. The tie cell behind the port,
  # and behind its port buffer if there is one, gives way to a buffer driven
  # by the last register.
  set tail_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $tail_net]
  while { $driver != "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]] } {
    set tail_net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $tail_net]
  }
  if { $driver == "NULL" || ![regexp {__conb_} [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 931 "scan_out\[$chain\] is not tied in the netlist"
  }
  set tie [$driver getInst]
  $driver disconnect
  set used 0
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set used 1
    }
  }
  if { !$used } {
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $tail_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts $report "chain $chain length [llength $members]"
}
close $report
global_connect
puts "scan_stitch: $chain_count chains of [expr { $total / $chain_count }] to\
  [expr { ($total + $chain_count - 1) / $chain_count }] flops, $latches lockup latches"
