=============
Top floorplan
=============

1. Floorplan
============

The first routed top kept its port registers in 5 um bands along the north
and south edges (``top_route.rst`` sections 6 to 8). Their strip trees put
them up to 117.8 ps off the register mean, they missed hold against spine
registers by up to 150.6 ps at FF, the result bus detoured through the south
band, and the worst IR drop lay in the north band. The floorplan is revised
as the design review's findings F1 to F3 describe: the bands, their regions,
their strip trees and the band-only code are gone, and every register of the
top stands in the spine.

=====================================  ==========================================
Item                                   Now
=====================================  ==========================================
slice abstract                         202.662 x 113.130 um (``slice_outline.rst``)
spine                                  54 um between the slice rows
core                                   850.392 x 280.260 um
die                                    851.472 x 281.340 um, 239,553 um2, 3.03:1
``wt_`` pins                           north edge on M7, lanes k and k + 4 over
                                       4 to 84 um of ``u_slice_k`` (4 to 196
                                       um from the fifth run)
``act_`` pins                          south edge on M7 over ``u_slice_5``
``res_`` pins                          south edge on M7 over 4 to 140 um of
                                       ``u_slice_6`` (4 to 196 um from the
                                       fifth run), beside the reduction's
                                       output near the middle channel
``req_`` pins                          south edge on M7 over 146 to 196 um of
                                       ``u_slice_6`` (4 to 100 um of
                                       ``u_slice_7`` from the fifth run)
west pins                              on M4 within the spine's height
=====================================  ==========================================

The die meets the goal of 245,000 um2. The status registers
``u_sched/sts_set*`` feed one register each in the CSR block at the spine's
west end, and placement by wirelength had left ``sts_set[0]`` 435 um from
the scheduler logic that sets it (-61.2 ps after the tree, ``top_route.rst``
section 7). Global placement now puts each of them on the driver of its input,
so the long wire lies between two registers.

2. Trials
=========

A first pass ran on the previous slice's views (210.924 x 117.720 um), with 4
threads, while the slice was being rebuilt. Its global placement stopped
because a tie cell named ``u_sched/sts_set[0]...`` matched the status
register pattern; the move now takes scan flip-flops only. Its legalization
then failed ``check_placement`` (DPL-0033, 1,744 end caps of the west strip
"not in rows") because the strip's placement blockages were kept after global
placement; they are removed again once global placement ends, as before.

