# ==================================================================
# postroute.tcl    Repair of a routed level on extracted RC
# ==================================================================

source flow/common.tcl
source flow/layers.tcl
source flow/repair.tcl
if {[file exists flow/$level/routed_repair.tcl]} {
  source flow/$level/routed_repair.tcl
}

# The routed repair works on the detailed route. The top's ECO after
# it is flow/posthold.tcl.
set stage $::env(STAGE)
set repair postroute
set routed droute
set ::clock_tree_built 1
load_stage $routed

# Master and location of each instance
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Pins of each signal net
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {$iterm getName}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The routed database is extracted in a session of its own that saves
# nothing, because extraction drops the detailed router's patches.
if {$stage eq "${repair}_extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${repair}_$routed.spef
}

# ------------------------------------------------------------------
# Repair on the extracted parasitics
# ------------------------------------------------------------------

if {$stage eq $repair} {
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/${repair}_$routed.spef
  }
  report_timing_figures ${repair}_before
  set violations_before [electrical_violations]
  puts "Slew and capacitance violations before repair: $violations_before"

  if {[info exists postroute_repair_util]} {
    set max_repair_util $postroute_repair_util
  }

  set block [ord::get_db_block]
  set cells_before [cell_snapshot]
  set nets_before [net_snapshot]

  set_route_layers
  global_route -start_incremental

  set setup_before [sta::worst_slack -max -corner ss]
  set hold_before [sta::worst_slack -min -corner ff]

  # Slew and load first. The resizer warns that it has no estimated parasitics (EST-0027)
  # but judges the existing nets on the extracted RC. The nets that it
  # creates are seen without wire, so the result is confirmed on the
  # extraction of the finished database.
  set design_margins {}
  if {[info exists postroute_slew_margin]} {
    lappend design_margins -slew_margin $postroute_slew_margin -cap_margin $postroute_slew_margin
  }
  repair_design -max_utilization $max_repair_util {*}$design_margins

  # What the repair leaves is reported and judged on the extraction of
  # the finished layout, since a net that it has split still carries
  # its old extracted wire here.
  set violations_after [electrical_violations]
  puts "Slew and capacitance violations after repair: $violations_after"
  if {$violations_after > 0} {
    report_check_types -max_slew -max_capacitance -violators > $build_dir/${repair}_drv.rpt
  }

  # Setup at SS, then hold at FF with the margin that flat timing
  # reads worse inside the top than in the block alone
  repair_timing -setup -setup_margin $postroute_setup_margin_ps -max_utilization $max_repair_util \
    -max_passes $postroute_max_passes
  if {![info exists postroute_repair_hold] || $postroute_repair_hold} {
    repair_hold $postroute_hold_margin_ps
  }
  report_timing_figures ${repair}_after

  # A level whose routed repair leaves hold to its ECO (the top's
  # posthold stage) may lose a little hold here to its setup repair.
  set setup_after [sta::worst_slack -max -corner ss]
  set hold_after [sta::worst_slack -min -corner ff]
  set hold_repaired [expr {![info exists postroute_repair_hold] || $postroute_repair_hold}]
  set worse [expr {($setup_after < 0 && $setup_after < $setup_before) ||
                   ($hold_repaired && $hold_after < 0 && $hold_after < $hold_before)}]
  if {$worse} {
    error "the repair leaves setup at $setup_after ps and hold at $hold_after ps"
  }

  # ----------------------------------------------------------------
  # Placement of new and resized cells
  # ----------------------------------------------------------------

  # Only cells that the repair added or resized may move, so every
  # other placed cell is locked while the placement is legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # ----------------------------------------------------------------
  # Changed cells and nets
  # ----------------------------------------------------------------

  set changed_cells {}
  dict for {name placement} [cell_snapshot] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $placement} {
      lappend changed_cells $name
    }
  }
  set removed_cells [llength [lmap name [dict keys $cells_before] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
  }]]

  set changed_nets {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend changed_nets $name
    }
  }
  foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed_nets [$net getName]
      }
    }
  }
  set changed_nets [lsort -unique $changed_nets]

  # ----------------------------------------------------------------
  # Detailed routing
  # ----------------------------------------------------------------

  # A repair that changes nothing leaves the routing as it is.
  #
  # A level whose settings name postroute_whole_route routes every
  # signal net again on its guides in one detailed route, as the top's
  # posthold stage does. On the top's nineteenth run, a route of the
  # changed nets alone stopped on a scan-enable pin of an unchanged flop
  # without an access point (DRT-1231) with 57 markers left, and every
  # later route in that session, of the changed nets or of the whole
  # level, ended on the same 57. Two earlier top runs stalled the same
  # way after that error, at 538 and 685 markers. The cause of the stall
  # was not traced, so at the top no route follows a failed one in the
  # same session.
  set whole_route [expr {[info exists postroute_whole_route] && $postroute_whole_route}]
  set drc_count 0
  if {![llength $changed_nets]} {
    global_route -end_incremental
  } else {
    # The changed nets lose their wires, so that the detailed router
    # routes them again on the new guides and keeps every other wire.
    foreach name $changed_nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/${repair}_congestion.rpt
    if {$whole_route} {
      foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }

    set_detail_layers
    set droute_end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]

    # The router's first pass in a session can stop on a pin of an
    # unchanged net without an access point (DRT-1231). Where only the
    # changed nets are routed, that net loses its wires too, and the
    # route is run again; the slice's routed repairs ended clean that way.
    set route_log $build_dir/${repair}_droute.log
    for {set attempt 1} {1} {incr attempt} {
      utl::teeFileBegin $route_log
      set failed [catch {
        detailed_route -output_drc $build_dir/${repair}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
      } message]
      utl::teeFileEnd
      if {!$failed} {
        break
      }
      set handle [open $route_log]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
      close $handle
      if {$whole_route || $message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
        error "detailed route failed: $message"
      }
      foreach {line pin} $pins {
        set net [[$block findITerm $pin] getNet]
        puts "Rerouting [$net getName] for $pin"
        lappend changed_nets [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }

    set handle [open $build_dir/${repair}_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }

  # ----------------------------------------------------------------
  # Record of the changes
  # ----------------------------------------------------------------

  set lines {}
  lappend lines [format "%-40s %10d" "slew and capacitance violations before" $violations_before]
  lappend lines [format "%-40s %10d" "slew and capacitance violations after" $violations_after]
  lappend lines [format "%-40s %10d" "cells added, resized or moved" [llength $changed_cells]]
  lappend lines [format "%-40s %10d" "cells removed" $removed_cells]
  set changed_nets [lsort -unique $changed_nets]
  if {$whole_route} {
    lappend lines [format "%-40s %10s" "nets rerouted" all]
  } else {
    lappend lines [format "%-40s %10d" "nets rerouted" [llength $changed_nets]]
  }
  lappend lines [format "%-40s %10d" "routing violations" $drc_count]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $changed_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend lines [format "  %-38s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach name $changed_nets {
    lappend lines "  $name"
  }
  set handle [open $build_dir/${repair}_changes.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  # A routed database with markers is kept for reading them, under a
  # name that no stage reads.
  if {$drc_count > 0} {
    write_db $build_dir/${repair}_failed.odb
    error "$drc_count routing violations, see $build_dir/${repair}_drc.rpt and $build_dir/${repair}_failed.odb"
  }

  save_stage $repair
}
