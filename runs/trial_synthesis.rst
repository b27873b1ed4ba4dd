=====================================
Trial synthesis and the tile width
=====================================

1. Run
======

Both levels were synthesized by ``make build/kvp_slice/synth.v
build/kvp_top/synth.v`` (yosys, ``flow/synth.tcl``, mapped for delay at
SS with the LVT cells first) from the RTL of commit 7b9746a, with
``TILE_COLUMNS`` = 4. The counts below are the yosys statistics in
``build/<level>/synth_cells.txt``. Macros and the eight slice instances
of the top are counted as one cell each.

2. Counts
=========

The slice's units came out as follows.

==================  ========  ==============
Unit                Cells     Area (um2)
==================  ========  ==============
kvp_tile            28,084    3,212
kvp_upsum           10,270    1,151
kvp_latent          3,348     411 (without macros)
kvp_accum           2,062     236 (without macros)
kvp_quant_max       1,851     227
kvp_quant_round     1,611     189
kvp_wbuf            476       63 (without macros)
kvp_slice_ctrl      347       54
slice in all        51,093    10,875 (5,043 of macros)
==================  ========  ==============

The top's own logic came out as follows.

==================  ========  ==============
Unit                Cells     Area (um2)
==================  ========  ==============
kvp_reduce          20,320    2,746
kvp_wt_dist         3,155     529
kvp_page_map        3,004     332
kvp_sched           2,319     287
kvp_act_bcast       433       72
kvp_csr             272       35
top in all          29,534    4,002
==================  ========  ==============

The block then holds 8 x 51,093 + 29,534 = 438,278 cells, about twice
the 214,000 that the specification estimates. Every flip-flop maps to
DFFHQNx1 (the kit's only scan-capable family has an inverted output), so
about 6,500 of the slice's cells and 5,900 of the top's are inverters
behind flip-flops. The tile's 32 multipliers and their 512 product
flip-flops are most of the rest.

3. Tile width
=============

``TILE_COLUMNS`` stays at 4. At 2 the tile and the up-projection sums
would roughly halve, which brings the slice nearer the estimate of
25,000, but down-projection would then take 16,384 cycles per token and
a shared up-projection 512 cycles per vector. Both figures are bounded
by the specification's goals (8,192 and 256), so the narrower tile cannot
be signed off. The width of 2 was not synthesized.

Both counts are within the configured bars: the slice's limit of 50,000
cells allows 75,000 in synthesis and the top's 28,000 allows 42,000.
The larger slice changes the floorplan (see the placement record).
