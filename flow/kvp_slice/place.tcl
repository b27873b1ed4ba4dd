# ==================================================================
# place.tcl    Projection slice placement stages
# ==================================================================

source flow/common.tcl

set stage $::env(STAGE)

# ------------------------------------------------------------------
# Global placement, pins placed from a first pass of the cells
# ------------------------------------------------------------------

if {$stage eq "gplace"} {
  load_stage pdn

  global_placement -skip_io -density $place_density
  set_io_pin_constraint -pin_names [all_pin_names] -region $pin_side:*
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

  global_placement -timing_driven -routability_driven -density $place_density

  # Spare gates in a square around the rounding stage's centre. They
  # stay out of repair and are legalized with the other cells.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $spare_module/ [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "no cell of $spare_module to place the spare cells beside"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  set spares {}
  foreach {name number} $spare_cells {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$primary_vt]
    for {set index 0} {$index < $number} {incr index} {
      lappend spares [odb::dbInst_create $block $master spare_${name}_$index]
    }
  }
  set side [expr {int(ceil(sqrt([llength $spares])))}]
  set step [expr {round($spare_pitch * $dbu)}]
  set tie_master [[ord::get_db] findMaster $tie_lo_cell]
  set position -1
  foreach spare $spares {
    incr position
    set x [expr {round($centre_x + ($position % $side - $side / 2) * $step * 2)}]
    set y [expr {round($centre_y + ($position / $side - $side / 2) * $step)}]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    if {$position % $spare_tie_group == 0} {
      set group [expr {$position / $spare_tie_group}]
      set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      # The net must not share the tie cell's name, or Yosys cannot read
      # the written netlist.
      set tie_net [odb::dbNet_create $block spare_low_$group]
      [$tie findITerm L] connect $tie_net
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  puts "Spare cells: [llength $spares] beside $spare_module at ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}])"

  # Supplies first: global_connect skips cells that are dont_touch.
  global_connect
  set_dont_touch [get_cells {spare_*}]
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

  detailed_placement
  optimize_mirroring
  check_placement -verbose
  check_supplies

  save_stage place
}
