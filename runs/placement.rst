===============================
Placement of both levels
===============================

1. Runs
=======

Both levels were taken from synthesis through floorplan, power grid,
global placement, electrical and setup repair and legalization by
``make clean-flow flow`` on 8 threads at commit 7b9746a. After the
memories' hold checks were derated up by 10% (commit 9bac616), ``make
flow`` at commit d13b062 reran every stage after synthesis; setup at
both levels and hold at the top came out the same, and the slice's hold
figure below is from that run. Setup is timed at SS with 27 ps of uncertainty and 5%
derates, hold at FF with ideal clocks (informative only before the
clock tree). The reports are ``build/<level>/place_report.txt`` and
``place_setup.rpt``; excerpts are in ``runs/excerpts/``.

2. Outline
==========

Synthesis gave the slice 5,832 um2 of logic, 6,268 um2 after scan
insertion and 6,514 um2 after repair, against the 3,600 um2 that the
plan's 173 x 96 um outline assumed. The slice floorplan script derives
the outline from the synthesized area at 52% and 1.8:1, so the slice
came out at a die of 210.2 x 117.5 um and a core of 209.1 x 116.4 um,
with the macros in their four columns flush with the north edge and
every pin on the south edge. The top derives its outline from the slice
abstract: a die of 881.5 x 288.1 um (3.06:1), channels of 11.93 um
between slices and a spine of 42 um, with the keep-out at 35% of the
width and mid-height.

3. First top placement
======================

The first top run stopped in legalization::

    [INFO DPL-0035]  u_wt_dist/in_data\[311\]$_DFF_P__4935
    [ERROR DPL-0036] Detailed placement failed.

The 512 weight input registers are fenced into the north band, and the
band's rows could not hold them with the cells that legalization moved
there. The final scripts place each band register above the column of
the two slices that its lane feeds (lanes k and k + 4 above column k),
and let scan-enable buffers whose loads all stand in one band join that
band's group. With them the top legalized, first at -6.1 ps and, after
the slice views took the derived port budgets, at -15.4 ps.

4. Results
==========

The table gives the figures of the final runs.

=====================  =================  =================
Figure                 kvp_slice          kvp_top
=====================  =================  =================
Setup WNS at SS        -12.9 ps           -15.4 ps
Setup TNS at SS        -351.8 ps          -329.9 ps
Hold WNS at FF         -22.7 ps (ideal)   +4.2 ps (ideal)
Utilization            47.8%              80.3% with slices
Placed cells           58,462             51,712
LVT / RVT / SLVT       99.2 / 0.2 / 0.6%  97.6 / 1.1 / 1.4%
Scan flip-flops        4,446              6,255
=====================  =================  =================

Both levels meet the placement bar of 45 ps short of the period.

5. Worst paths
==============

In the slice every failing path starts at ``opd_ctl`` and ends at the
tile's operand buffer enables. The operand control is broadcast from one
spine register to all eight slices, so its budget at the slice pin is
650 ps of the 889 ps period, and the decode to 512 register enables
takes the remaining 198 ps::

    650.0  650.0 v input external delay
     42.1  746.7 v u_tile/_46552_/Y (OR3x2_ASAP7_75t_SL)
     ...
    847.8   data arrival time      835.0   data required time
    -12.9   slack (VIOLATED)

In the top the worst path runs from the core reset register through the
register access logic of ``kvp_csr`` to the page-map entries, across the
spine (845.7 ps arrival against 830.3 ps required).

Both are fixed by registers close to their loads: a per-slice register
stage for the broadcast operands and commands (the scheduler already
supports one more command stage at a first-result latency of 44 cycles),
and a local copy of the core reset for the page map. These are RTL
changes for the next run; they were not made here.

6. Not checked
==============

No clock tree, routing or extraction was run, so the figures rest on
placement wire estimates and ideal clocks. Seven nets of the top that
cross a slice row miss the slew limit (356 ps against 320 ps), because
no repeater can stand over a slice. IR drop and DRC of the grids were
not run.