After the tree that pass read -134.6 ps of setup at SS, all on weight input
ports::

    489.0 1247.9 ^ input external delay
     73.7 1321.5 ^ wt_tdata[19] (in)
    120.3 1441.9 ^ hold10709/Y (BUFx2_ASAP7_75t_R)
    127.2 1569.1 ^ input6529/Y (BUFx4_ASAP7_75t_L)
     49.1 1618.2 ^ u_wt_dist/in_data[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           -134.6   slack (VIOLATED)

The port buffer ``input6529`` stood at (1.1, 276.5) um, in the west strip
beside the north slice row, 110 um from its register at (28.9, 164.4) um. The
resizer had put it at its pin on the die's edge, above the slice row, and the
pass that moves cells off the slices onto the spine covered only cells inside
a slice row, so the legalizer took the nearer west strip. That pass now moves
every cell above or below the spine, outside the west strip, to the spine's
edge at the same x. The same stage of the next run read +15.3 ps.

The global route of that pass had run more than 20 minutes of extra
iterations when it was stopped. A global route of its tree database with 3
iterations gave the overflow by place::

    M6             1071676        122269           11.41%             7 /  0 / 9555

=========================  ===========================  ==========
Direction, place           gcell capacity               Overflow
=========================  ===========================  ==========
horizontal, north row      0 (no layer over a slice)    8,740
horizontal, south row      0                            1,362
vertical, north row        3 to 27                      1,217
vertical, south row        3                            48
=========================  ===========================  ==========

Of 6,910 overflowed gcells, 7,265 net entries are ``wt_tdata`` and 2,077
``res_data``. Over a slice the only free layer is M7, which runs vertically,
so a port net can jog only in the spine. Pins that fell above an M7 strap
(0.544 um wide, VDD and VSS 0.128 um apart every 10.8 um) found a gcell
column with three tracks or fewer, and the router spilled them sideways over
the slice. The north and south pins are now placed at least 0.6 um, about one
gcell, clear of every strap (``place_pins -exclude``).

3. Runs on the new slice
========================

The second run took the 52% slice's views and the fix of the port buffers,
with 8 threads. After the tree it met setup and hold on estimated wires:

=============================================  ============  ============
Figure, tree stage after repair                Second run    Third run
=============================================  ============  ============
setup WNS at SS                                +15.3 ps      +15.3 ps
hold WNS at FF                                 +2.5 ps       +3.2 ps
register arrival, mean, SS / FF                759.8 /       759.9 /
                                               402.5 ps      402.5 ps
port registers off the mean, SS / FF           32.1 /        32.3 /
                                               15.5 ps       13.6 ps
worst clock pin slew, SS                       56.5 ps       60.0 ps
=============================================  ============  ============

Its global route ran 25 extra iterations and more without ending and was
stopped. The third run added the strap clearance of section 2 and reached
the same point: 20 minutes into its extra iterations it was stopped too. The
guides of its tree database, routed with 3 iterations, showed why. Of
3,573 overflowed gcells, all but 15 lie over a slice row, horizontal, with
capacity 0, on ``wt_tdata`` (5,090 entries) and ``res_data`` (2,134), and
the guides of ``wt_tdata[481]`` step down and sideways on M6 over the north
slice for 6 um below the pin. The pins were packed every other M7 track
(0.128 um), up to five in one gcell column whose M7 holds about six
tracks after the strap and the layer adjustment::

    7.68 281.271 7.712 281.34 M7 {wt_tdata[0]}
    7.808 281.271 7.84 281.34 M7 {wt_tdata[21]}
    7.936 281.271 7.968 281.34 M7 {wt_tdata[305]}

so the router spilled the rest sideways, where no horizontal layer is free.
The pins are now placed five tracks apart (``place_pins -min_distance 5
-min_distance_in_tracks``), two at most in a gcell column.

4. Fourth run and what is still open
====================================

The fourth run has both pin changes. After its tree it reads +16.9 ps of
setup at SS and +3.2 ps of hold at FF on estimated wires, with the port
registers 35.8 ps off the register mean at SS and 15.3 ps at FF, and a
worst clock pin slew of 60.1 ps at SS on the estimate.

The pins' spacing did not cure the global route. A global route of the
third run's tree database with the pins placed again five tracks apart, and
3 iterations, read more overflow, not less::

    M6             1071676        129901           12.12%             5 /  0 / 7642

all of it horizontal over the slice rows within 20 um of the north and
south edges (6,019 north, 1,960 south), on ``wt_tdata`` and ``res_data``,
with no vertical overflow anywhere. The guides of ``wt_tdata[392]`` show the
router's choice: from the port buffer in the spine the net runs west in the
spine to the middle channel, up the channel on M5 to 11 um below the die's
edge, and then steps east over the slice on M6 and M7, one gcell at a time,
to its pin at x = 455 um::

    M5 429.78 161.88 430.35 270.18
    M6 429.78 269.61 440.61 270.18
    M7 440.04 269.61 440.61 271.32
    M6 440.04 270.75 441.18 271.32

So the router treats M7 over a slice, close to the die's edge, as dearer
than overflowing a layer that has no capacity there, although its vertical
usage is under its capacity. The cause is not found yet. The next checks are
the global router's M7 capacity in the gcells next to the pins (the pins
stand in the 0.54 um margin above the slice's edge), and a trial with the
north and south pins set back from the die's edge or on a layer that
reaches the slice's edge without a via.

The fourth run's global route was still in its extra iterations when this
record was written, and it has not been routed in detail, repaired on its
extracted wires or signed off.

5. Fifth run
============

The guides of the third run's trial database hold at most three M7 guides in
any gcell column over the north slices, between x = 430 and 480 um, at every
height probed (200, 240, 275 and 279 um). The router's M7 resources come to
about 4.5 tracks a gcell of 0.57 um before its 15% adjustment and the straps,
so a column over a slice holds about three nets, not the nine that the track
pitch suggests. 128 lane pins in a window of 80 um, less the strap
clearances, put up to two nets in most columns and three in many, so the
columns near the pins filled and the nets stepped sideways. The fifth run
spreads each slice pair's lane pins over 4 to 196 um of the slice, the
result pins over 4 to 196 um of ``u_slice_6`` (within the 200 um that
``res_ready`` reaches, section 1), and moves the request pins to 4 to 100 um
of ``u_slice_7``.

A global route of the fifth run's tree database with 3 iterations reads
2,222 overflowed gcell edges, against 7,979 for the third run's pins and
10,388 for the first pass::

    Total          9385477       1140680           12.15%             9 /  0 / 2222

The south row is nearly clean (79), while the north row keeps 1,860, spread
evenly over the four slices, on ``wt_tdata`` (1,926 entries) and
``res_data`` (442). The guides of ``wt_tdata[386]`` show that a lane still
leaves its own column although its port buffer stands under its pin: the net
drops 7 um on M7 from the pin at x = 448.3 um, runs west on M6 over the
slice to the channel at x = 430 um, down the channel on M5, and back east in
the spine to the buffer at x = 448.3 um. The M7 column between them holds at
most three guides, like every column probed between x = 430 and 480 um, so
the router's cost of that column, not its use by other nets, sends the net
round. The cause lies in how the global router rates M7 over the slice, and
is not found yet. The fifth run's own global route was still in its extra
iterations when this record was written.

After the fifth run's tree, on estimated wires, setup reads +16.5 ps at SS
and hold +1.6 ps at FF, and the port registers stand 36.5 ps off the
register mean at SS and 15.7 ps at FF.

6. Cause found
==============

A global route of the same tree database with no M7 tracks kept back (the
layer adjustment of M7 set from 0.15 to 0) and 3 iterations ends with no
overflow on any layer::

    M6             1071676        119862           11.18%             0 /  0 /  0
    M7             3298126        135403            4.11%             0 /  0 /  0

The router's M7 resource over the die is 3,298,126 tracks, about 4.5 a gcell
of 0.57 um. The adjustment of 0.15 and the straps brought a column over a
slice to about three, and the weight lanes near their pins filled them; M7
is used at 4.1% over the whole top, so keeping tracks back there buys
nothing. The flow now keeps no M7 tracks back at the top.

7. Sixth run
============

The sixth run, a make run from synthesis with no M7 kept back, passed its
global route with no overflow on any layer, in 320 s and 5.3 GB::

    Total         10177544       1121968           11.02%             0 /  0 /  0

Its congestion picture is ``runs/kvp_top_groute_congestion.png``. The top
has no repair on its global route (``ROUTE_REPAIR=0``), so the figures after
it are those of the tree stage's repair on the global route's wires:

=============================================  ==========================
Figure, after global route                     Value
=============================================  ==========================
setup WNS / TNS at SS                          -45.7 / -3,785.6 ps
hold WNS / TNS at FF                           -31.9 / -11,355.9 ps
register arrival, mean, SS / FF                811.5 / 445.9 ps
port registers off the mean, SS / FF           38.3 / 16.7 ps
worst clock pin slew, SS                       62.8 ps (5 pins over 60 ps)
=============================================  ==========================

The worst setup path crosses from ``ctrl_clk`` to ``clk``
(``u_csr/addr_q[2]`` to ``u_page_map/entry_ppage[122]``), and the worst hold
path is an input port, ``wt_tdata[454]`` to ``u_wt_dist/in_data[454]``, the
case of the design review's finding F3. Both are what the postroute stage
repairs on extracted wires. The run was in detailed routing when this
pass ended; its detailed route, postroute repair, final extraction and the
top's sign-off are still to come.

8. Repair of the routed top
===========================

The sixth run's detailed route ended clean (no violation in
``droute_drc.rpt``) in 1,405 s at 7.8 GB peak. The figures on the extracted
wires before any repair were these:

