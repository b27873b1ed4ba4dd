# ==================================================================
# setup.tcl    Projection slice settings by flow stage
# ==================================================================

set level_sdc  {constraints/kvp_slice.sdc constraints/kvp_slice_scan.sdc}
set level_lefs {}
set level_libs {ss {} ff {}}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synth_period_ps    889
set synth_vts          {L}
set synth_blackboxes   {}
set synth_keep_modules {kvp_slice_ctrl kvp_wbuf kvp_tile kvp_accum kvp_quant_max kvp_upsum
                        kvp_quant_round kvp_latent}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline. The routed slice of runs/slice_signoff.rst section 6 held
# 6,613 um2 of logic cells against 6,346 um2 in the scan netlist, and
# 76 um2 of taps, so cells grow 4.2% to the final layout and taps add
# 1.2%.
set utilization        0.52
set aspect_ratio       1.8
set cell_growth        0.042
set tap_share          0.012
set core_margin        0.54

# Macro columns from the west, each flush with the north edge.
# Pins of the kit's macros lie on the west edge in R0, so MY turns
# them east.
set macro_columns {
  {fakeram_256x64 fakeram_256x64}                       MY
  {fakeregfile_64x64 fakeregfile_64x64 fakeram7_128x64} R0
  {fakeram_256x128}                                     MY
  {fakeram_256x128}                                     R0
}

# Region between columns 3 and 4, the rest lies between columns 1 and 2
set quant_region_modules {kvp_quant_round kvp_latent}
set quant_region_min_share   0.15

# Rows cut around the macros, and strips kept free along their pin
# edges: hold buffers go there after the tree, ECO cells beside the
# latent banks.
set macro_row_halo     0.54
set hold_strip_width   2.16
set eco_strip_width    2.16
set eco_strip_masters  {fakeram_256x128}
set macro_stack_gap    0.54

# Pins
set pin_side           bottom
set pin_layers         {M4 M5}
set tie_separation     5

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set supply_pin_layer   M6
set accumulator_strap_pitch 1.08

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_gate   ICGx5_ASAP7_75t_L
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 40
# Hold is repaired 14 ps ahead: the routed slice read up to 8 ps less
# than its global route, and sign-off missed an input register by 2.8 ps
# at FF with 8 ps.
set hold_margin_ps     14
set clock_slew_limit_ps 60

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6
# Clock wires are estimated at the RC of M5, the middle of M4 to M6
set clock_wire_layer M5

# Share of each layer's tracks kept back from global routing
set layer_adjustments  {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.15}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density      0.60
set setup_margin_ps    15
set max_repair_util    70

# ------------------------------------------------------------------
# Repair after routing
# ------------------------------------------------------------------

# Flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, so the routed slice keeps 6 ps at FF and repairs to 8.
set postroute_setup_margin_ps 5
set postroute_hold_margin_ps  8
set postroute_max_passes      5

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Tied-off gates beside the rounding stage for a metal-only change, by
# master and count, each input tie cell serving a group of spares
set spare_module       u_quant_round
set spare_cells        {NAND2xp5 6 NOR2xp33 6 INVx1 6 AND2x2 4 OR2x2 4 XOR2xp5 4
                        XNOR2xp5 4 AO21x1 4 OAI21xp5 4 AOI22xp5 4}
set spare_tie_group    8
set spare_pitch        1.08

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Clock of each chain, by scan port index, and the chain reports of
# hardened blocks
set scan_chain_clocks  {clk clk}
set scan_block_reports {}
