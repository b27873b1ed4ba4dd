# ==================================================================
# postlayer.tcl    Long low-layer runs of the routed top's setup paths
# ==================================================================
#
# The global router lays some long nets of the spine on M2 or M3. On the
# twenty-first run's posthold database the activation broadcast to
# u_slice_7/opd_data[60] crossed two gaps of 110 um between its
# repeaters on M2 (net8629 and net8627), each about 60 ps slower than
# the gap between them on M6, and its setup read -10.6 ps at SS after
# the postswap stage, the only path under zero; no flavour swap could
# mend it. This stage moves such runs up before the postswap stage:
#
#   postlayer_extract  extracts the posthold database
#   postlayer          SS alone: on the worst path to each endpoint
#                      under the margin, each net whose route guide has
#                      a run on M2 or M3 of at least the bound takes that
#                      run on M6 or M5, the same layer direction, with
#                      the layers between at both of its ends; then the
#                      whole level is routed again on its guides, as in
#                      the posthold stage
#
# Moving a run up changes no cell, so the stage adds no hold and leaves
# the FF figures of the postswap stage to read the result.

source flow/common.tcl
source flow/layers.tcl
source flow/routed_eco.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1
set spef $build_dir/postlayer_posthold.spef

# Setup at SS under which an endpoint's path is read: the postswap
# stage's 5 ps, and 5 ps for the whole detailed route that follows
set postlayer_setup_margin_ps 10.0
# Shortest run on a low layer that moves up, in um
set postlayer_run_um 20.0
# Low layer and the layer that its runs move to, same direction
set postlayer_moves {M2 M6 M3 M5}

if {$stage eq "postlayer_extract"} {
  extract_routed posthold
}

# Signal nets driven along the worst path to each endpoint under the
# margin, with the endpoints that each serves
proc path_nets {margin} {
  set nets {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        dict lappend nets [get_full_name $net] $endpoint
      }
    }
  }
  return $nets
}

# Moves a net's long runs on the low layers up. A run is a guide box one
# gcell across and longer along the layer's direction; its end gcells
# keep the low layer, so that the guides that meet it there still do,
# and take every layer from the low one to the high one. Returns the
# moved runs as {layer length-um}.
proc move_runs {net} {
  global postlayer_run_um postlayer_moves
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $postlayer_moves $layer]} continue
    set box [$guide getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    if {$length < $postlayer_run_um * $dbu} continue
    set high [dict get $postlayer_moves $layer]
    if {[[$tech findLayer $high] getDirection] ne [[$guide getLayer] getDirection]} {
      error "postlayer: $layer and $high run in different directions"
    }
    odb::dbGuide_destroy $guide
    set stack {}
    set on 0
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
      if {$name eq $layer} {
        set on 1
      }
      if {$on} {
        lappend stack $name
      }
      if {$name eq $high} break
    }
    if {$horizontal} {
      set ends [list [list $x0 $y0 [expr {$x0 + $across}] $y1] [list [expr {$x1 - $across}] $y0 $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $across}]] [list $x0 [expr {$y1 - $across}] $x1 $y1]]
    }
    # As the global router writes them: a box of a via stack names the
    # layer above it, and a run names its own
    foreach end $ends {
      foreach name $stack above [concat [lrange $stack 1 end] $high] {
        odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] [odb::new_Rect {*}$end] 0
      }
    }
    set run [$tech findLayer $high]
    odb::dbGuide_create $net $run $run [odb::new_Rect $x0 $y0 $x1 $y1] 0
    lappend moved [list $layer [expr {$length / double($dbu)}]]
  }
  return $moved
}

if {$stage eq "postlayer"} {
  load_corner ss posthold
  set block [ord::get_db_block]
  set before [sta::worst_slack -max]
  set nets [path_nets $postlayer_setup_margin_ps]
  set lines {}
  set count 0
  dict for {name endpoints} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set moved [move_runs $net]
    if {![llength $moved]} continue
    incr count
    lappend lines [format "  %-24s %-40s %s" $name [lindex [lsort -unique $endpoints] 0] \
      [join [lmap run $moved {format "%s %.1f um" {*}$run}] ", "]]
  }
  puts "postlayer: [dict size $nets] nets on paths under $postlayer_setup_margin_ps ps at SS, $count with runs moved up"

  # The whole level again on its guides, as in flow/posthold.tcl
  set routed 0
  set drc_count 0
  if {$count} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set_detail_layers
    utl::teeFileBegin $build_dir/postlayer_droute.log
    detailed_route -output_drc $build_dir/postlayer_drc.rpt -droute_end_iter 64 -verbose 1
    utl::teeFileEnd
    set handle [open $build_dir/postlayer_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    set routed 1
  }
  set unrouted [lmap net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ||
        [$net getWire] ne "NULL"} continue
    $net getName
  }]

  set record {}
  lappend record [format "%-44s %12.1f" "setup at SS before (ps)" $before]
  lappend record [format "%-44s %12d" "nets on paths under the margin" [dict size $nets]]
  lappend record [format "%-44s %12d" "nets with runs moved up" $count]
  lappend record [format "%-44s %12s" "level routed again" [expr {$routed ? "yes" : "no"}]]
  lappend record [format "%-44s %12d" "routing violations" $drc_count]
  lappend record [format "%-44s %12d" "nets without wires" [llength $unrouted]]
  set handle [open $build_dir/postlayer_changes.txt w]
  puts $handle [join [concat $record $lines] \n]
  close $handle
  puts [join [concat $record $lines] \n]
  if {$drc_count > 0 || [llength $unrouted]} {
    error "$drc_count routing violations and [llength $unrouted] nets without wires ([lrange $unrouted 0 4])"
  }
  save_stage postlayer
}