=============================================  ==========================
Figure, detailed route extracted               Value
=============================================  ==========================
setup WNS / TNS at SS                          -10.5 / -25.3 ps
hold WNS / TNS at FF                           -45.0 / -19,539.0 ps
slew and capacitance violations                53
=============================================  ==========================

The postroute stage of that make run stopped in its hold repair::

    [ERROR RSZ-0025] max utilization reached.

The stage used the level's placement cap of 70%, while the resizer counts
the slices, about 77% of the core, in its utilization. The tree stage had
the same cause and already used a cap of its own (90%), which the postroute
stage now takes at the top.

A scratch copy of that run, with the 90% cap, repaired in about two
minutes: 25 buffers on 19 slew nets, setup from -10.5 to +8.1 ps at SS by 55
resized cells, and 3,964 hold buffers on 1,508 endpoints, after which the
resizer read -6.5 ps of hold on the new, still unrouted nets. Its
incremental global route of the changed nets then ran for 40 minutes
without ending, inside the global router's maze routing, and was stopped.
The repair on the top's global route had been stopped after more than 25
minutes of such rerouting (``runs/top_route.rst`` section 7).

The hold endpoints fall into these groups, read on the extracted detailed
route at FF with the sign-off constraints, 1,135 endpoints in the
functional mode (the repair, which frees the scan enable, counted 1,508):

==========================================================  =========  ==========
Startpoint                                                  Endpoints  Worst (ps)
==========================================================  =========  ==========
``wt_tdata``, ``wt_tuser``, ``wt_tvalid``, ``wt_tlast``     465        -45.0
``act_data``, ``act_token``, ``act_valid``                  51         -41.0
slice outputs to top registers (``u_slice_1``, 2, 5, 6)     348        -39.2
``u_reduce`` registers                                      250        -20.1
``u_csr`` registers (``ctrl_clk``)                          13         -22.2
other                                                       8          -8.7
==========================================================  =========  ==========

The input ports show the cause most plainly. At the tree stage
``wt_tdata[454]`` met hold by 2.0 ps. Routed, its M7 port wire took 20.0 ps
where placement had estimated 37.4 ps, and its input buffer 24.4 ps instead
of 32.6 ps, while the capture register's late clock at FF stood 63 ps after
the early clock of the reference register that the port delays count from
(451.1 and 514.2 ps), against 55 ps at the tree stage. Most of that gap is
the 5% derate on each side of a latency of about 480 ps at FF, which no
common path removes between a port's reference and its register. The
registers' latency is set by the farthest slice pin, which must be clocked
one slice latency (273 ps at SS) ahead of them and is 433 ps from the
earliest feed point at SS.

