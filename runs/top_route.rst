=======================
Top routing, first pass
=======================

1. Global route
===============

The first global route of the top, with the settings of the slice (50
congestion iterations, then repair on the estimate), was still in its maze
iterations after 23 minutes and was stopped. A scratch run with three
iterations showed why::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1038441        305103           29.38%             9 /  1 / 30537
    M3             1644447        299043           18.19%             1 / 17 / 68588
    M4             1516943        409057           26.97%             8 /  1 / 16424
    M5             1642567        155557            9.47%             0 /  6 / 6577
    M6             1084376        191860           17.69%             5 /  0 / 2382
    M7             1071246         28057            2.62%             0 /  5 / 602
    Total          7998020       1388677           17.36%            23 / 30 / 125110

The overflow sits on M2 to M4, while M7, the only layer above the slices, is
2.6% used. Of the 20,000 overflowing gcells that the congestion report lists,
nearly all lie in the slice rows and the channels between slices (52,525 of
the listed overflow), in gcells whose capacity is zero, and the rest in the
5 um edge bands (2,414); the spine itself lists almost none. The weight lanes
enter at the north edge above their slice column and the partial sums leave
the slices at their spine edges, so the lanes and the band trees must climb
to M7 in the bands and channels, which are too narrow for the vias and the
turns between M3, M5 and M7 beside the M6 straps and the slices' obstructions.
The picture ``kvp_top_groute_congestion.png`` shows the spine and channels.

2. First pass
=============

To see every check run on the top, this pass routes the floorplan as it
stands: five congestion iterations, no repair on the estimate and a detailed
route of three iterations (``ROUTE_ENV_kvp_top`` in the Makefile). After
global route::

    Total          7998020       1408335           17.61%            21 / 27 / 133504
    setup WNS (ss)                               -548.1 ps
    hold WNS (ff)                                -104.7 ps

The clock figures after global route (register latency 1,009 ps at SS, 6
clock pins over 60 ps, port registers up to 110 ps off the mean) include the
detours of the clock nets through the overflowing gcells.

The detailed router was first given three iterations. Its first iteration
took 17 minutes and left 1,276,844 markers, so that run was stopped and the
router was given an end iteration of 1, which ran two iterations in 28
minutes (9.2 GB) and left 474,736 markers. Fill, extraction and the GDS
merge then ran as for the slice. On the extracted parasitics::

    setup WNS (ss)                               -508.9 ps
    setup TNS (ss)                             -30523.6 ps
    hold WNS (ff)                                 -39.1 ps
    register latency mean (late)                  549.9 ps
    register latency spread (late)                354.2 ps
    port registers off the mean (late)             69.3 ps
    worst clock pin slew                           29.2 ps

The register latency on extracted wires is 550 ps at SS, against 850 ps on
the tree stage's estimate, which takes every clock wire at the RC of M5.

The written netlist could not be read by Yosys or Verilator, because the
tree stage named each repeater's output net after the repeater. On this
build the 755 clashing nets were renamed in the final database by
``scripts/rename_clashes.tcl`` and the DEF, netlist and GDS were written
again; ``flow/kvp_top/cts.tcl`` now gives those nets a suffix of their own.
The routing stages of this pass were run outside make, with the
environment that ``ROUTE_ENV_kvp_top`` in the Makefile now gives and 10
threads, so the stage keys of the build folder do not record them.

3. Second floorplan
===================

The first pass showed where the overflow came from. Of the overflow that the
congestion report lists, 51,177 lay in gcells over the slices and 1,576 in the
channels, against 2,187 in the bands and one in the spine. Global placement
had put 138 of the weight distribution's pipeline registers and 641 of its
other cells in the channels and edge strips of the north row, so the lanes ran
from the north band sideways into the channels and over the slices, where
only M7 is free and nothing runs horizontally.

The floorplan was changed as follows (commits fdf6cf0 to 2607871).

* The channels and the east strip have no rows, so global placement keeps
  logic out of them. Soft blockages there made the band regions diverge in
  global placement (GPL-0305, twice), and removing the rows of the west strip
  as well made ``check_placement`` fail with a range error, since no row was
  left at those heights. The west strip keeps its rows for the bands' clock
  feeds.
