# ==================================================================
# floorplan.tcl    Projection slice outline, macros, strips and scan
# ==================================================================

source flow/common.tcl

read_views
read_verilog $build_dir/synth.v
link_design kvp_slice
set_cell_choices
read_constraints $level_sdc

# Scan flops first, so that the outline counts their area
insert_scan_flops

# ------------------------------------------------------------------
# Outline from the synthesized area
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set placed_area [expr {$cell_area * (1 + $cell_growth) * (1 + $tap_share) + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect_ratio / $row_height) * $row_height}]
puts [format "Slice outline: cells %.0f um2 (after scan), macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $width $height]

set core_right [expr {$core_margin + $width}]
set core_top [expr {$core_margin + $height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------

# Instances are taken by master in name order, so bank 0 comes first.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $macros {
  dict set macros $master [lsort -command compare_names $insts]
}

set columns {}
foreach {masters orient} $macro_columns {
  set insts {}
  set column_width 0.0
  foreach master $masters {
    set inst [lindex [dict get $macros $master] 0]
    if {$inst eq ""} {
      error "no $master left for the macro columns"
    }
    dict set macros $master [lrange [dict get $macros $master] 1 end]
    lappend insts $inst
    set column_width [expr {max($column_width, [[$inst getMaster] getWidth] / double($dbu))}]
  }
  lappend columns [list $insts $orient $column_width]
}
dict for {master left} $macros {
  if {[llength $left]} {
    error "macro columns leave [llength $left] $master unplaced"
  }
}

# Logic regions sized by the area of their modules. Yosys names each
# kept module after its instance path, which gives the cells' prefixes.
set handle [open $build_dir/synth.v]
set netlist [read $handle]
close $handle
set quant_prefixes {}
foreach module $quant_region_modules {
  foreach {line path} [regexp -all -inline -line "^module \\\\$module\\\$kvp_slice\\.(\\S+) " $netlist] {
    lappend quant_prefixes [string map {. /} $path]/
  }
}
if {![llength $quant_prefixes]} {
  error "none of $quant_region_modules is kept as a module in the netlist"
}
set quant_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach prefix $quant_prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      set quant_area [expr {$quant_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      break
    }
  }
}
set quant_share [expr {max($quant_region_min_share, $quant_area / $cell_area)}]
set logic_width $width
foreach column $columns {
  set logic_width [expr {$logic_width - [lindex $column 2]}]
}
set quant_width [expr {$logic_width * $quant_share}]
set tile_width [expr {$logic_width - $quant_width}]
puts [format "Tile region %.2f um, quantizer region %.2f um wide" $tile_width $quant_width]

# Column origins on the site grid, rounded away from their west
# neighbours
proc site_ceil {value} {
  global site_width
  expr {ceil($value / $site_width - 1e-6) * $site_width}
}
lassign $columns column_1 column_2 column_3 column_4
set x_1 $core_margin
set x_2 [site_ceil [expr {$x_1 + [lindex $column_1 2] + $tile_width}]]
set x_3 [site_ceil [expr {$x_2 + [lindex $column_2 2]}]]
set x_4 [expr {floor(($core_right - [lindex $column_4 2]) / $site_width) * $site_width}]
set column_x [list $x_1 $x_2 $x_3 $x_4]

# Stacked from the north edge, pin edges aligned, origins on the M4
# track pitch so that the pins land on tracks. Abutted macros left the
# router a pin at the corner within M4 spacing of the next macro's
# obstruction, so each stands a gap below the one above.
set track_pitch 0.048
set pockets {}
foreach column $columns x $column_x {
  lassign $column insts orient column_width
  set top $core_top
  foreach inst $insts {
    set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {floor(($top - $macro_height) / $track_pitch) * $track_pitch}]
    set left [expr {$orient eq "MY" ? [site_ceil [expr {$x + $column_width - $macro_width}]] : $x}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient -exact
    set top [expr {$y - $macro_stack_gap}]

    # A narrow macro leaves a pocket behind it that no net reaches
    if {$macro_width < $column_width} {
      if {$orient eq "MY"} {
        lappend pockets [list $x $y $left [expr {$y + $macro_height}]]
      } else {
        lappend pockets [list [expr {$left + $macro_width}] $y [expr {$x + $column_width}] [expr {$y + $macro_height}]]
      }
    }
  }
}
check_macros

# ------------------------------------------------------------------
# Rows, taps and free strips
# ------------------------------------------------------------------

foreach pocket $pockets {
  remove_rows {*}$pocket
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Soft blockages keep global placement out of the strips.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  block_placement {*}[pin_edge_strip $inst $hold_strip_width $macro_row_halo] 1
  if {[[$inst getMaster] getName] in $eco_strip_masters} {
    block_placement {*}[pin_edge_strip $inst $eco_strip_width [expr {$macro_row_halo + $hold_strip_width}]] 1
  }
}

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie_lo_cell/L] 0]
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie_hi_cell/H] 0]

save_stage floorplan