A second scratch run repaired the same way and then routed the whole top
again, global and detailed. Its global route ran for 35 minutes in the maze
routing and was stopped. A third allowed the kit's delay cells
(``HB*xp67``) in the hold repair: the resizer inserted 473 of them, stopped
at -43.2 ps with RSZ-0064 (unable to repair all hold checks within margin),
and the full global route after it again ran for over 20 minutes. A global
route of the same detailed-routed database with its wires removed and no
repair took 47 s, and one after the slew repair alone (25 buffers) took
64 s, so the hold repair's cells are what the global router could not
place routes for. Which of their pins it could not reach was not found.

The top's routed repair therefore leaves hold alone
(``postroute_repair_hold 0``), keeps its slew, load and setup repair, and
routes the changed nets incrementally.

9. Seventh run
==============

The seventh run is a make run from synthesis at 8 threads with these
changes: the routed repair's utilization cap of 90%, the kit's delay cells
allowed in the tree stage's hold repair (``hold_cells``), no hold repair on
the routed top, and the slice of the fourth build (Slice outline record,
section 5). The table gives each stage's time, peak memory and timing from
the flow's own reports (setup at SS, hold at FF).

==================  ==========  ==========  ==========  ==========
Stage               Time (s)    Peak (GB)   Setup (ps)  Hold (ps)
==================  ==========  ==========  ==========  ==========
synthesis           27          0.3         n/a         n/a
floorplan and pdn   52          0.9         n/a         n/a
gplace              308         1.6         n/a         n/a
resize and repair   311         0.9         n/a         n/a
dplace              218         3.0         n/a         n/a
cts                 463         3.5         +5.0        +3.7
groute              439         5.3         -48.5       -26.9
droute              1,436       7.9         -76.1       -40.6
postroute           1,160       12.7        +5.0        -40.6
final               392         7.0         -24.2       -40.5
==================  ==========  ==========  ==========  ==========

The droute row gives the figures of the postroute stage's extraction before
its repair, and the postroute row those after its repair on the same
extraction. The global route had no overflow after three extra iterations,
and the detailed route ended with no violation. With the delay cells, the
tree stage's hold repair met its 5 ps margin on 1,827 endpoints with 75
cells, against 2,248 buffers in the sixth run. The routed repair inserted
26 buffers on 20 slew nets and resized 81 cells for setup, and changed 90
cells and 187 nets in all, routed again with no violation.

The final extraction reads -24.2 ps of setup at SS on ``wt_tdata[119]``.
The path shows how little an input port leaves between its two checks::

    787.7  1276.7   clock network delay (propagated), input external delay 489.0
     91.1  1367.8 v wt_tdata[119] (in)
     64.3  1432.1 v input6440/Y (BUFx4_ASAP7_75t_SL)
    108.2  1540.3 v hold10421/Y (HB4xp67_ASAP7_75t_R)
    672.4  1561.4   clock network delay (propagated), capture
                     -24.2   slack (VIOLATED)

The reference register's late clock (787.7 ps) stands 115 ps after the
port register's early clock (672.4 ps), most of it the 5% derate on either
side of a latency of about 730 ps, and the delay cell that the tree stage
put in for hold adds 108 ps at SS. At FF the same derate leaves about 45 ps
of hold to make up on every input port. The register latency is set by the
farthest slice pin, which must be clocked one slice latency ahead of the
registers and lies 433 ps from the earliest feed point at SS.

A scratch run from this run's placement raised the tree stage's hold margin
to 45 ps with the delay cells and to 40 ps with buffers alone. In both the
resizer stopped early with RSZ-0064 (10 and 1,258 cells), and with buffers
the tree stage ended at -27.8 ps of hold, worse than with the 5 ps margin,
so neither run was taken further.

10. Sign-off of the seventh run
===============================

``signoff run signoff/kvp_top.toml -j 10`` ran every check but ``drc`` on the
seventh run's build, with the slice of the fourth build, in 57 minutes::

    SIGNOFF FAIL kvp_top (not signed off): 22 passed; failed: goals; open: ir,
    slack, clocks, electrical, levels, record; not applicable: frozen,
    antenna, rebuilt, faults; not run: drc

Goals and record failed on their stale pending rows and runs/signoff.csv's
figures of the banded floorplan. The die area goal is met (239,553 um2
against 245,000 um2), its row is removed, and the record now holds this
run's main figures. The open classes are given in the table.

===========  ==============================================================
Check        Result
===========  ==============================================================
slack        setup -11.3 ps at SS (``wt_tdata[119]``, 2 endpoints); hold
             -57.1 ps at SS, -51.3 ps at TT, -51.2 ps at FF (685 endpoints
             at FF), worst on the ``wt_tdata`` inputs
clocks       3 of 775 port registers up to 50.0 ps off the mean at SS (bar
             44.45 ps)
electrical   5 pins over the slew limit at SS, worst 340 ps
             (``u_act_bcast/_430_/Y``)
ir           20.5% on VDD, 15.0% on VSS (bar 1.5%)
levels       the slice's sign-off run in the build had ended FAIL
===========  ==============================================================

