# ==================================================================
# strips.tcl    Routing obstructions over the top's edge strips
# ==================================================================
#
# The strips between the core's north and south edges and the die's
# edges hold the port pins on M7 and nothing else. The global router
# took the gcell row along each strip, the only one over a slice row
# with capacity on M2 to M6, as a channel: it stepped port nets from
# their pins' columns into others, and once a column filled it ran
# them along the edge and down a channel between slices (the thirteenth
# run's wt_tdata[394], 180 um along the north edge to the channel east
# of u_slice_2, and 68 weight nets without their column on M7). The
# strips are closed below the top's own top layer by obstructions,
# which both routers honour, so that each port net keeps its pin's
# column from the edge to the spine.
#
# A region adjustment does not serve: the global router leaves the
# tiles on a region's border unreduced at an adjustment of 1.0, and each
# strip lies inside one row of tiles.
#
# The clock tree stage closes the strips before its first global route;
# the databases after it carry the obstructions, and the postswap stage,
# the last routed one, takes them out again, so that the final layout
# has none.

proc close_edge_strips {} {
  global signal_layers
  set block [ord::get_db_block]
  if {[llength [edge_strip_obstructions $block]]} {
    return
  }
  lassign [split $signal_layers -] bottom_layer top_layer
  set tech [ord::get_db_tech]
  set first [[$tech findLayer $bottom_layer] getRoutingLevel]
  set last [[$tech findLayer $top_layer] getRoutingLevel]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set strips [list \
    [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]]]
  for {set level $first} {$level < $last} {incr level} {
    set layer [$tech findRoutingLayer $level]
    foreach strip $strips {
      odb::dbObstruction_create $block $layer {*}$strip
    }
  }
  puts "edge strips closed on routing levels $first to [expr {$last - 1}]"
}

proc edge_strip_obstructions {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]
        && (([$box yMin] == [$core yMax] && [$box yMax] == [$die yMax])
            || ([$box yMin] == [$die yMin] && [$box yMax] == [$core yMin]))} {
      lappend found $obstruction
    }
  }
  return $found
}

proc open_edge_strips {} {
  set block [ord::get_db_block]
  set found [edge_strip_obstructions $block]
  foreach obstruction $found {
    odb::dbObstruction_destroy $obstruction
  }
  puts "edge strip obstructions removed: [llength $found]"
}
