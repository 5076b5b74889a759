# usage: VIEWS_DIR=build/views VIEWS_ODB=build/results/sky130hd/stendal_hrc/base/6_final.odb
#   SRAM_LIB=build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib openroad -exit tests/views_check/views_check.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname [file dirname $script]]]
foreach name {VIEWS_DIR VIEWS_ODB SRAM_LIB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views check: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(SRAM_LIB)] {
  if { ![file readable $file] } {
    puts "views check: FAIL cannot read $file"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set pdk [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk" }]
set corners {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}

set misses 0
proc miss { group text } {
  incr ::misses
  puts "views check: miss $group: $text"
}
proc group_result { group before text } {
  set found [expr { $::misses - $before }]
  if { $found } {
    puts "views check: $group: FAIL $found [expr { $found == 1 ? "miss" : "misses" }], $text"
  } else {
    puts "views check: $group: pass, $text"
  }
}

# liberty model
proc read_model { file } {
  set model [dict create cell "" time_unit "" load_unit "" types {} buses {} pins {} templates {} unparsed {}]
  set groups {}
  set channel [open $file]
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name] } {
      set parent [lindex $groups end]
      lappend groups $group
      switch $group {
        cell { dict set model cell $name }
        type { set type $name }
        lu_table_template { set template $name }
        bus {
          set bus $name
          dict set model buses $name {}
        }
        pin - pg_pin {
          set pin $name
          dict set model pins $name [dict create kind $group direction "" capacitance "" \
            bus [expr { $parent eq "bus" ? $bus : "" }] arcs {}]
        }
        timing { set arc [dict create related_pin "" timing_type "" tables {}] }
        default {
          if { $parent eq "timing" } {
            set table [dict create template $name index {} values {}]
          }
        }
      }
      continue
    }
    if { $line eq "\}" } {
      set group [lindex $groups end]
      set groups [lrange $groups 0 end-1]
      if { $group eq "timing" } {
        dict set model pins $pin arcs [linsert [dict get $model pins $pin arcs] end $arc]
      } elseif { [lindex $groups end] eq "timing" } {
        if { ![llength [dict get $table index]] && [dict exists $model templates [dict get $table template]] } {
          dict set table index [dict get $model templates [dict get $table template]]
        }
        dict set arc tables $group $table
      }
      continue
    }
    if { [regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value] } {
      switch [lindex $groups end] {
        library { if { $name eq "time_unit" } { dict set model time_unit $value } }
        type { dict set model types $type $name $value }
        bus { dict set model buses $bus $name $value }
        pin - pg_pin { dict set model pins $pin $name $value }
        timing { dict set arc $name $value }
      }
      continue
    }
    if { [regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value] } {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $value] { split [string map {\" "" " " ""} $row] , }]
      if { $name eq "capacitive_load_unit" } {
        dict set model load_unit [string map {" " ""} $value]
      } elseif { [lindex $groups end] eq "lu_table_template" && $name eq "index_1" } {
        dict set model templates $template [lindex $rows 0]
      } elseif { [lindex $groups end-1] eq "timing" && $name eq "index_1" } {
        dict set table index [lindex $rows 0]
      } elseif { [lindex $groups end-1] eq "timing" && $name eq "values" } {
        dict set table values $rows
      }
      continue
    }
    dict lappend model unparsed "line $number: $line"
  }
  close $channel
  return $model
}

# a table's figure and slope at one load
proc table_value { index values load } {
  if { [llength $index] < 2 } {
    return [list [lindex $values 0] 0.0]
  }
  set i 0
  while { $i < [llength $index] - 2 && $load > [lindex $index $i+1] } {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  set slope [expr { ($y1 - $y0) / ($x1 - $x0) }]
  return [list [expr { $y0 + $slope * ($load - $x0) }] $slope]
}

# block figures
# A setup figure is the port-to-register delay less the capture clock's
# latency plus the setup time, and a hold figure is the latency less the
# delay plus the hold time, each the worst over the endpoints, as
# write_timing_model takes them. The port's own arrival is taken off, so the
# port delays drop out. The model has one clock-to-output figure per corner,
# and the chip uses the ss model for setup and the ff model for hold, so that
# figure is the late arrival at ss and the early one at ff.
proc block_figures { corner } {
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if { $direction eq "input" } {
      foreach {check side} {setup max hold min} {
        foreach rf {rise fall} {
          foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1] {
            if { [$path_end is_output_delay] } {
              dict set figures [get_full_name [$path_end pin]] [list fault "from $name: input-to-output paths are not compared"] $rf 0.0
              continue
            }
            # Ends without a clock are those of the rst_n bound
            # (set_max_delay), which a model cannot carry.
            set clock [get_property $path_end endpoint_clock]
            if { $clock eq "NULL" } {
              continue
            }
            set edge [expr { [[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling" }]
            set points [get_property $path_end points]
            set delay [expr { ([[lindex $points end] arrival] - [[lindex $points 0] arrival]) * 1e9 }]
            set latency [expr { [$path_end target_clk_delay] * 1e9 }]
            set margin [expr { [$path_end margin] * 1e9 }]
            set value [expr { $side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin }]
            set key [list ${check}_$edge [get_full_name [get_property $clock sources]]]
            if { ![dict exists $figures $name $key $rf] || $value > [dict get $figures $name $key $rf] } {
              dict set figures $name $key $rf $value
            }
            note_domain $name [$path_end target_clk_path]
          }
        }
      }
    } elseif { $direction eq "output" } {
      set side [expr { $corner eq "ss" ? "max" : "min" }]
      foreach clock [all_clocks] {
        foreach rf {rise fall} {
          foreach path_end [find_timing_paths -from $clock -${rf}_to $port -path_delay $side -endpoint_path_count 1] {
            set start [get_property $path_end startpoint]
            if { [$start is_top_level_port] } {
              dict set figures $name [list fault "from [get_full_name $start]: input-to-output paths are not compared"] $rf 0.0
              continue
            }
            set path [$path_end path]
            if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> launch mark] || $launch ne [get_name $clock] } {
              dict set figures $name [list fault "has a path from [get_name $clock] whose launching edge could not be read"] $rf 0.0
              continue
            }
            set edge_time [lindex [$clock waveform] [expr { $mark eq "^" ? 0 : 1 }]]
            set key [list [expr { $mark eq "^" ? "rising" : "falling" }]_edge [get_full_name [get_property $clock sources]]]
            dict set figures $name $key $rf [expr { ([$path arrival] - $edge_time) * 1e9 }]
            note_domain $name $path
          }
        }
      }
    }
  }
  return $figures
}

# ports whose clock passes a clk_h or clk_q leaf gate
proc note_domain { port path } {
  foreach pin [expr { $path eq "NULL" ? {} : [$path pins] }] {
    set gate [get_full_name $pin]
    if { [dict exists $::gates $gate] } {
      dict set ::domains [dict get $::gates $gate] $port 1
    }
  }
}

# timing at one corner, in a session of its own
if { [info exists ::env(VIEWS_CHECK_CORNER)] } {
  set corner $::env(VIEWS_CHECK_CORNER)
  set group "timing $corner"
  set liberty [dict get $corners $corner]
  if { [catch {
    read_db $::env(VIEWS_ODB)
    read_liberty $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/$liberty.lib
    read_liberty $::env(SRAM_LIB)
    read_spef $views/stendal_hrc_$corner.spef

    # The constraints are read as write_views.tcl reads them, without the
    # board's driving cell and output load. The port delays are left out, as
    # write_timing_model sets them aside, because those on clk_h and clk_q
    # outlive their clocks and openroad then stops on a segmentation fault.
    foreach command {set_driving_cell set_load set_input_delay set_output_delay} {
      rename $command sdc_$command
      proc $command { args } {}
    }
    set ::clock_tree_built 1
    read_sdc $root/constraints/func.sdc

    # clk_h and clk_q
    # They are removed as write_views.tcl removes them, so their registers
    # are timed from clk_s through their leaf gates, in the frame of the model.
    set gates [dict create]
    set domains [dict create]
    foreach clock {clk_h clk_q} {
      foreach pin [get_property [get_clocks $clock] sources] {
        dict set gates [get_full_name $pin] $clock
      }
    }
    delete_generated_clock [get_clocks {clk_h clk_q}]
    foreach command {set_input_delay set_output_delay} {
      rename $command {}
      rename sdc_$command $command
    }
    set_input_delay 0 -clock clk_s [all_inputs -no_clocks]
    set_output_delay 0 -clock clk_s [all_outputs]

    set model [read_model $views/stendal_hrc_$corner.lib]
    if { [dict get $model time_unit] ne "1ns" || [dict get $model load_unit] ne "1,pF" } {
      error "stendal_hrc_$corner.lib is in [dict get $model time_unit] and [dict get $model load_unit], not 1ns and 1,pF"
    }

    # The models carry no OCV derate, because the chip's timing derates the
    # model as it derates any cell. They are held to the block's figures
    # without the derates, and the largest difference to the derated figures
    # is printed, so that the margin stays in view.
    set derated [block_figures $corner]
    unset_timing_derate
    set measured [block_figures $corner]
  } message] } {
    miss $group $message
    group_result $group 0 "the comparison could not run"
    exit 1
  }

  # tolerance
  # The model prints figures to 0.00001 ns, and the four terms of a block
  # figure carry up to 0.00000095 ns of float rounding each: 0.0000088 ns,
  # taken as 0.00001 ns. Clock-to-output is read at the model pin
  # capacitance with no load added, the one point at which the table holds
  # the block's own arrival, because at an added load it leaves out the wire
  # from driver to port (4.5 ps on phase_h at 0.010 pF at ss, run r24). The
  # capacitance is printed to 0.0001 pF and the tables were built up to
  # 0.0000031 pF away from it (run r24), so the slope times 0.000055 pF is
  # added. Interpolation adds nothing, because the load points are the
  # driving cell's own, between which its table is linear at a given slew.
  set tolerance 0.00001
  set load_tolerance 0.000055

  set model_pins [dict get $model pins]
  set compared 0
  set largest {input {0 none} output {0 none}}
  foreach name [lsort -unique [concat [dict keys $measured] [dict keys $model_pins]]] {
    set modelled [dict create]
    if { [dict exists $model_pins $name] } {
      foreach arc [dict get $model_pins $name arcs] {
        # The clock pin's insertion delay arcs are not port figures.
        if { [dict get $arc timing_type] ni {min_clock_tree_path max_clock_tree_path} } {
          dict set modelled [list [dict get $arc timing_type] [dict get $arc related_pin]] [dict get $arc tables]
        }
      }
    }
    set figures [expr { [dict exists $measured $name] ? [dict get $measured $name] : {} }]
    foreach key [lsort -unique [concat [dict keys $figures] [dict keys $modelled]]] {
      lassign $key type related
      if { $type eq "fault" } {
        miss $group "$name $related"
        continue
      }
      if { ![dict exists $modelled $key] } {
        miss $group "$name $type $related: the block times it, the model has no arc"
        continue
      }
      if { ![dict exists $figures $key] } {
        miss $group "$name $type $related: the model has an arc, the block no such path"
        continue
      }

      incr compared
      set tables [dict get $modelled $key]
      set kind input
      set load 0.0
      set table_names {rise rise_constraint fall fall_constraint}
      if { [string match *_edge $type] } {
        set kind output
        set load [dict get $model_pins $name capacitance]
        set table_names {rise cell_rise fall cell_fall}
      }
      set worst ""
      foreach {rf table_name} $table_names {
        set in_block [dict exists $figures $key $rf]
        set in_model [dict exists $tables $table_name]
        if { !$in_block && !$in_model } {
          continue
        }
        if { !$in_block || !$in_model } {
          miss $group "$name $type $related, $rf: only the [expr { $in_model ? "model" : "block" }] has it"
          continue
        }
        set table [dict get $tables $table_name]
        set values [dict get $table values]
        if { [llength $values] != 1 || [llength [lindex $values 0]] != max(1, [llength [dict get $table index]]) } {
          miss $group "$name $type $related, $rf: the $table_name table is not one row over one load axis"
          continue
        }
        lassign [table_value [dict get $table index] [lindex $values 0] $load] value slope
        set block_value [dict get $figures $key $rf]
        set difference [expr { $value - $block_value }]
        if { abs($difference) > $tolerance + abs($slope) * $load_tolerance
          && ($worst eq "" || abs($difference) > abs([lindex $worst 0])) } {
          set worst [list $difference [format "%s: model %.5f, block %.5f ns" $rf $value $block_value]]
        }
        if { [dict exists $derated $name $key $rf] } {
          set margin [expr { $value - [dict get $derated $name $key $rf] }]
          if { abs($margin) > abs([lindex [dict get $largest $kind] 0]) } {
            dict set largest $kind [list $margin "$name $type, $rf"]
          }
        }
      }
      if { $worst ne "" } {
        miss $group "$name $type $related, [lindex $worst 1]"
      }
    }
  }

  set counts [lmap clock {clk_h clk_q} { expr { [dict exists $domains $clock] ? [dict size [dict get $domains $clock]] : 0 } }]
  puts [format "views check: %s: note, the arcs of %d ports on clk_h and %d on clk_q are related to clk_s and hold on the clk_s edges that phase_h marks" \
    $group {*}$counts]
  puts [format "views check: %s: note, against the derated block the model differs by up to %+.5f ns on inputs (%s) and %+.5f ns on clock-to-output (%s)" \
    $group {*}[dict get $largest input] {*}[dict get $largest output]]
  group_result $group 0 "$compared figures at $liberty without the derates, clock-to-output at the model pin capacitance, tolerance $tolerance ns plus $load_tolerance pF times the table's slope"
  exit [expr { $misses > 0 }]
}

# files
set before $misses
foreach file {stendal_hrc.gds stendal_hrc.lef stendal_hrc_ss.lib stendal_hrc_ff.lib stendal_hrc.v
  stendal_hrc_ss.spef stendal_hrc_ff.spef func.sdc shift.sdc stendal_hrc_func.sdc stendal_hrc_shift.sdc pin_order.cfg} {
  if { ![file isfile $views/$file] || [file size $views/$file] == 0 } {
    miss files "$views/$file is missing or empty"
  }
}
foreach {copy source} {func.sdc constraints/func.sdc shift.sdc constraints/shift.sdc pin_order.cfg flow/pin_order.cfg} {
  if { [catch { exec cmp -s $views/$copy $root/$source }] } {
    miss files "$copy differs from $source"
  }
}

# The GDS must hold a structure named stendal_hrc, whose STRNAME record is
# 16 bytes long, of type 0x0606, with the name padded to an even length.
set record [binary format a* "\x00\x10\x06\x06stendal_hrc\x00"]
set found 0
if { ![catch { open $views/stendal_hrc.gds rb } channel] } {
  set tail ""
  while { !$found && ![eof $channel] } {
    set chunk "$tail[read $channel 16777216]"
    set found [expr { [string first $record $chunk] >= 0 }]
    set tail [string range $chunk end-15 end]
  }
  close $channel
}
if { !$found } {
  miss files "stendal_hrc.gds holds no structure named stendal_hrc"
}
foreach corner {ss ff} {
  set design ""
  if { ![catch { open $views/stendal_hrc_$corner.spef } channel] } {
    for { set i 0 } { $i < 20 && [gets $channel line] >= 0 } { incr i } {
      regexp {^\*DESIGN\s+"([^"]*)"} $line -> design
    }
    close $channel
  }
  if { $design ne "stendal_hrc" } {
    miss files "stendal_hrc_$corner.spef names design '$design', not stendal_hrc"
  }
}
group_result files $before "12 views, the SDC and pin order as in this checkout, stendal_hrc in the GDS and SPEF"

# ports
# Signal ports are held to the database's by name, direction and bus width.
# Supply ports must be power and ground pins in the LEF. The models may
# leave them out or declare them as pg_pin, but not as signal pins.
set before $misses
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set reference [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    dict set supplies [$bterm getName] [$bterm getSigType]
  } else {
    dict set reference [$bterm getName] [string tolower [$bterm getIoType]]
  }
}
proc bus_widths { bits } {
  set widths [dict create]
  foreach name [dict keys $bits] {
    if { [regexp {^(.+)\[\d+\]$} $name -> base] } {
      dict incr widths $base
    }
  }
  return $widths
}
proc compare_ports { view bits widths } {
  global reference
  dict for {name direction} $reference {
    if { ![dict exists $bits $name] } {
      miss ports "$name is missing from $view"
    } elseif { [dict get $bits $name] ne $direction } {
      miss ports "$name is [dict get $bits $name] in $view, $direction in the database"
    }
  }
  foreach name [dict keys $bits] {
    if { ![dict exists $reference $name] } {
      miss ports "$view has a port $name that the database lacks"
    }
  }
  dict for {base width} [bus_widths $reference] {
    if { [dict exists $widths $base] && [dict get $widths $base] != $width } {
      miss ports "$base is [dict get $widths $base] bits wide in $view, $width in the database"
    }
  }
}

# lef
set lef_pins [dict create]
set lef_units [$block getDbUnitsPerMicron]
set size {}
set section ""
set number 0
if { [catch { open $views/stendal_hrc.lef } channel] } {
  miss ports $channel
} else {
  while { [gets $channel line] >= 0 } {
    incr number
    switch -regexp -matchvar match -- [string trim $line] {
      {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} {
        if { $section eq "pin" } {
          set rect [list $layer {*}[lmap value [lrange $match 1 4] { expr { round($value * $lef_units) } }]]
          dict update lef_pins $pin entry { dict lappend entry rects $rect }
        }
      }
      {^LAYER\s+(\S+)\s*;$} { set layer [lindex $match 1] }
      {^PIN\s+(\S+)$} {
        set pin [lindex $match 1]
        set section pin
        dict set lef_pins $pin [dict create direction "" use "" rects {}]
      }
      {^(DIRECTION|USE)\s+(\w+)\s*;$} { dict set lef_pins $pin [string tolower [lindex $match 1]] [string tolower [lindex $match 2]] }
      {^OBS$} { set section obs }
      {^END\s+(\S+)$} { if { $section eq "pin" && [lindex $match 1] eq $pin } { set section "" } }
      {^END$} { if { $section eq "obs" } { set section "" } }
      {^DATABASE\s+MICRONS\s+(\d+)\s*;$} { set lef_units [lindex $match 1] }
      {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} { set size [lmap value [lrange $match 1 2] { expr { round($value * $lef_units) } }] }
      {^(VERSION|BUSBITCHARS|DIVIDERCHAR|MACRO|FOREIGN|CLASS|UNITS|PORT)\M} -
      {^$} {}
      default { miss ports "stendal_hrc.lef line $number not read: [string trim $line]" }
    }
  }
  close $channel
}
set lef_bits [dict create]
dict for {name pin} $lef_pins {
  if { [dict exists $supplies $name] } {
    set use [string toupper [dict get $pin use]]
    if { $use ne [dict get $supplies $name] || [dict get $pin direction] ne "inout" } {
      miss ports "$name is [dict get $pin direction] [dict get $pin use] in the LEF, inout [string tolower [dict get $supplies $name]] in the database"
    }
  } else {
    dict set lef_bits $name [dict get $pin direction]
  }
}
foreach name [dict keys $supplies] {
  if { ![dict exists $lef_pins $name] } {
    miss ports "supply $name is missing from the LEF"
  }
}
compare_ports "the LEF" $lef_bits [bus_widths $lef_bits]

# liberty, both corners
foreach corner {ss ff} {
  set view stendal_hrc_$corner.lib
  if { [catch { read_model $views/$view } model] } {
    miss ports $model
    continue
  }
  foreach line [dict get $model unparsed] {
    miss ports "$view $line not read"
  }
  if { [dict get $model cell] ne "stendal_hrc" } {
    miss ports "$view describes cell '[dict get $model cell]', not stendal_hrc"
  }
  set bits [dict create]
  dict for {name pin} [dict get $model pins] {
    if { [dict exists $supplies $name] } {
      if { [dict get $pin kind] ne "pg_pin" } {
        miss ports "$name is a signal [dict get $pin direction] in $view, a [string tolower [dict get $supplies $name]] pin in the LEF and the database"
      }
      continue
    }
    set direction [dict get $pin direction]
    if { $direction eq "" && [dict get $pin bus] ne "" } {
      set direction [dict get $model buses [dict get $pin bus] direction]
    }
    dict set bits $name $direction
  }
  set widths [dict create]
  dict for {base bus} [dict get $model buses] {
    set type [expr { [dict exists $bus bus_type] ? [dict get $bus bus_type] : "" }]
    if { ![dict exists $model types $type bit_width] } {
      miss ports "bus $base in $view has no bus type"
      continue
    }
    dict set widths $base [dict get $model types $type bit_width]
  }
  compare_ports $view $bits $widths
}

# netlist
set bits [dict create]
set widths [dict create]
if { [catch {
  set channel [open $views/stendal_hrc.v]
  set text [read $channel]
  close $channel
  if { ![regexp -indices {\mmodule\s+stendal_hrc\s*\(} $text start] } {
    error "stendal_hrc.v has no module stendal_hrc"
  }
  set body [string range $text [lindex $start 0] [string first endmodule $text [lindex $start 0]]]
  regexp {^module\s+stendal_hrc\s*\(([^)]*)\)} $body -> header
  set header [lmap name [split $header ,] { string trim $name }]
  foreach {declaration direction msb lsb names} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $body] {
    foreach name [lmap name [split $names ,] { string trim $name }] {
      if { $name ni $header } {
        miss ports "stendal_hrc.v declares $name outside the module's port list"
      }
      if { $msb eq "" } {
        dict set bits $name $direction
        continue
      }
      dict set widths $name [expr { abs($msb - $lsb) + 1 }]
      for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  foreach name $header {
    if { ![dict exists $bits $name] && ![dict exists $widths $name] } {
      miss ports "stendal_hrc.v lists $name without declaring it"
    }
  }
} message] } {
  miss ports $message
}
foreach name [dict keys $supplies] {
  if { [dict exists $bits $name] } {
    if { [dict get $bits $name] ne "inout" } {
      miss ports "supply $name is [dict get $bits $name] in stendal_hrc.v"
    }
    dict unset bits $name
  }
}
compare_ports stendal_hrc.v $bits $widths
group_result ports $before "[dict size $reference] signal and [dict size $supplies] supply ports in the LEF, both models and the netlist"

# pins
# Each signal pin lies on the edge that the pin order names, on met3 along
# the vertical edges and met2 along the horizontal ones, as the pin
# placement puts them. Every pin lies inside the L, none in the notch.
set before $misses
set die [$block getDieArea]
set die_size [lmap value [list [$die xMax] [$die yMax]] { expr { $value * $lef_units / [$block getDbUnitsPerMicron] } }]
if { $size ne $die_size } {
  miss pins "the LEF's size is {$size}, the die's {$die_size} in LEF units"
}
if { [llength $size] != 2 } {
  set size $die_size
}
lassign $size width height
set notch_x [expr { 2 * $width / 3 }]
set notch_y [expr { 2 * $height / 3 }]
set edge_layers {west met3 east met3 notch_west met3 south met2 north met2 notch_south met2}
set edge_tests {
  west {$x0 == 0}
  east {$x1 == $width && $y1 <= $notch_y}
  notch_west {$x1 == $notch_x && $y0 >= $notch_y}
  south {$y0 == 0}
  north {$y1 == $height && $x1 <= $notch_x}
  notch_south {$y1 == $notch_y && $x0 >= $notch_x}
}

set assigned [dict create]
set number 0
if { [catch { open $views/pin_order.cfg } channel] } {
  miss pins $channel
} else {
  while { [gets $channel line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set tokens [lassign $line edge gap placement]
    if { ![dict exists $edge_layers $edge] || ![string is integer -strict $gap] || $placement ni {spread start center} } {
      miss pins "pin_order.cfg line $number not read: $line"
      continue
    }
    foreach token $tokens {
      if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> base first last] } {
        for { set bit $first } { $bit <= $last } { incr bit } {
          dict set assigned "$base\[$bit\]" $edge
        }
      } else {
        dict set assigned $token $edge
      }
    }
  }
  close $channel
}
foreach name [dict keys $assigned] {
  if { ![dict exists $reference $name] } {
    miss pins "pin_order.cfg places $name, which the database lacks"
  }
}

set checked 0
foreach name [concat [dict keys $reference] [dict keys $supplies]] {
  set supply [dict exists $supplies $name]
  if { ![dict exists $lef_pins $name] || ![llength [dict get $lef_pins $name rects]] } {
    miss pins "$name has no shape in the LEF"
    continue
  }
  if { !$supply && ![dict exists $assigned $name] } {
    miss pins "$name has no edge in pin_order.cfg"
    continue
  }
  set faults {}
  foreach rect [dict get $lef_pins $name rects] {
    lassign $rect layer x0 y0 x1 y1
    if { $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height } {
      lappend faults "outside the outline"
    }
    if { $x1 > $notch_x && $y1 > $notch_y } {
      lappend faults "in the notch"
    }
    if { $supply } {
      continue
    }
    set edge [dict get $assigned $name]
    if { $layer ne [dict get $edge_layers $edge] } {
      lappend faults "on $layer, not [dict get $edge_layers $edge]"
    }
    if { ![expr [dict get $edge_tests $edge]] } {
      lappend faults [format "at (%.3f %.3f %.3f %.3f) um, off the %s edge" \
        {*}[lmap value [list $x0 $y0 $x1 $y1] { expr { double($value) / $lef_units } }] $edge]
    }
  }
  if { [llength $faults] } {
    miss pins "$name [join [lsort -unique $faults] {, }]"
  }
  incr checked
}
group_result pins $before "$checked LEF pins against their edges and layers, the outline and the notch"

# timing, one session a corner
# Each corner is timed in a session of its own, as its model was written,
# so this script runs itself once per corner.
foreach corner {ss ff} {
  set ::env(VIEWS_CHECK_CORNER) $corner
  set command [list [info nameofexecutable] -no_init -no_splash -exit -threads [sta::thread_count] $script]
  set session [open |[concat $command [list 2>@1]]]
  set finished 0
  set output {}
  while { [gets $session line] >= 0 } {
    if { [string match "views check: miss *" $line] } {
      incr misses
      puts $line
    } elseif { [regexp "^views check: timing $corner: (note|pass|FAIL)" $line -> kind] } {
      set finished [expr { $kind ne "note" }]
      puts $line
    } else {
      set output [lrange [lappend output $line] end-4 end]
    }
  }
  catch { close $session }
  unset ::env(VIEWS_CHECK_CORNER)
  if { !$finished } {
    set before $misses
    miss "timing $corner" "the session ended early: [join $output { / }]"
    group_result "timing $corner" $before "the comparison could not run"
  }
}

if { $misses } {
  puts "views check: FAIL $misses misses"
  exit 1
}
puts "views check: PASS"
exit 0
