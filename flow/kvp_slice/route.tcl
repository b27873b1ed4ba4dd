# ==================================================================
# route.tcl    Projection slice global route
# ==================================================================

source flow/common.tcl

# Port delays count from the built tree, as in the clock tree stage.
set ::clock_tree_built 1
load_stage cts

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build_dir/groute_congestion.rpt

# The congestion picture is drawn off screen, since the flow runs
# without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 -display_option [list "Heat Maps/Routing Congestion" true] \
  $build_dir/groute_congestion.png

# ------------------------------------------------------------------
# Timing on the routed estimate
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_figures groute
report_timing_figures groute

save_stage groute
