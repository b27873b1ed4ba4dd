# ==================================================================
# postswap.tcl    Flavour swaps for the last misses of the routed top
# ==================================================================
#
# The whole detailed routes of the posthold and postlayer stages lay
# some long input nets again within their guides, and a few inputs lose
# setup to them; a few register paths end just under zero hold. A cell
# of the kit swapped for another threshold flavour of the same function
# keeps its footprint and pins, so these swaps leave every wire as it
# is. One corner a session, as in flow/posthold.tcl:
#
#   postswap_extract  extracts the postlayer database
#   postswap_hold     FF alone: slower flavours on the paths under the
#                     hold margin, the slower cells first; FF hold of
#                     every endpoint under the spare bound is written
#   postswap          SS alone: faster flavours on the paths under the
#                     setup margin, the slower cells first, each swap
#                     kept only where its endpoint's FF hold can spare
#                     it, and the setup of every hold swap read again

source flow/common.tcl
source flow/routed_eco.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1
set spef $build_dir/postswap_postlayer.spef
set hold_table $build_dir/postswap_hold.tsv
set swap_table $build_dir/postswap_swaps.tsv

# The kit's flavours from the slowest to the fastest, by name suffix
set flavours {R L SL}
# A swap to the next faster flavour takes about a quarter of a cell's
# FF delay off its hold (SLVT against LVT, LVT against RVT, kit tables)
set swap_hold_share 0.3
# FF hold kept on a path whose cells are made faster for setup
set spare_bound 40.0
# Margins on the flow's extraction, which the sign-off reads alike at
# every endpoint, inputs too, now that the SDC is read after it (flow/routed_eco.tcl)
set postswap_hold_margin_ps  3.0
set postswap_setup_margin_ps 5.0
# Margins at the slice boundary (flow/kvp_top/boundary.tcl)
source flow/$level/boundary.tcl
set postswap_slice_setup_margin_ps $slice_setup_margin_ps
set postswap_slice_hold_margin_ps  $slice_hold_margin_ps

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# The same cell in the next flavour, slower (-1) or faster (+1); empty
# at the end of the list or where the kit has no such cell
proc next_flavour {master step} {
  global flavours
  set flavour [flavour_of $master]
  if {$flavour eq ""} {
    return ""
  }
  set index [expr {[lsearch -exact $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  regsub {_(R|L|SL)$} $master _[lindex $flavours $index] other
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

# Data-path cells of the worst path to a pin, each with its arc delay;
# registers, which launch other paths too, and blocks are left out
proc path_cells {pin side} {
  set cells {}
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set p [get_property $point pin]
      if {![$p is_top_level_port] && [$p is_driver] && $previous ne "" &&
          ![regexp {^(SDF|DFF|ICG|DHL|DLL|fake|kvp_)} [get_property [$p instance] ref_name]]} {
        lappend cells [list [get_full_name [$p instance]] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
  }
  return $cells
}

# Margin of an endpoint: slice inputs for setup; for hold, paths
# launched or captured inside a slice
proc endpoint_margin {pin side} {
  global postswap_setup_margin_ps postswap_hold_margin_ps
  global postswap_slice_setup_margin_ps postswap_slice_hold_margin_ps
  set slice [at_slice $pin]
  if {$side eq "max"} {
    return [expr {$slice ? $postswap_slice_setup_margin_ps : $postswap_setup_margin_ps}]
  }
  if {$slice} {
    return $postswap_slice_hold_margin_ps
  }
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1] {
    if {[at_slice [get_full_name [get_property $path startpoint]]]} {
      return $postswap_slice_hold_margin_ps
    }
  }
  return $postswap_hold_margin_ps
}

# Pins over their slew limit, from the report of the loaded corner
proc slew_violators {report} {
  report_check_types -max_slew -violators -no_line_splits > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[string match {*(VIOLATED)} $line]} {
      # Brackets in a name would read as a pattern
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      if {$pin ne "" && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

proc endpoints {side bound} {
  lmap path [find_timing_paths -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max $bound] {
    get_full_name [get_property $path endpoint]
  }
}

proc swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set from [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $from
}

# ------------------------------------------------------------------
# Extraction, in a session that saves nothing
# ------------------------------------------------------------------

if {$stage eq "postswap_extract"} {
  extract_routed postlayer
}

# ------------------------------------------------------------------
# Hold at FF
# ------------------------------------------------------------------

if {$stage eq "postswap_hold"} {
  load_corner ff postlayer
  set swaps {}
  set misses {}
  # Path objects do not outlive a change of the netlist, so the
  # endpoints are listed first
  foreach endpoint [endpoints min $postswap_slice_hold_margin_ps] {
    set slack [endpoint_slack $endpoint min]
    set margin [endpoint_margin $endpoint min]
    # The slowest cells first, which gain the most from a slower flavour
    foreach cell [lsort -real -decreasing -index 1 [path_cells $endpoint min]] {
      if {$slack >= $margin} break
      set name [lindex $cell 0]
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set slower [next_flavour $master -1]
      if {$slower eq ""} continue
      swap $name $slower
      lappend swaps [list $name $master $slower $endpoint]
      set slack [endpoint_slack $endpoint min]
    }
    if {$slack < $margin} {
      lappend misses [format "%s %.1f ps" $endpoint $slack]
    }
  }
  # Slew at FF. Every load of a net with a pin over the limit takes the
  # slower flavour, whose input capacitance is the least (SDFHx1 SE:
  # 1.15 fF at RVT, 1.20 fF at LVT). The fourteenth run's scan enable net
  # of 60 page map registers read 324.0 ps at FF on its far pins with
  # 20.9 ps at its driver, so a faster driver would not serve.
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 2} {incr pass} {
    set nets {}
    foreach pin [slew_violators $build_dir/postswap_hold_slew.rpt] {
      set net [get_nets -of_objects $pin]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    set swapped 0
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set slower [next_flavour $master -1]
        if {$slower eq ""} continue
        swap $name $slower
        lappend swaps [list $name $master $slower [get_full_name $load]]
        incr swapped
      }
    }
    if {!$swapped} break
  }
  set slew_left [llength [slew_violators $build_dir/postswap_hold_slew.rpt]]
  puts "postswap_hold: $slew_left pins left over the slew limit at FF"

  set handle [open $hold_table w]
  puts $handle "# FF hold after the hold swaps (flow/postswap.tcl)"
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max $spare_bound] {
    puts $handle [format "%s\t%.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle
  set handle [open $swap_table w]
  foreach row $swaps {
    puts $handle [join $row \t]
  }
  close $handle
  puts [format "postswap_hold: %d cells swapped to a slower flavour, %d endpoints left under their margin, worst FF hold %.1f ps" \
    [llength $swaps] [llength $misses] [sta::worst_slack -min]]
  foreach miss $misses {
    puts "postswap_hold: short $miss"
  }
}

# ------------------------------------------------------------------
# Setup at SS
# ------------------------------------------------------------------

if {$stage eq "postswap"} {
  load_corner ss postlayer
  set block [ord::get_db_block]
  set before [sta::worst_slack -max]

  # The hold swaps, and the setup that they leave
  set handle [open $swap_table]
  set hold_swaps [split [string trim [read $handle]] \n]
  close $handle
  foreach row $hold_swaps {
    if {$row eq ""} continue
    lassign [split $row \t] name master slower endpoint
    swap $name $slower
  }
  set handle [open $hold_table]
  set hold {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match #* $line]} continue
    lassign [split $line \t] endpoint slack
    dict set hold $endpoint $slack
  }
  close $handle

  # Faster flavours on the setup misses, the slowest cells first, as long
  # as the endpoint's FF hold keeps its margin
  set swaps {}
  set misses {}
  foreach endpoint [endpoints max $postswap_slice_setup_margin_ps] {
    set slack [endpoint_slack $endpoint max]
    set margin [endpoint_margin $endpoint max]
    if {$slack >= $margin} continue
    # A slice input keeps the slice margin of FF hold, which flat timing
    # reads worse than the view by the derate of the slice's own tree
    set hold_margin [expr {$margin == $postswap_slice_setup_margin_ps ?
                           $postswap_slice_hold_margin_ps : $postswap_hold_margin_ps}]
    set spare [expr {([dict exists $hold $endpoint] ? [dict get $hold $endpoint] : $spare_bound) - $hold_margin}]
    foreach cell [lsort -real -decreasing -index 1 [path_cells $endpoint max]] {
      if {$slack >= $margin} break
      lassign $cell name delay
      set master [[[$block findInst $name] getMaster] getName]
      set faster [next_flavour $master 1]
      if {$faster eq ""} continue
      # The FF delay of a cell is about half its SS delay
      set cost [expr {$delay * 0.5 * $swap_hold_share}]
      if {$spare - $cost < 0} continue
      swap $name $faster
      set spare [expr {$spare - $cost}]
      lappend swaps [list $name $master $faster $endpoint]
      set slack [endpoint_slack $endpoint max]
    }
    if {$slack < $margin} {
      lappend misses [format "%s %.1f ps" $endpoint $slack]
    }
  }

  # Slew at SS. The driver of each pin over its limit gets faster
  # flavours while the FF hold of every endpoint that it reaches can
  # spare them. The fourteenth run's final layout read 324.8 ps on the
  # two loads of an AND3x1 at the end of a 72 um net (limit 320 ps).
  set slew_report $build_dir/postswap_slew.rpt
  set slew_swaps {}
  for {set pass 0} {$pass < [llength $flavours]} {incr pass} {
    set drivers {}
    foreach pin [slew_violators $slew_report] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] == 1 && $driver ni $drivers} {
        lappend drivers $driver
      }
    }
    set swapped 0
    foreach driver $drivers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set faster [next_flavour $master 1]
      if {$faster eq "" || [regexp {^(SDF|DFF|ICG|DHL|DLL|fake|kvp_)} $master]} continue
      set delay 0.0
      foreach path [find_timing_paths -through $driver -path_delay max -group_path_count 1] {
        set previous ""
        foreach point [get_property $path points] {
          set arrival [get_property $point arrival]
          if {[get_full_name [get_property $point pin]] eq [get_full_name $driver] && $previous ne ""} {
            set delay [expr {$arrival - $previous}]
          }
          set previous $arrival
        }
      }
      set cost [expr {$delay * 0.5 * $swap_hold_share}]
      set spare $spare_bound
      foreach path [find_timing_paths -through $driver -path_delay min -group_path_count 10000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set key [get_full_name [get_property $path endpoint]]
        if {[dict exists $hold $key]} {
          set spare [expr {min($spare, [dict get $hold $key])}]
        }
      }
      if {$spare - $postswap_slice_hold_margin_ps - $cost < 0} continue
      swap $name $faster
      lappend slew_swaps [list $name $master $faster [get_full_name $driver]]
      incr swapped
    }
    if {!$swapped} break
  }
  set slew_misses [llength [slew_violators $slew_report]]
  set after [sta::worst_slack -max]

  set lines {}
  lappend lines [format "%-44s %12.1f" "setup at SS before (ps)" $before]
  lappend lines [format "%-44s %12.1f" "setup at SS after (ps)" $after]
  lappend lines [format "%-44s %12d" "cells swapped slower for hold" [llength $hold_swaps]]
  lappend lines [format "%-44s %12d" "cells swapped faster for setup" [llength $swaps]]
  lappend lines [format "%-44s %12d" "endpoints left under the setup margin" [llength $misses]]
  lappend lines [format "%-44s %12d" "cells swapped faster for slew" [llength $slew_swaps]]
  lappend lines [format "%-44s %12d" "pins left over the slew limit at SS" $slew_misses]
  foreach miss $misses {
    lappend lines "  short $miss"
  }
  foreach row [concat $hold_swaps $swaps $slew_swaps] {
    if {$row eq ""} continue
    lassign [split [join $row \t] \t] name master other endpoint
    lappend lines [format "  %-40s %-24s %-24s %s" $name $master $other $endpoint]
  }
  set handle [open $build_dir/postswap_changes.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join [lrange $lines 0 6] \n]
  # The last routed stage of the top: the routing obstructions over its
  # edge strips go, so that the final layout carries none
  if {[file exists flow/$level/strips.tcl]} {
    source flow/$level/strips.tcl
    open_edge_strips
  }
  save_stage postswap
}
