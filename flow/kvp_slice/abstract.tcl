# ==================================================================
# abstract.tcl    Projection slice views for the top level
# ==================================================================

source flow/common.tcl

# One corner a session, or the fast view gets the slow clock to output
set corner $::env(CORNER)
dict set level_libs $corner {}
read_views [list $corner]
read_db $build_dir/final.odb
set_layer_parasitics

# The port drivers are left out of the model, since every arc would
# carry their delay into the top as well. scan_en is freed, so that the
# view carries its check arcs into the top's shift mode, where it is a
# data input.
set model_sdc {}
foreach file $level_sdc {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all -line {^set_driving_cell .*$} $text {} text
  regsub -all -line {^set_case_analysis .*scan_en.*$} $text {} text
  set copy $build_dir/views/model_[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend model_sdc $copy
}
set ::clock_tree_built 1
read_constraints $model_sdc

# The clock port takes the slew that the top's tree brings to the
# slices' clock pins, in ps (Top floorplan record, section 20: the
# fourteenth and fifteenth runs' sign-off extraction, worst slice).
# The view's clock tree arcs and check arcs are measured at it.
set clock_pin_slews {ss 13.9 tt 9.4 ff 7.8}
set_input_transition [dict get $clock_pin_slews $corner] [get_ports clk]
read_spef $build_dir/final.spef

set model $build_dir/views/kvp_slice_$corner.lib
write_timing_model -library_name kvp_slice_$corner -cell_name kvp_slice $model
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/kvp_slice.lef
}

# ------------------------------------------------------------------
# Boundary arcs
# ------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside and writes each check
# arc as one value, measured at zero slew on the data pin. Through such
# views the top read paths into a slice up to 72.7 ps better at SS setup
# and up to 10.6 ps better at FF hold than flat timing of both levels
# did, and paths out of a slice 6.7 to 9.0 ps better at FF hold (Top
# floorplan record, section 20). Each check arc is therefore measured
# again here with the derates, at each data pin slew below, and written
# as a table over that slew.
set check_slews {0 20 40 80 160 320}

# A view has one clock to output arc a pin, which the top uses for
# setup and hold alike. At FF and TT, where hold out of a slice is the
# tighter check, it takes the early arrival without derate, to which
# the top applies its own early derate. The SS view keeps the late
# arrival for setup, so it reads SS hold out of a slice optimistic.
set early_corners {ff tt}

# Worst check margin of each data input, with the input at the clock
# edge: setup as the period less the worst setup slack, hold as the
# negated worst hold slack, on paths to registers inside the slice
proc input_margins {} {
  set period [get_property [get_clocks clk] period]
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach check {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $check -${rf}_from $port -group_path_count 1 \
                        -endpoint_path_count 1] {
          if {[string first / [get_full_name [get_property $path endpoint]]] < 0} {
            continue
          }
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne ""} {
          dict set margins $name $check $rf [expr {$check eq "max" ? $period - $worst : -$worst}]
        }
      }
    }
  }
  return $margins
}

# Arrival at an output port of its worst path, or nothing
proc output_arrival {port check rf} {
  set path [lindex [find_timing_paths -path_delay $check -${rf}_to $port -group_path_count 1 \
                     -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  get_property [lindex [get_property $path points] end] arrival
}

# Rewrites the model's arcs by pin, timing type and table, each rule
# either a table over the check slews in place of a scalar ("table") or
# a shift of every value ("shift"). Returns the number of tables
# rewritten.
proc mend_liberty {file rules} {
  global check_slews
  set index "index_1(\"[join [lmap slew $check_slews {format %.5f $slew}] {, }]\");"
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set type ""
  set table ""
  set mended 0
  set template 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      lappend result "  lu_table_template(check_slew) \{" \
        "    variable_1 : constrained_pin_transition;" "    $index" "  \}"
      incr template
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(\w+)\(scalar\) \{} $line -> indent table] &&
              [dict exists $rules $pin $type $table]} {
      lappend result "$indent$table\(check_slew) \{"
      set line "$indent  $index"
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail] &&
              [dict exists $rules $pin $type $table]} {
      lassign [dict get $rules $pin $type $table] action amount
      if {$action eq "table"} {
        set numbers $amount
      } else {
        set numbers [lmap value [split $values ,] {expr {$value + $amount}}]
      }
      set line "$head[join [lmap value $numbers {format %.5f $value}] ,]$tail"
      incr mended
    }
    lappend result $line
  }
  if {$template != 1} {
    error "mend_liberty: $file has $template lu_table_template(template_1) groups, expected one"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $result \n]
  close $handle
  return $mended
}

# Port delays, loads and uncertainty out of the way
foreach port [all_inputs] {
  unset_input_delay $port
}
foreach port [all_outputs] {
  unset_output_delay $port
}
set_load 0 [all_outputs]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Derated check tables
set by_slew {}
foreach slew $check_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  lappend by_slew [input_margins]
}
set rules {}
set checks 0
dict for {port by_check} [lindex $by_slew 0] {
  foreach {check type} {max setup_rising min hold_rising} {
    foreach {rf table} {rise rise_constraint fall fall_constraint} {
      set values {}
      foreach margins $by_slew {
        if {[dict exists $margins $port $check $rf]} {
          lappend values [dict get $margins $port $check $rf]
        }
      }
      if {[llength $values] == [llength $check_slews]} {
        dict set rules $port $type $table [list table $values]
        incr checks
      }
    }
  }
}

# Early clock to output
set shifts 0
if {$corner in $early_corners} {
  unset_timing_derate
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {rf table} {rise cell_rise fall cell_fall} {
      set late [output_arrival $port max $rf]
      set early [output_arrival $port min $rf]
      if {$late ne "" && $early ne ""} {
        dict set rules $name rising_edge $table [list shift [expr {$early - $late}]]
        incr shifts
      }
    }
  }
}

# Every rule must find its table in the model
set mended [mend_liberty $model $rules]
puts "Boundary arcs: $checks check tables and $shifts clock to output shifts, $mended tables rewritten"
if {$mended != $checks + $shifts} {
  error "abstract: $mended tables rewritten in $model, expected [expr {$checks + $shifts}]"
}