Equivalence, RTL, the bench, coverage, mutants, gate-level simulation,
crossings, LVS, routing, placement, the grid, power (514.7 mW at TT with
each slice counted at its own run's 62.51 mW) and every constraint check
passed.

The IR map splits into two causes. On VDD the spine's top row alone read
144 mV, against about 17 mV in the rows below it. Its rail lies on the edge
of the 0.54 um halo around the slices, where the core grid was cut, and
kept 25 vias. With the core grid stopped at half the halo, a trial of the
power grid stage gives that rail and the spine's bottom VDD rail 478 vias
each. On VSS, and on VDD away from that row, the worst nodes are the slices
themselves at 58 to 105 mV. Sign-off now counts each slice with its own
run's power, so about 0.71 A reaches the slices through the M7 straps and
their vias to the slices' M6 pins, with no grid above M7. The banded
floorplan's run counted the slices only as their Liberty states and read
1.99%. A mesh on M8 and M9 over the whole die, fed at the bumps, is the
fix that follows. It is not built yet.

The project's own checks on the same build gave these results.

==================  ======  ======================================================
Check               Result  Detail
==================  ======  ======================================================
check-final         pass    keep-out clean, utilization and SLVT share in range
scan-shift-top      pass    4 chains, 28,914 shift cycles, 0 wrong bits
clock-slew-top      fail    10 pins over 60 ps at SS, worst 64.1 ps at
                            ``clk_feed_slice_u_slice_0_0/A``
port-paths          report  8 input buses miss hold at FF, ``wt_tdata`` worst
                            at -40.5 ps hold and -24.2 ps setup (flow's
                            extraction)
eco-provisions      pass    slice: 126.4 ps on ``kvp_quant_round`` at SS, 354.6
                            um2 free, 46 spares
==================  ======  ======================================================

``make flat-timing`` ran whole on the same build, in the six modes and
corners, and failed in each, as the table gives (ps, from
``build/flat_timing/summary.txt``).

======  ======  =========  =========  =========  ==========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS
======  ======  =========  =========  =========  ==========
func    SS      -14.3      -60.7      -99.5      -26,105.9
func    TT      +108.4     0          -79.3      -23,493.3
func    FF      +149.1     0          -70.4      -23,669.2
shift   SS      +4,454.3   0          -99.5      -26,105.9
shift   TT      +4,622.8   0          -79.3      -23,493.3
shift   FF      +4,675.1   0          -70.4      -23,668.8
======  ======  =========  =========  =========  ==========

Every hold miss at the head of the reports is a ``wt_`` input. Flat, the
input delays count from a reference register whose early clock stands
151 ps before the port register's late clock at SS (633.9 and 785.3 ps for
``wt_tdata[385]``), against 115 ps in the top's own run. The slices'
registers join the flat mean that picks the reference register, which is
the likely cause; it was not traced further. The setup miss
runs from ``u_sched/stage_data[0]`` into ``u_slice_7/cmd_lat_addr_q[0]``.

The slice's whole sign-off run on the same slice build, after the record
and pending corrections of the Slice outline record, section 5, ended::

    SIGNOFF PASS kvp_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with which the top's levels check passes (run alone, its only failing item
was the pending row, now removed). The IR sum of both levels
(``scripts/ir_sum.py`` on the two runs) is 21.19% on VDD and 15.54% on VSS,
against 3%.

11. Scratch run of the next tree
================================

A scratch copy took the seventh run's placement through the tree stage of
commit 11d1f18 (leaves at most 20 um across the strip, LVT delay cells
only) at 2 threads, and through global and detailed route and the routed
repair at 4 threads. It is a trial, not a build of the committed flow, and
its figures are the flow's own.

=============================================  ==============  ==============
Figure                                         Seventh run     Scratch run
=============================================  ==============  ==============
tree stage setup / hold                        +5.0 / +3.7     +17.6 / +2.0
hold cells inserted after the tree             75              2,185
worst clock pin slew after the tree            62.9 ps         49.7 ps
global route setup / hold                      -48.5 / -26.9   -41.4 / -31.7
worst clock pin slew on the global route       62.8 ps         59.1 ps
extracted detailed route setup / hold          -76.1 / -40.6   -5.1 / -41.9
=============================================  ==============  ==============

The leaves cured the tree's slew, and setup on the routed top came out 71 ps
better, but hold on the routed top is where it was, so the LVT delay cells
alone do not open the input ports' window. The routed repair's detailed
route of the changed nets stopped once on DRT-1231 (a pin of
``u_reduce/stored[491]`` without an access point), rerouted that net as the
stage provides, and then ended its iterations with 538 violations, so the
stage failed and the run went no further.

12. Supply mesh on M8 and M9
============================

The top's grid of commit e30ed97 adds a mesh on M8 and M9 over the whole
core, slices included, and moves the block's supply pins to M9; the feed
points of commit 93d58b0 stand on 16 um pads on M9 (Specification, section
11). pdngen built the grid from the seventh run's floorplan in a few
seconds, with every shape of both nets connected. The table gives its
shapes.

=======  ===========================  ====================================
Layer    Straps                       Vias onto the layer below
=======  ===========================  ====================================
M8       52 a rail, 1.6 um, pitch     V7: 4,151 arrays on VDD and 4,108 on
         5.4 um, horizontal           VSS, 7 x 20 cuts at 0.08 um
