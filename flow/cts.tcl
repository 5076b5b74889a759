set block [ord::get_db_block]

# leaf clock gates
# Each gate is sized up and moved to the centre of its loads to keep its
# own net short. Detailed placement after the tree legalizes them.
set gate_cell sky130_fd_sc_hd__sdlclkp_4
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
  set inst [sta::sta_to_db_inst $gate]
  replace_cell [get_full_name $gate] $gate_cell
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $inst setPlacementStatus PLACED
}

# clock mux
# The mux beside the clk_s pin drives the wire to the root of the tree, so
# it takes the strongest size. It is locked because the tree builder would
# otherwise move it to the root and leave the long wire to the port.
set root_net [$block findNet clk_root]
set mux [[$root_net getFirstOutput] getInst]
replace_cell [$mux getName] sky130_fd_sc_hd__mux2_8
$mux setPlacementStatus LOCKED
