# ==================================================================
# place.tcl    Projector top placement stages
# ==================================================================

source flow/common.tcl

set stage $::env(STAGE)

# ------------------------------------------------------------------
# Global placement, pins placed from a first pass of the cells
# ------------------------------------------------------------------

if {$stage eq "gplace"} {
  load_stage pdn

  # The west strip beside the slice rows is closed to global placement.
  # Placement parked weight lane logic there, beside the slice rows, and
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

  # North and south constraints are kept, to be given again for the
  # second pass of pin placement below
  set edge_constraints {}
  proc constrain_edge_pins {names region} {
    upvar 1 edge_constraints constraints
    lappend constraints $names $region
    set_io_pin_constraint -pin_names $names -region $region
  }

  # Pin names of the patterns, in their order, less those already placed
  proc pin_names_except {patterns placed} {
    set names {}
    foreach pattern $patterns {
      foreach name [all_pin_names $pattern] {
        if {$name ni $placed} {
          lappend names $name
        }
      }
    }
    return $names
  }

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
    constrain_edge_pins $bits top:[expr {$x + $from}]-[expr {$x + $to}]
    lappend lanes {*}$bits
  }
  constrain_edge_pins [pin_names_except $north_pins $lanes] top:*

  # West pins enter at the west end of the spine, so that no net runs
  # over the slices or through the west strip, and the clock trees start
  # where their loads are.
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
  set west {}
  foreach pattern $west_pins {
    lappend west {*}[all_pin_names $pattern]
  }
  set_io_pin_constraint -pin_names $west \
    -region left:[expr {$spine_bottom + $spine_pin_inset}]-[expr {$spine_top - $spine_pin_inset}]

  # South pins over the south slices, each group in its window
  set south_row {}
  foreach inst [lsort -command compare_names [$block getInsts]] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
      lappend south_row [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
  }
  set south_row [lsort -real $south_row]
  set windowed {}
  foreach {pattern column window} $south_pin_windows {
    set names [all_pin_names $pattern]
    lassign $window from to
    set x [lindex $south_row $column]
    constrain_edge_pins $names bottom:[expr {$x + $from}]-[expr {$x + $to}]
    lappend windowed {*}$names
  }

  set south [pin_names_except $south_pins $windowed]
  if {[llength $south]} {
    constrain_edge_pins $south bottom:*
  }

  # North and south pins keep clear of the M7 straps, so that each port
  # net runs straight down a free column of M7 to the spine. Over the
  # slices no layer takes a horizontal jog, and the first trial's pins
  # above a strap overflowed their gcell column and spilled sideways.
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set excludes {}
  foreach strap [lsort -unique -integer -index 0 $straps] {
    lassign $strap low high
    set low [expr {$low / double($dbu) - $strap_pin_clearance}]
    set high [expr {$high / double($dbu) + $strap_pin_clearance}]
    foreach edge {top bottom} {
      lappend excludes -exclude $edge:[format %.3f $low]-[format %.3f $high]
    }
  }
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] {*}$excludes \
    -min_distance $pin_min_tracks -min_distance_in_tracks

  # The west pins stay where they are, and the north and south pins are
  # placed again a gcell column apart (port_column_tracks). The west
  # constraint goes, since its count of slots at that distance takes in
  # the fixed pins too.
  foreach name $west {
    foreach bpin [[$block findBTerm $name] getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  clear_io_pin_constraints
  foreach {names region} $edge_constraints {
    set_io_pin_constraint -pin_names $names -region $region
  }
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] {*}$excludes \
    -min_distance $port_column_tracks -min_distance_in_tracks
  set vertical_layer [[ord::get_db_tech] findLayer [lindex $pin_layers 1]]
  set spacing [expr {$port_column_tracks * [$vertical_layer getPitchX]}]
  set crowded 0
  foreach edge {north south} patterns [list $north_pins $south_pins] {
    set columns {}
    foreach pattern $patterns {
      foreach name [all_pin_names $pattern] {
        foreach bpin [[$block findBTerm $name] getBPins] {
          set box [$bpin getBBox]
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set columns [lsort -integer $columns]
    for {set i 1} {$i < [llength $columns]} {incr i} {
      if {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]] < $spacing} {
        incr crowded
      }
    }
    puts "$edge pins: [llength $columns], each at least $port_column_tracks tracks from the next"
  }
  if {$crowded} {
    error "$crowded north or south pins stand closer than $port_column_tracks tracks of [$vertical_layer getName]"
  }

  # Wirelength only. The slices leave just M7 above them, so the
  # congestion estimate reads them as overflowed and routability mode
  # never settles. In timing-driven mode the virtual repair buffered the
  # long nets over the slices, where no row is left.
  global_placement -density $place_density -overflow $place_overflow -max_phi_coef $place_max_phi

  # The strip's end caps fail check_placement under a blockage, so the
  # blockages go once the cells are placed.
  foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
  }

  # Each status register feeds one register of the CSR block at the west
  # end. Placed by wirelength alone, u_sched/sts_set[0] stood 435 um from
  # the scheduler logic that sets it and missed setup by 61 ps after the
  # tree (runs/top_route.rst section 7). The status registers go beside
  # the driver of their input, so that the long wire lies between two
  # registers.
  foreach inst [$block getInsts] {
    if {[string match {u_sched/sts_set*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set driver [[[$inst findITerm D] getNet] getFirstOutput]
      $inst setLocation {*}[[$driver getInst] getLocation]
    }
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

  pull_onto_rows
  detailed_placement -max_displacement $legal_displacement

  # Buffers that the resizer put over a slice moved far in legalization,
  # so their nets are repaired once more and legalized again.
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design -max_utilization $max_repair_util
  set_case_analysis 0 [get_ports scan_en]
  global_connect
  pull_onto_rows
  detailed_placement -max_displacement $legal_displacement
  optimize_mirroring
  check_placement -verbose
  check_supplies

  save_stage place
}
