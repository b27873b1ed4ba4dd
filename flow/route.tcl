# ==================================================================
# route.tcl    Global and detailed routing of a level
# ==================================================================

source flow/common.tcl
source flow/repair.tcl
source flow/layers.tcl

set stage $::env(STAGE)

# Router bounds and the repair can be set from the environment for a
# trial pass through a new floorplan.
proc route_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set congestion_iterations [route_setting CONGESTION_ITERATIONS 50]
set repair_after_route    [route_setting ROUTE_REPAIR 1]
set droute_end_iteration  [route_setting DROUTE_END_ITER 64]

# Port delays count from the built tree from here on.
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Global route and repair on its estimate
# ------------------------------------------------------------------

if {$stage eq "groute"} {
  load_stage cts

  set_route_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  pin_access
  global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build_dir/groute_congestion.rpt

  estimate_parasitics -global_routing
  report_timing_figures groute_first

  # The repaired cells are routed incrementally, so that the guides of
  # untouched nets stay as they are.
  if {$repair_after_route} {
    global_route -start_incremental
    # Slew is repaired to 30% below the limit here, because a 62-load
    # net of the slice read 240 ps on its global route and 326 ps once
    # extracted after detailed routing.
    repair_design -slew_margin 30 -max_utilization $max_repair_util
    repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_repair_util
    repair_hold $hold_margin_ps
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt
  }

  check_placement -verbose
  global_connect
  check_supplies

  # The congestion picture is drawn off screen, since the flow runs
  # without a display.
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution 0.1 -display_option [list "Heat Maps/Routing Congestion" true] \
    $build_dir/groute_congestion.png

  estimate_parasitics -global_routing
  report_clock_figures groute
  report_timing_figures groute

  save_stage groute
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

if {$stage eq "droute"} {
  load_stage groute

  set_detail_layers
  detailed_route -output_drc $build_dir/droute_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1

  save_stage droute
}