* Lanes k and k + 4 have their pins between 12 and 40 um from the west edge
  of ``u_slice_k``, above the slices' ``wgt_`` pins, and the clock and reset
  pins enter the west edge within the spine.
* The second, timing-driven global placement pass is now a wirelength pass:
  its virtual repair buffered the long nets over the slices, where no row is
  left, and the band regions diverged (GPL-0307) at step limits of 1.03 and
  1.02.
* Cells that placement, repair or the clock trees leave in a slice row are
  moved to the spine's edge before each legalization. Without that, the
  legalizer searched for minutes a cell (one stage was stopped after
  20 minutes).
* The band regions are removed after global placement. The legalizer admits
  only a region's members into it, so the port and hold buffers of the band
  registers had been legalized into the spine. After the clock tree of commit
  192d6ad the weight port paths ran down to the spine and back::

      wt_tdata[282] (in)                                 25.4  1298.5 ^
      hold13188/Y (BUFx2_ASAP7_75t_R)      21.1 fF       96.1  1394.6 ^
      hold11585/Y (BUFx2_ASAP7_75t_R)                   111.3  1505.9 ^
      hold13189/Y (BUFx2_ASAP7_75t_R)      22.0 fF       90.5  1596.4 ^
      input6621/Y (BUFx4_ASAP7_75t_L)      23.2 fF      126.8  1723.2 ^
      hold11586/Y (BUFx2_ASAP7_75t_R)      24.8 fF      168.8  1892.0 ^
      slack (VIOLATED)                                         -444.5

  Without the regions, global placement of the top took 2 minutes instead
  of 10.
* Placement repair on commit 192d6ad ended at -153.6 ps on ``scan_in[2]`` to
  ``u_slice_6/scan_in[1]``, a 450 um run within the functional scan-port
  budget. The RTL now starts every chain at a slice of the west column.

These trials ran in a scratch copy of the repository with 4 threads, and the
stages of commit 192d6ad with make; only the build of section 4 is recorded
in the run table.

4. Second floorplan, clock tree and global route
================================================

The top of commit 5960e5d was built with make and 8 threads from synthesis.
Global placement took 136 s and legalization 108 s. Placement repair left
setup at +15.2 ps. After the clock tree (313 s)::

    register latency mean (late)                  785.6 ps
    port registers off the mean (late)             40.7 ps
    worst clock pin slew                           60.2 ps  clk_tree_gate0_0_0_2/A
    setup WNS (ss)                                  6.5 ps
    hold WNS (ff)                                   2.0 ps

Both clocks' arrivals at the crossing registers and the slice pins are in
``excerpts/kvp_top_cts_clocks.txt``: ``ctrl_clk`` comes 11.5 ps after ``clk``
at SS and 14.4 ps at FF, and each slice pin plus its view latency lands 15 to
32 ps before its top registers at SS and 15 to 30 ps after them at FF.
Hold repair inserted 5,076 buffers at 1,848 endpoints. The weight port
paths, at -444.5 ps after the tree of commit 192d6ad, met (worst +6.5 ps on
``wt_tdata[246]``).

Global route with the stock 50 congestion iterations ran 25 minutes in its
extra iterations without reporting, and was stopped. With 10 iterations it
ended::

    M2             1062490        278089           26.17%             4 /  1 / 570
    M3             1659082        262951           15.85%             1 /  3 / 15468
    M4             1519746        384720           25.31%             5 /  1 / 591
    setup WNS (ss)                               -404.4 ps
    hold WNS (ff)                                 -47.9 ps

The overflow fell from 133,504 to about 17,000 (the log was cut before the
lines of M5 to M7). Of the listed overflow, 9,858 lies on vertical runs over
the slices, in gcell columns that the report gives with no capacity left, and
they cluster over the weight pin windows (x = 10 to 22 um over ``u_slice_0``,
37 to 47 um over ``u_slice_1``) and the west strip; 921 lies in the north band.
The worst setup path after global route is a north-band register driving the
spine unbuffered (``u_wt_dist/in_user[1]`` QN at 551 ps of slew into 56 fF),
before repair. The repair on the global route then ran 25 minutes inside
incremental global routing, which searches the congested gcells after every
inserted buffer, and was stopped. The pin windows were widened to 80 um
(commit f7cd1af) for the next run.

