# ==================================================================
# layers.tcl    Routing layers of a level for both routers
# ==================================================================

# The global router closes its top layer over any block whose
# obstructions reach the layer below it (all of M1 to M6 for a slice),
# so at the top it would lose M7 over the slices. A level that routes
# over its blocks therefore names a spare layer above its own. Global
# routing gets the spare with no tracks on it, and the detailed router,
# which takes its layers from the same setting, gets the level's own.
proc set_route_layers {} {
  global signal_layers clock_layers
  if {![info exists ::spare_layer]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    return
  }
  lassign [split $signal_layers -] bottom_layer
  set_routing_layers -signal $bottom_layer-$::spare_layer -clock $clock_layers
  set_global_routing_layer_adjustment $::spare_layer 1.0
}

proc set_detail_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