M9       157 on VDD and 158 on VSS,   V8: 8,164 arrays on VDD and 8,216 on
         1.6 um, pitch 5.4 um         VSS, 14 x 14 cuts at 0.114 um
=======  ===========================  ====================================

No build of the flow has this grid yet. The figures below come from a trial
database: the seventh run's routed top with its supply wiring and pins
replaced by those of the new grid database. Its signal wiring was routed
against the older grid, which ended the spine's outer M5 straps 0.54 um
short of where the current grid ends them.

Static drop
-----------

``signoff run`` of a scratch copy of ``signoff/kvp_top.toml`` with
``--only ir`` on the trial database, with the slices counted at the 62.51 mW
of their own sign-off run, read the figures in the table (1410 s). The run
folder was ``build/signoff/ir_trial2``.

======  ===================  ==============================================
Rail    Drop                 Worst node
======  ===================  ==============================================
VDD     3.22%, 22.5 mV       ``u_slice_0`` (103.875, 223.107)
VSS     3.63%, 25.4 mV       ``u_slice_4`` (103.875, 58.617)
======  ===================  ==============================================

Both rails are over the top's 1.5% (10.5 mV), against 20.5% and 15.0% on the
M7 straps alone (section 10). The solver takes each slice as one node at its
middle, and the worst node of each rail is a slice. The largest currents of
VDD, 4.0 to 4.6 mA, run in the V6 arrays between the M7 straps and the
slices' M6 pins next to the slices' spine edges and in the M8 straps over
the slices. The spine's cells see at most 6.3 mV on VDD (``u_sched/_2308_``)
and 4.4 mV on VSS (``rebuffer8999``). The
figures show the drop at every node, white at none and dark red at the
rail's worst, each slice as one pixel at its middle.

.. figure:: kvp_top_mesh_drop_vdd.png

   VDD drop, 0 to 22.5 mV, sign-off run ``build/signoff/ir_trial2`` on the
   trial database (``scripts/drop_map.py``)

.. figure:: kvp_top_mesh_drop_vss.png

   VSS drop, 0 to 25.4 mV, the same run

A first run on the same database counted the slices at 0 mW, since its build
folder held no slice sign-off run, and read 0.87% on VDD and 0.61% on VSS
from the top's own 14.6 mW. It shows only that the mesh carries the spine's
own current, and its figures are not the top's.

Layout rules
------------

