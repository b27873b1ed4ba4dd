# ==================================================================
# common.tcl    OpenROAD session setup for both levels
# ==================================================================

set level     $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/platform.tcl
source flow/$level/setup.tcl

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The first Liberty read sets the session units, so ps and fF come first.
proc read_views {{corners {ss ff}}} {
  global tech_lef cell_lefs macro_lefs macro_libs vt_tags level_lefs level_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # The kit's FF and SS views of some XOR cells list different arcs
  suppress_message STA 1111
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set libs [corner_libs [string toupper $corner] $vt_tags]
    if {$corner eq [lindex $corners 0]} {
      lappend libs {*}$macro_libs
    } else {
      lappend libs {*}[lmap lib $macro_libs {renamed_view $lib $corner}]
    }
    foreach lib [concat $libs [dict get $level_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# OpenSTA keeps the first library of a name, so the second corner gets
# a run-time copy of each typical-only view under a name of its own.
proc renamed_view {lib corner} {
  global build_dir
  set name [file rootname [file tail $lib]]
  file mkdir $build_dir/views
  set copy $build_dir/views/${name}_$corner.lib
  set handle [open $lib]
  set text [read $handle]
  close $handle
  regsub {library\s*\(\s*[^)]+\)} $text "library (${name}_$corner)" text
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock wires are estimated on one routing layer of the level's own
  # choice rather than at the kit's 51 ohm/um
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

proc set_cell_choices {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every SDC message fails the stage, so a name that matches nothing
# or a delay on a missing port stops the flow here.
proc read_constraints {files} {
  foreach file $files {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set captured [sta::redirect_string_end]
    puts -nonewline $captured
    if {$failed} {
      error "$file: $message"
    }
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $captured found]} {
      error "$file: $found"
    }
  }
}

proc check_constrained {} {
  global build_dir
  set report $build_dir/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "check_setup is not clean, see $report"
  }
}

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

proc load_stage {stage} {
  global build_dir level_sdc
  read_views
  read_db $build_dir/$stage.odb
  set_layer_parasitics
  set_cell_choices
  read_constraints $level_sdc
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# ------------------------------------------------------------------
# Physical checks
# ------------------------------------------------------------------

# Macros must be placed and fixed, inside the core, on the grid and
# apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin of every instance must sit on its net, and each
# net must pass the grid check. Until the cells are legal only the
# fixed instances can be judged against the rails.
proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Each DFFHQN flop is replaced by the SDFH of the same drive and
# flavour under its own name. SE goes to scan_en and SI to a tie-low
# net until the chains are stitched.
proc insert_scan_flops {} {
  global tie_lo_cell
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
  }

  set tie [odb::dbInst_create $block [$db findMaster $tie_lo_cell] scan_tie_lo]
  set tied [odb::dbNet_create $block scan_tie_lo]
  [$tie findITerm L] connect $tied

  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $tied
    incr count
  }
  puts "Scan flops inserted: $count"
}

# ------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------

