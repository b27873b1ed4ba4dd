# ==================================================================
# setup.tcl    Projector top level settings by flow stage
# ==================================================================

set level_sdc  {constraints/kvp_top.sdc constraints/kvp_top_scan.sdc}
set level_lefs {build/kvp_slice/views/kvp_slice.lef}
set level_libs {ss {build/kvp_slice/views/kvp_slice_ss.lib} ff {build/kvp_slice/views/kvp_slice_ff.lib}}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synth_period_ps    889
set synth_vts          {L}
set synth_blackboxes   {kvp_slice}
set synth_keep_modules {kvp_sched kvp_csr kvp_page_map kvp_wt_dist kvp_act_bcast kvp_reduce}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Slices in two facing rows: u_slice_0 to 3 north, u_slice_4 to 7 south
set slice_master       kvp_slice
set slice_columns      4
# place_macro moves a slice up to 0.048 um onto the routing grid,
# which the channel keeps below its 12 um limit.
set channel_width      11.9
# The spine holds every top register, the port registers included, and
# the buses along it (runs/top_route.rst records 0 overflow with 52 um
# between the slice rows). 54 um gives the outline its 3:1.
set spine_height       54.0
set edge_width         2.0
set core_margin        0.54
set slice_row_halo     0.54

# Sensor keep-out, no cells and no M1 to M4
set keepout_size       30.0
set keepout_centre     {0.35 0.5}
set keepout_layers     {M1 M2 M3 M4}

# Pins by edge
set north_pins         {wt_*}
set south_pins         {act_* req_* res_*}
set west_pins          {clk ctrl_clk rst_n ctrl_rst_n s_axil_* scan_*}
set spine_pin_inset    5.0
set lane_width         64
# Weight pins stand over the slice pair whose lanes they carry, so that
# each lane runs straight down on M7. The global router gives M7 about
# three tracks a gcell over a slice: 128 pins in 80 um filled those
# columns and spilled the nets sideways, so the pins take the slice's
# whole width.
set lane_pin_window    {4.0 196.0}
# South pins over the south slices, by slice column and window from the
# slice's west edge in um. The result pins stay within 200 um over one
# slice beside the reduction's output near the middle channel, since
# res_ready enables every result register in its cycle.
set south_pin_windows {
  act_*  1 {4.0 196.0}
  res_*  2 {4.0 196.0}
  req_*  3 {4.0 100.0}
}
# North and south pins on M7, which crosses the slices, each at least
# one gcell clear of a strap
set pin_layers         {M4 M7}
set strap_pin_clearance 0.6
# At the placer's default the lane pins stood every other M7 track, up
# to five in one gcell column, and their nets stepped sideways over the
# slice to find room. Five tracks apart leaves two at most, which the
# west pins keep (119 of them in the spine's 44 um).
set pin_min_tracks     5
# North and south pins nine M7 tracks (0.576 um) apart, more than a
# gcell (0.57 um), so that no gcell column over a slice holds two port
# nets. At five tracks the lane pins stood in runs of two a gcell, where
# the router gave a column over a slice one or two nets, and the rest
# stepped sideways; with the edge strips closed (flow/kvp_top/strips.tcl)
# they could step only over the slices, 529 gcells over on M6 in a
# trial global route of the thirteenth run's tree.
set port_column_tracks 9
set tie_separation     5

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set slice_supply_layer M6
set supply_pin_layer   M7
set top_strap_pitch    10.8

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Trunk, branch trees and repeaters, leaves, taps and delay buffers
set clock_buffer        BUFx12f_ASAP7_75t_L
set clock_leaf_buffer   BUFx8_ASAP7_75t_L
set clock_tap_buffer    BUFx24_ASAP7_75t_L
set clock_pad_buffer    BUFx4_ASAP7_75t_L
set clock_gate_master   ICGx5_ASAP7_75t_L