The trial database was streamed as the flow streams its GDS
(``def2stream.py`` with the slice's GDS), and three 40 x 40 um clips of it,
flattened to M5 and above, ran through the kit's deck
(``asap7.lydrc``). Markers within 0.6 um of a clip's edge, where the clip
cuts shapes, are left out, as sign-off leaves them out of its windows. The
table gives the markers inside the clips.

=====================  ===============  ==============  ==============  ==========
Rule                   Slice edge       Spine           Die corner      Judged
=====================  ===============  ==============  ==============  ==========
V7.M8.AUX.2            7,924            8,036           7,857           no
V6.M7.AUX.2            324              336             315             no
V5.M6.AUX.2            252              948             596             no
M5.S.5                 0                10              0               no
M5.S.1                 2                0               0               yes
M5.AUX.3               2                0               0               yes
=====================  ===============  ==============  ==============  ==========

The clips are (190, 150) to (230, 190), with the corners of ``u_slice_0``
and ``u_slice_1`` and the channel between them over the spine's north edge;
(400, 120) to (440, 160) in the spine; and the die's north-east corner,
(811.472, 241.34) to (851.472, 281.34), where the straps end. No rule on M8,
M9 or V8 fires, and V7 breaks only V7.M8.AUX.2, which sign-off does not
judge, as it does not judge the same rule of the lower grids' arrays.

The two judged rules fire at (195.4, 167.15), where the spine's outer VDD
M5 strap now ends at 167.153 and, in the trial database, overlaps a signal
wire on M5 at x = 195.408 and stands 12 nm from another at x = 195.504. In
the seventh run's GDS the same strap ends at 166.613 and the same window has
no M5 marker. The markers come from the older routing under the newer lower
grid, not from the mesh, and a build routes against the grid it has.

Grid trials against the check's model
-------------------------------------

The current files of that run show how the check draws a slice's power. Of
the 90 mA of VDD into ``u_slice_7``, 68 mA enters through the 21 V6 arrays
of the one M7 strap column nearest the slice's middle (x = 747.4 um), and
the rest through the columns beside it. The check takes each slice's
62.51 mW at one node at its middle, so the drop it reads is that of the
whole slice's current converging on one point of its M6 pins, which the
slice's own run, with its cells' currents where the cells are, does not
see. Two further trials tested how much of it the grid can take. Each
replaced the supply wiring of the same routed database with that of a new
grid database and ran the same check.

=====================================================  ================  ================  ==========================
Grid                                                   VDD               VSS               Run folder
=====================================================  ================  ================  ==========================
mesh, V6 arrays at a cut pitch of 0.34 x 0.08 um       3.22%, 22.5 mV    3.63%, 25.4 mV    ``ir_trial2``
as above, V6 arrays at 0.078 x 0.08 um (A)             2.99%, 20.9 mV    3.42%, 23.9 mV    ``ir_trial_a``
A, and M7 straps at 5.4 um over the slices (B)         2.41%, 16.9 mV    2.46%, 17.2 mV    ``ir_trial_b``
=====================================================  ================  ================  ==========================

Trial A puts 21 cuts in each full V6 array instead of 6; its largest array
then carries 2.3 mA. Trial B doubles the M7 straps over the slices and
takes about 333 more of the 3,167 M7 tracks over a slice (26% blocked
instead of 13%), which the north and south port lanes would have to route
around; its routability and its clearance to the slices' M7 pins were not
checked. The kit's deck on a 40 um clip of each grid at the edge of
``u_slice_4`` and ``u_slice_5`` fired no rule outside those that stock
blocks break too, and fired V6.S.1-2-3 on a cut added 44 nm from another.
Neither trial comes near 1.5%. Trial A is commit d10313f on the grid
script, which no build has used yet.

13. Eighth run
==============

Input ports at the seventh run
------------------------------

A per-port reading of the seventh run's extracted top (setup at SS, hold at
FF, the flow's SDC, one corner a session) put numbers on the input ports'
window. Of the 512 ``wt_tdata`` inputs, 310 missed hold at FF (worst
-40.5 ps, median -4.8 ps) with a median setup slack of +126.6 ps at SS.
With each picosecond of hold at FF costing about two at SS in a delay
cell, every input but two had the room to meet both. The two were
``wt_tdata[119]`` and ``[246]``, which held the tree stage's RVT delay cell
(108 ps at SS) and met hold by 82 and 78 ps.

The same reading on the tree stage's database, with its placement
estimates, showed why the tree stage's repair fell short. It read the
weight inputs' hold a median 27.9 ps better than the extracted top, and
their setup 29.1 ps worse, because it takes each port net at the kit's mean
wire RC while the net runs on M7 at 40% of its resistance. On the global
route's parasitics the median error was 0.2 ps, between 24.0 ps pessimistic
and 14.5 ps optimistic (5th and 95th percentiles).

Changes
-------

The run is a make run of the flow of commit 7b76068 at 8 threads, with the
mesh of section 12. Against the seventh run:

- Each chain that hangs on a trunk or tree buffer starts with a repeater
  beside that buffer, and repeaters stand every 50 um instead of 60 um.
- The tree stage repairs setup on placement estimates, routes the legal
  placement globally, and repairs hold on that route's parasitics with a
  margin of 15 ps, read back from a SPEF. The routing stage then routes
  again from scratch.
- The routed repair keeps 20% of slew and load margin, and a new stage,
  ``posthold``, repairs the hold that is left with delay cells on the
  extracted wires of the routed repair.
- When the routed repair's incremental detailed route leaves violations,
  every signal wire is removed and the whole top is routed again on its
  guides.

The first form of the hold repair ran on the global route itself. The
resizer then reroutes every net that it changes, and its first pass over
4,671 endpoints had not ended after 10 minutes (scratch run of the tree
stage from the seventh run's placement), so the stage now reads the route's
parasitics from a SPEF. The routed repair of this run first failed on its
own check that hold at FF got no worse (-23.2 to -24.4 ps), which its setup
repair had cost; a level whose hold is repaired by the posthold stage is no
longer failed for that.

Stages
------

The table gives each stage's time and peak memory from the run's
``*.time`` files, and the flow's own timing figures (setup at SS, hold at
FF).

==================  ==========  ==========  ==========  ==========
Stage               Time (s)    Peak (GB)   Setup (ps)  Hold (ps)
==================  ==========  ==========  ==========  ==========
synthesis           32          0.3         n/a         n/a
floorplan and pdn   47          0.9         n/a         n/a
gplace              333         1.6         n/a         n/a
resize and repair   300         0.9         n/a         n/a
dplace              325         4.4         n/a         n/a
cts                 737         6.6         -19.1       +5.1
groute              593         6.8         -38.6       -21.9
droute              1,793       9.2         -64.3       -23.2
postroute           1,564       14.2        +6.3        -24.4
==================  ==========  ==========  ==========  ==========

The tree stage's hold repair inserted 4,556 cells (RSZ-0064 at the end),
and the legalizer then moved 1,093 of them from the port pins over the
slices onto the spine. The global route had no overflow on any layer, and
the detailed route ended with no violation. The droute row gives the
figures of the routed repair's extraction before its repair.

The routed repair inserted 162 buffers on 118 slew and load nets and
resized 41 cells for setup, and its incremental detailed route ended with
no violation. Its extraction of the finished database (the posthold stage's
first step) read -32.2 ps of setup at SS on 13 weight inputs, which carry
up to four of the tree stage's RVT hold buffers, and -23.4 ps of hold at FF
on 201 endpoints, all weight inputs.

Posthold stage
--------------

The posthold stage did not finish in this session. Three attempts on the
routed repair's database showed three tool limits in turn:

- Hold repair with the incremental global route open: the resizer routed
  each delay cell's nets as it inserted it (``updateDirtyRoutes`` under
  ``makeHoldDelay``), and had not ended its first pass after 10 minutes.