proc block_placement {x0 y0 x1 y1 {soft 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

# Rows are split around a box, in microns, so that no cell, tap or
# endcap can stand inside it.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($x0 * $dbu)}]
  set bottom [expr {round($y0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set top [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set before [expr {max(0, ($left - $origin_x) / $pitch)}]
    set after_x [expr {$origin_x + (($right - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set after [expr {max(0, ([$box xMax] - $after_x) / $pitch)}]
    odb::dbRow_destroy $row
    if {$before > 0} {
      odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $before $pitch
    }
    if {$after > 0} {
      odb::dbRow_create $block ${name}_b $site $after_x $origin_y $orient HORIZONTAL $after $pitch
    }
  }
}

# Strip beside the pin edge of a macro, in microns
proc pin_edge_strip {inst width {offset 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu) + $offset}]
    return [list $x0 $y0 [expr {$x0 + $width}] $y1]
  }
  set x1 [expr {[$box xMin] / double($dbu) - $offset}]
  return [list [expr {$x1 - $width}] $y0 $x1 $y1]
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

proc all_pin_names {{pattern *}} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getSigType] ni {POWER GROUND}} {
      lappend names [$port getName]
    }
  }
  return $names
}

# Registers that capture an input port or drive an output port, seen
# through at most two buffers or inverters
proc port_registers {port} {
  set found {}
  set nets [list [$port getNet]]
  set input [expr {[$port getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $input} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} {
          if {[[$iterm getMTerm] getName] in {D QN}} {
            lappend found $inst
          }
        } elseif {[regexp {^(BUF|INV)x} $name]} {
          set pin [expr {$input ? "Y" : "A"}]
          lappend next [[$inst findITerm $pin] getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# ------------------------------------------------------------------
# Clock and timing figures after the tree
# ------------------------------------------------------------------

# Skew, latency and the worst slew at a clock-tree input pin, with
# the spread of the port registers' latency around the register mean.
# Slews are the worst of the loaded corners, and the tree is built to
# meet the typical-corner limit at SS. Figures go to
# <stage>_clock.txt beside the tool's own reports.
proc report_clock_figures {stage} {
  global build_dir clock_slew_limit_ps
  set slew_limit $clock_slew_limit_ps
  set over_limit 0
  report_clock_skew -setup -digits 1 > $build_dir/${stage}_skew.rpt
  report_clock_skew -hold -digits 1 >> $build_dir/${stage}_skew.rpt
  report_clock_latency -digits 1 > $build_dir/${stage}_latency.rpt

  set worst_slew 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      sta::find_pin [$iterm getName]
    }]
    if {![llength $loads] || ![sta::is_clock [lindex $loads 0]]} {
      continue
    }
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew > $slew_limit} {
        incr over_limit
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }

  set late {}
  set early {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]

  set port_late 0.0
  set port_early 0.0
  foreach port [[ord::get_db_block] getBTerms] {
    foreach inst [port_registers $port] {
      set pin [sta::find_pin [[$inst findITerm CLK] getName]]
      set port_late [expr {max($port_late, abs([get_property $pin arrival_max_rise] - $late_mean))}]
      set port_early [expr {max($port_early, abs([get_property $pin arrival_min_rise] - $early_mean))}]
    }
  }

  set macro_leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin [$iterm getName]]
      if {[$iterm getIoType] eq "INPUT" && [sta::is_clock $pin]} {
        lappend macro_leads [expr {$late_mean - [get_property $pin arrival_max_rise]}]
      }
    }
  }

  set lines {}
  lappend lines [format "%-40s %10.1f ps" "register latency mean (late)" $late_mean]
  lappend lines [format "%-40s %10.1f ps" "register latency spread (late)" \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  lappend lines [format "%-40s %10.1f ps" "register latency mean (early)" $early_mean]
  lappend lines [format "%-40s %10.1f ps" "register latency spread (early)" \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  lappend lines [format "%-40s %10.1f ps" "port registers off the mean (late)" $port_late]
  lappend lines [format "%-40s %10.1f ps" "port registers off the mean (early)" $port_early]
  if {[llength $macro_leads]} {
    lappend lines [format "%-40s %10.1f to %.1f ps" "macro clocks ahead of the mean (late)" \
      [tcl::mathfunc::min {*}$macro_leads] [tcl::mathfunc::max {*}$macro_leads]]
  }
  lappend lines [format "%-40s %10.1f ps  %s" "worst clock pin slew" $worst_slew $worst_pin]
  lappend lines [format "%-40s %10d" "clock pins over $slew_limit ps" $over_limit]
  set handle [open $build_dir/${stage}_clock.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Setup at SS and hold at FF, with the worst paths of each
proc report_timing_figures {stage} {
  global build_dir
  set lines {}
  lappend lines [format "%-40s %10.1f ps" "setup WNS (ss)" [sta::worst_slack -max -corner ss]]
  lappend lines [format "%-40s %10.1f ps" "setup TNS (ss)" [sta::total_negative_slack -max -corner ss]]
  lappend lines [format "%-40s %10.1f ps" "hold WNS (ff)" [sta::worst_slack -min -corner ff]]
  lappend lines [format "%-40s %10.1f ps" "hold TNS (ff)" [sta::total_negative_slack -min -corner ff]]
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $build_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_drv.rpt
  set handle [open $build_dir/${stage}_timing.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