# Repeater step and leaf size, in um and sinks. At 60 um the feed
# repeaters of the seventh run read up to 64.1 ps of slew at SS.
set clock_chain_spacing 50.0
set clock_leaf_span     40.0
set clock_leaf_size     20
# A leaf of 15 sinks that spanned the spine's height (50 um) drove them
# at 62.9 ps of slew, over the 60 ps limit.
set clock_leaf_reach    20.0

# Length of spine that the ctrl_clk copy of the clk path may fold into
set clock_copy_span     150.0

# Hold is repaired on a global route after the tree, and what is left
# on the extracted routed top in the posthold stage. Over the weight
# inputs that route read hold between 24 ps worse and 15 ps better
# than the extracted routed top (5th and 95th percentiles, seventh run).
set routed_hold_margin_ps 15
set clock_slew_limit_ps 60

# Hold repair after the tree may use the kit's LVT delay cells, which
# the flow keeps out elsewhere. An input port has about 45 ps of hold to
# make up at FF and little setup to spare at SS, and the RVT delay cell
# that an earlier run placed on wt_tdata[119] took 108 ps at SS.
set hold_cells          {HB*xp67_ASAP7_75t_L}

# The resizer counts the slices in its utilization, about 80% of the
# core, so repair after the tree needs a cap above that.
set clock_repair_util   90

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
# Global routing only, with no tracks (flow/layers.tcl). Without it the
# router took M7 over the slices as blocked and laid the weight lanes
# and south buses on M3 and M5 there, 17,000 gcells over (runs/top_route.rst).
set spare_layer        M8
# Clock wires are estimated at the RC of M6: on the first routed pass the
# extracted register latency was 550 ps at SS against 850 ps estimated on
# M5, whose RC product is 1.6 times that of M6 (runs/top_clock_tree.rst)
set clock_wire_layer M6

# Share of each layer's tracks kept back from global routing. M7 keeps
# none: over a slice the global router counts about 4.5 of its tracks a
# gcell, and with 15% kept back and the straps a column held three nets,
# so the weight lanes near their pins filled their columns and spilled
# sideways over the slices (runs/top_floorplan.rst section 6).
set layer_adjustments  {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.0}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density      0.55
set place_overflow     0.05
set place_max_phi      1.03
set legal_displacement {300 150}
set setup_margin_ps    15
set max_repair_util    70

# ------------------------------------------------------------------
# Repair after routing
# ------------------------------------------------------------------

set postroute_setup_margin_ps 5
set postroute_max_passes      5
set postroute_repair_util     $clock_repair_util
# A net that the repair splits keeps its old extracted wire until the
# final extraction, so five pins of the seventh run stayed over the
# slew limit. Slew and load are repaired 20% inside their limits.
set postroute_slew_margin     20
# The routed repair leaves hold to the posthold stage, whose delay
# cells are routed with the incremental route closed (flow/postroute.tcl).
set postroute_repair_hold     0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Clock of each chain, by scan port index, and the chain reports of
# hardened blocks
set scan_chain_clocks  {clk clk clk ctrl_clk}
set scan_block_reports {kvp_slice build/kvp_slice/scan_chains.txt}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# The slice rows have rows only in the west strip. Cells that placement,
# repair or the clock tree leave over a slice, in a channel or beyond
# the core's edge move straight to the spine's edge first. The
# legalizer's search from the middle of a slice row takes minutes a
# cell, and from the north edge it took the nearer west strip: the
# port buffers of the first weight lane stood there, 110 um from their
# registers, and cost 120 ps at SS after the tree.
proc pull_onto_rows {} {
  set block [ord::get_db_block]
  set strip_right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set spine_top [$box yMin]
      } else {
        set spine_bottom [$box yMax]
      }
      if {$strip_right == 0 || [$box xMin] < $strip_right} {
        set strip_right [$box xMin]
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $strip_right} {
      continue
    }
    if {$y > $spine_top} {
      $inst setLocation $x [expr {$spine_top - ([$box yMax] - [$box yMin])}]
      incr moved
    } elseif {$y < $spine_bottom} {
      $inst setLocation $x $spine_bottom
      incr moved
    }
  }
  puts "Cells moved onto the spine: $moved"
}