- The resizer's own buffer removal in the setup repair crashed
  (``UnbufferMove``, in ``stitchTrees``), and ``remove_buffers`` on the
  surplus hold buffers stopped on the incremental route (GRT-0703).
- Without the incremental route open, the resizer crashed in the router's
  callback on its first flavour swap (``addDirtyNet``).

The committed stage (commit 65eeef6) repairs setup with the incremental
route open and buffer removal off, closes it, repairs hold on placement
estimates over the extracted wires, and opens it again for the changed
nets. Run by hand on this database, it took setup from -32.2 to +0.1 ps at
SS by resizing 58 cells (26 of them flavour swaps) and hold from -23.4 to
+2.7 ps at FF, on the flow's extraction, and its global route of the
changed nets ended. Its incremental detailed route went from 866 to 14
violations, all shorts on M6, in four iterations over 40 minutes, and was
stopped to leave time for sign-off. The routed repair's database went on
to the final stage instead, by hand with ``ROUTED_STAGE=postroute``.

14. Sign-off of the eighth run
==============================

``signoff run signoff/kvp_top.toml -j 12`` ran on the eighth run's final
database with every check but ``drc``, ``bench``, ``coverage`` and
``mutants``. The last three judge the RTL, which did not change since the
seventh run's sign-off passed them, and ``make ci`` runs them on every
commit. The table gives the results.

===========  ======  ==============================================================
Check        Result  Detail
===========  ======  ==============================================================
slack        open    setup -20.2 ps at SS (``wt_tdata[116]``, 6 endpoints); hold
                     -25.9 ps at SS, -27.0 ps at TT, -31.7 ps at FF (265 endpoints
                     at FF), every one a ``wt_tdata`` input
electrical   open    1 pin over the slew limit at SS, ``max_cap16363/Y`` at
                     379.8 ps, a buffer of the routed repair
clocks       pass    port registers within 44.45 ps of the register mean at SS, TT
                     and FF, clock pins within the slew limit
ir           open    3.22% on VDD (22.5 mV) at ``u_slice_0``, 3.63% on VSS
                     (25.4 mV) at ``u_slice_4``, both at the slice's middle
===========  ======  ==============================================================

Equivalence, RTL, structure, crossings, gate-level simulation, placement,
macros, the grid, LVS (with the M8 and M9 mesh), power, corners,
parasitics, sdc, constrained, exceptions, routing and levels passed. The
run ended::

    SIGNOFF FAIL kvp_top (not signed off): 20 passed; failed: clocks, goals,
    record; open: ir, slack, electrical; not applicable: frozen, antenna,
    rebuilt, faults; not run: bench, coverage, mutants, drc

Clocks failed only on its pending row, which no longer covered a miss and is
removed. Goals found no bench figures, since the bench was left out, and
record compared the run with the seventh run's figures in
``runs/signoff.csv`` (cell area 5,734.5 against 5,377.7 um2, hold -31.7
against -57.1 ps), which a whole run with ``--record`` replaces.

The project's own checks on the same database gave these results.

==================  ======  ======================================================
Check               Result  Detail
==================  ======  ======================================================
check-final         pass    keep-out clean, utilization 79.4%, SLVT share 0.7%
scan-shift-top      pass    4 chains, 28,914 shift cycles, 0 wrong bits
clock-slew-top      pass    6 mode and corner runs, worst 56.5 ps at SS
                            (``u_sched/tile_base[2]``), none over 60 ps
port-paths          fail    5 input buses miss hold at FF or setup at SS,
                            ``wt_tdata`` worst at -23.4 ps hold and -32.2 ps
                            setup on the flow's extraction
==================  ======  ======================================================

The port-paths script now fails when an input bus misses on the extracted
layout; this run is the bad input on which it is seen to fail.

The IR figures equal those of the trial database of section 12, as the check
draws each slice at one node at its middle (section 12). The IR sum of both
levels is 3.87% on VDD and 4.20% on VSS, from this run and the slice's 0.65%
and 0.57%.

Flat timing
-----------

Flat timing now counts the top's ports from the register that the top's own
sign-off chose in each mode and corner (``u_reduce/stored[905]`` for
``clk`` and ``u_csr/addr_q[1]`` for ``ctrl_clk`` at SS), through a run-time
copy of each SDC. Before, the slices' registers set the flat mean and moved
the reference 151 ps off the port registers at SS (section 10). In ``func``
at SS it reads hold -25.9 ps on the ``wt_tdata`` inputs, as the top's own
run does. It also reads setup -170.5 ps on a path inside ``u_slice_0``
(``u_tile/column_sum[0]`` to ``u_upsum/psum_data[5]``), with a data path of
1,001 ps that the slice's own sign-off does not show; its cause was not
traced. The other five modes and corners were still running when this was
written, so ``make flat-timing`` has not run whole on this build.
