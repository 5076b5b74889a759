foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_SDC VIEWS_DIR SRAM_LIB PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "usage: VIEWS_ODB=6_final.odb VIEWS_CORNER=ss|ff VIEWS_SDC=constraints/func.sdc VIEWS_DIR=build/views"
    puts "  SRAM_LIB=build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib openroad -exit flow/write_views.tcl"
    puts "write_views: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set corners {ss {sky130_fd_sc_hd__ss_100C_1v60 max} ff {sky130_fd_sc_hd__ff_n40C_1v95 min}}
if { ![dict exists $corners $corner] } {
  puts "write_views: FAIL VIEWS_CORNER is ss or ff, not $corner"
  exit 1
}
lassign [dict get $corners $corner] liberty rc
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEWS_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$liberty.lib
read_liberty $::env(SRAM_LIB)

# parasitics
# The extraction rules and the technology LEF give the cuts no resistance,
# so they take the kit's figures, as in sign-off.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $views/stendal_hrc_$corner.spef
read_spef $views/stendal_hrc_$corner.spef

# timing model
# The board's driving cell is left out, because write_timing_model would
# count it into every arc, the clock's too, and hide hold at the top. The
# output load is left out as well: the constraints' first timing update
# reduces the parasitics with it, and the model's tables then add it a
# second time (up to 38 ps on scan_out at ss, run r24's views).
rename set_driving_cell {}
proc set_driving_cell { args } {}
rename set_load {}
proc set_load { args } {}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The model has one clock pin, clk_s, and write_timing_model leaves out
# every port timed by a clock generated inside the block (run r24's models
# had no arc on iq_*, axi_* and the clk_h and clk_q scan ports). Without
# the generated clocks, clk_s reaches the clk_h and clk_q registers through
# their leaf gates with the same latency, so those ports get arcs to clk_s,
# valid on the clk_s edges that phase_h marks.
delete_generated_clock [get_clocks {clk_h clk_q}]
set model $views/stendal_hrc_$corner.lib
write_timing_model -library_name stendal_hrc_$corner -cell_name stendal_hrc $model

# The model writer lists the supplies as signal inputs, so they are taken
# out. The abstract carries them.
set file [open $model]
set lines {}
set supplies 0
set skipping 0
while { [gets $file line] >= 0 } {
  if { [regexp {^    pin\("(VDD|VSS)"\) \{$} $line] } {
    set skipping 1
    incr supplies
  }
  if { !$skipping } {
    lappend lines $line
  } elseif { [regexp {^    \}$} $line] } {
    set skipping 0
  }
}
close $file
if { $supplies != 2 } {
  puts "write_views: FAIL $model lists $supplies of the supplies VDD and VSS as pins, 2 expected"
  exit 1
}
set file [open $model w]
puts $file [join $lines \n]
close $file

# abstract
if { $corner ne "ss" } {
  exit
}
set lef $views/stendal_hrc.lef
write_abstract_lef $lef

# notch
# The notch belongs to the loop filter. The abstract marks it with an
# obstruction over all of it on met1 to met5, and no pin may lie in it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]
set notch_x [expr { 2.0 * [$die xMax] / 3 / $dbu }]
set notch_y [expr { 2.0 * [$die yMax] / 3 / $dbu }]
set obstructions [dict create met1 {} met2 {} met3 {} met4 {} met5 {}]
set pin_shapes 0
set section ""
set file [open $lef]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*PIN\s} $line] } {
    set section pin
  } elseif { [regexp {^\s*OBS\s*$} $line] } {
    set section obs
  } elseif { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    continue
  } elseif { [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1] } {
    if { $section eq "pin" && $x1 > $notch_x && $y1 > $notch_y } {
      incr pin_shapes
    }
    if { $section eq "obs" && [dict exists $obstructions $layer] && $x1 > $notch_x && $y1 > $notch_y } {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }
}
close $file

# The abstract writer merges the notch with nearby shapes and cuts the
# result into rectangles, so coverage is tested on a grid of points.
set open_layers {}
dict for {layer rects} $obstructions {
  set holes 0
  for { set i 0 } { $i < 20 } { incr i } {
    set x [expr { $notch_x + ($i + 0.5) * ($width - $notch_x) / 20 }]
    for { set j 0 } { $j < 20 } { incr j } {
      set y [expr { $notch_y + ($j + 0.5) * ($height - $notch_y) / 20 }]
      set inside 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set inside 1
          break
        }
      }
      incr holes [expr { !$inside }]
    }
  }
  if { $holes } {
    lappend open_layers $layer
  }
}
if { [llength $open_layers] || $pin_shapes } {
  puts "write_views: FAIL $lef leaves the notch above ($notch_x, $notch_y) um open on {$open_layers}, with $pin_shapes pin shapes in it"
  exit 1
}
puts "write_views: pass $lef marks the notch above ($notch_x, $notch_y) um on met1 to met5, with no pin in it"