5. Wider pin windows
====================

The top of commit f7cd1af (80 um weight pin windows) was run from synthesis
to global route in a scratch copy of the repository with 6 threads. The tree
stage ended at +9.3 ps setup and +3.1 ps hold. Global route with 10
congestion iterations left::

    M2             1062649        289046           27.20%             1 /  1 / 13
    M3             1659082        262894           15.85%             0 /  2 / 16986
    M4             1519746        366464           24.11%             1 /  0 / 17
    setup WNS (ss)                               -427.6 ps
    hold WNS (ff)                                 -83.2 ps

The wider windows cleared the bands and M2 and M4, but not M3. A second
global route of the same tree database, run to read the guides, gave the
whole table::

    M3             1659082        263725           15.90%             0 /  3 / 17153
    M5             1648457        158113            9.59%             0 /  2 / 2985
    M6             1081722        176164           16.29%             2 /  0 / 67
    M7             1079697         11795            1.09%             0 /  1 / 18

M7, the only layer free over the slices, carries 1.1% of its capacity. The
overflow sits on 106 nets between the bands and the spine whose guides cross
a slice row on M3 or M5, which the slices block. For example
``u_act_bcast/_152_`` (a south-band register to the spine) has one M3 guide
from y = 2.28 to 124.83 um at x = 365.94 um, and ``u_wt_dist/_1544_`` an M5
guide from y = 161.88 to 286.14 um over ``u_slice_0``. A third global route of
the same database with no adjustment on M7 (1.39 million tracks) changed
nothing that matters::

    M3             1659082        254170           15.32%             0 /  1 / 16990
    M5             1648457        160690            9.75%             0 /  1 / 1901
    M7             1393584         19301            1.38%             0 /  1 / 10

So M7 has room and the global router's layer assignment leaves it unused
for these crossings. A fourth run with M3 and M5 taken out of global
routing altogether (adjustment 1.0) moved the vertical demand to M7, which
then overflowed by 36,400 at 28% use, so the spine's own vertical wiring
needs M3 and M5 and M7 alone cannot take it; a fix has to keep M3 and M5 in
the spine and steer the crossings to M7. The cause was not found in this
session. These three global routes ran on the tree database of this
section's build, outside any stage, with 4 threads. The repair on the global route ran
again inside incremental routing of the overflowing gcells and was stopped
after 20 minutes; no top database of this floorplan was routed in detail.

6. M7 over the slices
=====================

The gcell columns without capacity in sections 4 and 5 were M7's own. The
capacity grid that global route writes into the database, read back for a
few gcells, gave M2 to M7 fully used over the slices (9 of 9 tracks on M7),
while the slice abstract obstructs only M1 to M6. The global router extends a
block's obstructions to the top routing layer when they reach the layer just
below it, so with M7 as the top routing layer it closed M7 over every slice.
The 2D route then found no capacity over the slices at all, and the layer
assignment, with every layer over its capacity, kept each crossing on the
layer nearest its pins. The M7 resources that the router reported, 1.39
million, were those of the spine, bands and channels only.

