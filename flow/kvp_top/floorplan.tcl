# ==================================================================
# floorplan.tcl    Projector top outline, slices and keep-out
# ==================================================================

source flow/common.tcl

read_views
read_verilog $build_dir/synth.v
link_design kvp_top
set_cell_choices
read_constraints $level_sdc

# Scan flops
insert_scan_flops

# ------------------------------------------------------------------
# Outline from the slice abstract
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

set width [expr {2 * $edge_width + $slice_columns * $slice_width + ($slice_columns - 1) * $channel_width}]
set height [expr {2 * $slice_height + $spine_height}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set core_right [expr {$core_margin + $width}]
set core_top [expr {$core_margin + $height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "Top outline: slice %.3f x %.3f um, core %.3f x %.3f um" $slice_width $slice_height $width $height]

initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Slices, two rows facing the spine
# ------------------------------------------------------------------

# The slice pins lie on its south edge, so the north row stands in R0
# and the south row is mirrored about the x axis.
set north_y [expr {$core_top - $slice_height}]
set south_y $core_margin
for {set column 0} {$column < $slice_columns} {incr column} {
  set x [expr {$core_margin + $edge_width + $column * ($slice_width + $channel_width)}]
  place_macro -macro_name u_slice_$column -location [list $x $north_y] -orientation R0
  place_macro -macro_name u_slice_[expr {$column + $slice_columns}] -location [list $x $south_y] -orientation MX
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "[$inst getName] is not one of the placed slices"
  }
}
check_macros

# ------------------------------------------------------------------
# Sensor keep-out in the spine
# ------------------------------------------------------------------

lassign $keepout_centre x_share y_share
set keepout [list \
  [expr {$x_share * $die_width - $keepout_size / 2}] [expr {$y_share * $die_height - $keepout_size / 2}] \
  [expr {$x_share * $die_width + $keepout_size / 2}] [expr {$y_share * $die_height + $keepout_size / 2}]]
remove_rows {*}$keepout
block_placement {*}$keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

# No rows in the channels and the east strip beside the slices. Logic
# placed there pulled the weight lanes and the spine's buses sideways
# over the slices, where only M7 is free (runs/top_route.rst). The west
# strip keeps its rows, since check_placement fails on a core with no
# row at some height, and placement keeps out of it by blockages.
foreach row [list $south_y $north_y] {
  for {set column 0} {$column < $slice_columns} {incr column} {
    set x [expr {$core_margin + $edge_width + $column * ($slice_width + $channel_width)}]
    if {$column > 0} {
      remove_rows $left $row $x [expr {$row + $slice_height}]
    }
    set left [expr {$x + $slice_width}]
  }
  remove_rows $left $row $core_right [expr {$row + $slice_height}]
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_row_halo -halo_width_y $slice_row_halo

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie_lo_cell/L] 0]
repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie_hi_cell/H] 0]

save_stage floorplan
