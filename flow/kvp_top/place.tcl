# ==================================================================
# place.tcl    Projector top placement stages
# ==================================================================

source flow/common.tcl

set stage $::env(STAGE)

# Scan enable buffers whose loads all stand in one edge band join that
# band's group, so that legalization keeps them beside the band's
# registers instead of moving them to the nearest row in the spine.
proc join_bands {} {
  set block [ord::get_db_block]
  set tree {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
          lappend tree $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }

  set joined 0
  foreach inst [lreverse $tree] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend groups [[$iterm getInst] getGroup]
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
      $groups addInst $inst
      incr joined
    }
  }
  puts "Scan enable buffers joined to the bands: $joined"
}

# ------------------------------------------------------------------
# Global placement, pins placed from a first pass of the cells
# ------------------------------------------------------------------

if {$stage eq "gplace"} {
  load_stage pdn

  # The west strip beside the slice rows is closed to global placement
  # and opened again for the clock trees' band feeds. Placement parked
  # weight lane logic there, between the north band and the spine, and
  # the 2 um strip overflowed in global route (runs/top_route.rst).
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set strip_right [$core xMax]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set spans [$box yMin] [$box yMax]
      set strip_right [expr {min($strip_right, [$box xMin])}]
    }
  }
  set strip_blockages {}
  dict for {bottom top} $spans {
    lappend strip_blockages [odb::dbBlockage_create $block [$core xMin] $bottom $strip_right $top]
  }

  global_placement -skip_io -density $place_density

  # Weight lanes k and k + 4 above column k, which holds both slices
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lanes {}
  foreach inst [lsort -command compare_names [$block getInsts]] {
    if {![regexp {^u_slice_([0-9]+)$} [$inst getName] -> slice]} {
      continue
    }
    set box [$inst getBBox]
    set bits {}
    for {set bit [expr {$slice * $lane_width}]} {$bit < ($slice + 1) * $lane_width} {incr bit} {
      lappend bits "wt_tdata\[$bit\]"
    }
    lassign $lane_pin_window from to
    set x [expr {[$box xMin] / double($dbu)}]
    set_io_pin_constraint -pin_names $bits -region top:[expr {$x + $from}]-[expr {$x + $to}]
    lappend lanes {*}$bits
  }
  set north {}
  foreach pattern $north_pins {
    foreach name [all_pin_names $pattern] {
      if {$name ni $lanes} {
        lappend north $name
      }
    }
  }
  set_io_pin_constraint -pin_names $north -region top:*

  # Clocks and resets enter at the west end of the spine, so that their
  # trees start where most of their loads are.
  set spine_bottom 0
  set spine_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set spine_top [expr {[$box yMin] / double($dbu)}]
      } else {
        set spine_bottom [expr {[$box yMax] / double($dbu)}]
      }
    }
  }
  set_io_pin_constraint -pin_names $spine_pins \
    -region left:[expr {$spine_bottom + $spine_pin_inset}]-[expr {$spine_top - $spine_pin_inset}]

  set slice_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slice_spans [list [$box xMin] [$box xMax]]
    }
  }
  set slice_spans [lsort -unique -integer -index 0 $slice_spans]
  set middle [expr {[llength $slice_spans] / 2}]
  set centre [expr {([lindex $slice_spans $middle-1 1] + [lindex $slice_spans $middle 0]) / 2.0 / $dbu}]
  set channel {}
  foreach pattern $channel_pins {
    lappend channel {*}[all_pin_names $pattern]
  }
  set channel [lsort -dictionary $channel]
  set half [expr {[llength $channel] / 2}]
  set_io_pin_constraint -pin_names [lrange $channel 0 $half-1] \
    -region bottom:[expr {$centre - $channel_pin_span}]-$centre
  set_io_pin_constraint -pin_names [lrange $channel $half end] \
    -region bottom:$centre-[expr {$centre + $channel_pin_span}]

  foreach {edge patterns} [list bottom $south_pins left $west_pins] {
    set names {}
    foreach pattern $patterns {
      foreach name [all_pin_names $pattern] {
        if {$name ni $spine_pins && $name ni $channel} {
          lappend names $name
        }
      }
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

  # Wirelength only. The slices leave just M7 above them, so the
  # congestion estimate reads them as overflowed and routability mode
  # never settles. In timing-driven mode the virtual repair buffered the
  # long nets over the slices, where no row is left, and the band regions
  # diverged (GPL-0307) at step limits of 1.03 and 1.02.
  global_placement -density $place_density -overflow $place_overflow -max_phi_coef $place_max_phi

  # The band regions hold the port registers in the bands through global
  # placement and go before legalization, which admits only a region's
  # members into it. With them, the port and hold buffers of the band
  # registers were legalized into the spine, 120 um away and back.
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
  }

  # Cells left over a slice lie far from any row, so they are moved
  # onto rows now and repair sees their real wires.
  pull_onto_rows
  detailed_placement -max_displacement $legal_displacement
  global_connect
  check_supplies 1
  check_constrained

  save_stage gplace
}

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

if {$stage eq "resize"} {
  load_stage scan
  estimate_parasitics -placement

  # The functional constraints hold scan_en constant, and the resizer
  # leaves a constant net unbuffered. It is freed for this electrical
  # repair only, since it is timed in shift mode.
  unset_case_analysis [get_ports scan_en]
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  repair_design -max_utilization $max_repair_util
  set_case_analysis 0 [get_ports scan_en]
  global_connect

  save_stage resize
}

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

if {$stage eq "repair"} {
  load_stage resize
  estimate_parasitics -placement

  repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_util
  global_connect

  save_stage repair
}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

if {$stage eq "dplace"} {
  load_stage repair

  join_bands
  pull_onto_rows
  detailed_placement -max_displacement $legal_displacement

  # Buffers that the resizer put over a slice moved far in legalization,
  # so their nets are repaired once more and legalized again.
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design -max_utilization $max_repair_util
  set_case_analysis 0 [get_ports scan_en]
  global_connect
  join_bands
  pull_onto_rows
  detailed_placement -max_displacement $legal_displacement
  optimize_mirroring
  check_placement -verbose
  check_supplies

  save_stage place
}