The top therefore routes globally up to M8, with no tracks on M8
(``spare_layer`` in the top's setup, ``flow/layers.tcl``), and the detailed
router is held to M2 to M7. The same tree database as in section 5, with 10
congestion iterations and 8 threads, then gave::

    M7         Vertical      3468312       2633277          24.08%
    M8         Horizontal    5590850             0          100.00%

    M3             1659082        213800           12.89%             0 /  0 /  0
    M4             1519746        356153           23.44%             1 /  0 /  2
    M6             1081722        157065           14.52%             2 /  0 / 112
    M7             2633277         89215            3.39%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total          9604933       1221568           12.72%             3 /  0 / 114

``u_act_bcast/_152_`` now crosses the south row on one M7 guide, and no net
has a guide on M8. The 60 gcells left over are single horizontal jogs over
the west edge of ``u_slice_0`` beside the 2 um west strip. This global route
took two minutes, loading included, where section 4's had run 25 minutes
without ending.

The probe's 60 gcells lay in the 2 um west strip beside the north row,
where global placement had parked 113 cells of ``u_wt_dist`` and about 15
others, between the north band and the spine. Moving them to the spine in
the legalization step piled them at the spine's north-west corner and gave
about 490 overflow there (a scratch run of this floorplan), so that change
was dropped. Instead the top's global placement now runs with hard
placement blockages over the west strip beside each slice row; they are
removed after the band regions, so that the clock trees' band feeds can
still stand there. The placed database then holds the 1,742 tap and end
cells of the strip and 21 other cells.

7. The result bus at the middle channel
=======================================

The top of commit f2b58d2 with the strip blockages of section 6, built with
make from synthesis (8 threads), ended its clock tree stage at::

    setup WNS (ss)                                -60.7 ps
    setup TNS (ss)                                -60.7 ps
    hold WNS (ff)                                   3.4 ps

The one setup miss is ``u_sched/request_in_restart`` to ``u_sched/sts_set[0]``,
whose capture clock comes 133 ps before the launch clock (656.3 against
789.4 ps) and whose data crosses eight repeaters of wire. The logic that
feeds the register stands at x = 550 um, while global placement put the
register at x = 114.7 um, beside its load at the west end of the spine
(``u_sched/_2156_`` at x = 59.4 um). A global route of
that tree database with 10 congestion iterations, run beside the stage with
6 threads, left::

    M2             1062472        276136           25.99%             2 /  0 / 43
    M4             1519746        357814           23.54%             2 /  0 / 70
    M6             1081722        157195           14.53%             2 /  0 / 215
    Total          9604756       1233545           12.84%             6 /  0 / 328

237 of the reported overflow lies in the south band at x = 420 to 440 um,
beside the middle channel (x = 436.3 to 448.2 um). The place_pins step had
put the 128 ``res_data`` pins at x = 392.7 to 429.1 um, all west of the
channel, so the whole result bus, which comes down the channel from
``u_reduce`` in the spine, turned west in the 5 um band. Before repair the
worst setup path was ``u_reduce/res_data[95]`` to its port at -558.2 ps,
with 50.8 fF on the register's output and 52.7 fF on the output buffer's
input from the detours. The repair on that global route ran for more than
25 minutes in repair_design, where each inserted buffer made the global
router reroute the changed nets and then the nets of the gcells over
capacity, and was stopped. The stage's own global route, with 50
iterations, was still in its maze routing after 70 minutes and was
stopped too.

The result pins (``res_*``) now go half to each side of the middle channel,
each half in a 32 um window beside the channel's centre (``channel_pins``
in the top's setup); a single 64 um window had left them all on its west
side again (x = 410.3 to 429.1 um). The top of commit f2b58d2 with this
change, built with make in a scratch copy of the repository (8 threads),
placed ``res_data`` at x = 410.3 to 448.5 um and ended its clock tree stage
at::

    register latency mean (late)                  789.6 ps
    port registers off the mean (late)             62.3 ps
    worst clock pin slew                           60.6 ps  clk_tree_gate0_0_0_3/A
    setup WNS (ss)                                -61.2 ps
    hold WNS (ff)                                   3.5 ps

At the crossing registers ``ctrl_clk`` comes 6.5 ps after ``clk`` at SS and
11.6 ps at FF, and each slice pin plus its view latency lands 10 to 28 ps
before its top registers at SS and 16 to 32 ps after them at FF
(``excerpts/kvp_top_cts_clocks.txt``, estimated wires). The same
``sts_set[0]`` path is the one setup miss. The port registers now
miss their bar of 44.45 ps: ``u_reduce/res_data[40]`` is clocked at 851.8 ps,
62.2 ps after the register mean, at the far end of the south band's strip
tree from its tap. Global route of this tree database ended after 9 extra
iterations with no overflow on any layer::

    M2             1062486        271361           25.54%             0 /  0 /  0
    Total          9604770       1204391           12.54%             0 /  0 /  0

and, before repair::

    setup WNS (ss)                               -208.3 ps
    setup TNS (ss)                             -24104.8 ps
    hold WNS (ff)                                 -37.9 ps
    hold TNS (ff)                               -1998.1 ps

The worst setup path is ``u_reduce/res_data[61]`` to its port: the register
(SDFHx1) drives 36.3 fF at 408.5 ps of slew before the first repeater.

8. First detailed route of the current floorplan
================================================

The repair on the global route of section 7, with no overflow left, still
made the global router reroute after each inserted buffer; it was past
repair_design and in repair_timing when it was stopped after 66 minutes.
The top therefore goes to detailed routing with the tree stage's repair
only (``ROUTE_ENV_kvp_top`` in the Makefile sets ``ROUTE_REPAIR=0``).

The detailed router's ``-bottom_routing_layer`` and ``-top_routing_layer``
options of section 6 are refused by this OpenROAD (DRT-0509, deprecated),
so the detailed stages now set the level's own layers with
``set_routing_layers`` (``set_detail_layers`` in ``flow/layers.tcl``); the
slice's commands are unchanged by it.

The routed top of this record comes from a scratch copy of the repository
at commit de10475 with these two changes, run stage by stage outside make
on the tree database of section 7: global route without repair (6 threads,
523 s, 5.4 GB), detailed route (8 threads, 1,738 s, 7.6 GB) and
``flow/finish.tcl`` (8 threads, 417 s), then the GDS with the commands of
the Makefile's rule. The hardened slice is the one of
``slice_signoff.rst`` section 6.

Global route ended without overflow (total demand 12.54%, M7 3.09%). The
detailed router's violations by iteration were::

    8950  1013  555  8  5  5  0

and it ended with 688,767 um of wire and 391,023 vias, with no violation
left. On the extracted wires the flow's own report gave::

    setup WNS (ss)                               -375.7 ps
    setup TNS (ss)                              -4572.5 ps
    hold WNS (ff)                                -150.6 ps
    hold TNS (ff)                              -20875.5 ps
    register latency mean (late)                  856.8 ps
    port registers off the mean (late)            116.2 ps
    worst clock pin slew                          212.9 ps  clk_tree_gate0_0_0_3/A
    clock pins over 60 ps                             9

and 1,256 pins over their slew or capacitance limit at SS, the worst on
the weight lanes' repeaters in ``u_wt_dist`` (975.9 ps against 320 ps).

The worst setup paths are the result ports. ``u_reduce/res_data[61]`` stands
in the south band at (411.4, 3.0) um beside its pin, but the inverter from
its QN to the port, ``u_reduce/_23288_``, and the two repeaters after it
stand in the spine at y = 124 um, so the path runs up the middle of
``u_slice_5`` and back down: 36.3 fF and 415.8 ps of slew on the register's
output and 236.7 ps in the output buffer. The band regions hold only the
port registers, so global placement left the cells between a port register
and its port where its first pass had put them. The worst hold paths are
inside ``u_reduce`` (``res_valid`` to ``res_data[67]``, -150.6 ps) and
``u_act_bcast`` (``in_data[17]`` to ``pipe_data[17]``, -128.5 ps), between
band and spine registers whose clocks the routed tree now sets further
apart than the estimate did.

The same stages then ran with make in the main build folder
(``make THREADS=8 build/kvp_top/final.gds``), from the tree database that
make had built in the scratch copy from the same inputs: global route with
8 threads (503 s) gave the same timing and clock figures, and the detailed
route's database, ``final.odb``, ``final.def`` and ``final.v`` came
out byte for byte those of the scratch run, ``final.spef`` alike but for its
date line. The routed layout is in ``kvp_top_final.png`` (M3 to M5 and M7)
and the worst paths in ``excerpts/kvp_top_final_setup.txt`` and
``excerpts/kvp_top_final_hold.txt``.

What these runs leave for the next pass of the top:

- the cells between a port register and its port join the register's band
  region;
- the routed top goes through the repair on its extracted wires (the
  slice's ``eco`` stage) for the slew misses, and a timing repair there,
  since the one on the global route is too slow at this size;
- the south band's strip tree, whose far registers sit 62 ps late after
  the tree and 116 ps after routing;
- the ``u_sched/sts_set[0]`` path of section 7.
