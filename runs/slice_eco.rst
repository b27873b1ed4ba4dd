================================
Slice rounding ECO
================================

1. Change
=========

The ECO revision rounds each quantized element half to even instead of half
away from zero (Specification, section 2.3). The RTL change is
``eco/round_half_even.patch``, which ``make eco-rtl`` applies to a copy of the
RTL under ``build/eco/rtl``, so that ``rtl/`` and the base build stay as they
are. It adds the sticky bit to ``kvp_quant_round`` and rounds a tie up only
from an odd level. Both revisions agree everywhere but at a tie above an even
level, where the ECO's level is one lower.

The routed base is the fourth build of the slice at 52% utilization (Slice
at 52% utilization record, section 5), whose repair on the global route keeps
30% of slew margin. It holds the 46 spare gates and six tie cells beside
``u_quant_round``, whose tie nets are named ``spare_low_0`` to
``spare_low_5``. Its own sign-off run read setup slack +8.9 ps, hold slack
+5.98 ps and a worst slew of 288 ps at FF. ``flow/kvp_slice/eco.tcl`` edits
it in the stages that ``make eco-slice`` runs. The stages read whatever
``build/kvp_slice`` holds, and their content keys run them again when the
base is rebuilt.

2. Cone
=======

In the ECO's synthesis of the slice (``make eco-synth``, the flow's script)
the patched ``kvp_quant_round`` has 2,097 cells against the base's 1,611, so
replacing the module's cone would add far more than the 250 cells that the
Specification allows (section 13). The stage therefore keeps
the base cone and splices a correction in front of the 32 ``out_value``
registers, ``eco/kvp_quant_round_tie.sv`` with its flip stage
``eco/kvp_quant_round_flip.sv``. It takes the base's value, the QN outputs of
the magnitude, sign and shift registers, and the base's aligned bits (the
round bit and the kept level, magnitude bits shift-1 to shift+6). Only the
sticky bit, the even-tie test and the flips are new logic.

The aligned bits are found by simulation. The registers get 512 random
vectors, half of them ties, and every net in the fan-in of ``out_value`` is
evaluated from the Liberty functions. The stage first checks that the base
cone rounds half away from zero on 64 of the vectors, and, after the splice,
that the new ``out_value`` inputs round half to even on the same vectors.
All 32 aligned bits were found, each in inverted polarity, for example::

    Column 0 aligned bit 0: u_quant_round/_1187_, inverted
    Column 0 aligned bit 1: u_quant_round/_1114_, inverted
    Spliced cone checked against half-to-even rounding on 64 vectors

The cone is mapped by Yosys to the LVT cells of the slice's mapping library,
without the cells that the flow keeps out of mapping. The flip stage is
mapped as a module of its own, because mapped together with the sticky tree
the late aligned bits ended six levels deep and setup missed (runs 4 and 5
of section 5). The cone has no register, so no clock leaf or scan chain
changes.

3. Placement and spares
=======================

Each new cell is placed at the mean of the pins that it connects, with two
free sites on either side, and legalized with every other cell locked. The
legalizer moved no new cell more than 2.7 um. In the third build
``u_quant_round`` spans x = 71.6 to 176.6 um, with 90% of its 1,533 cells
between 76 and 125 um and their mean at 106.1 um. The free rows beside the
latent banks lie at x = 167.9 to 170.1 um and 180.5 to 182.7 um, about 60 um
east of that logic. Cells placed there in the first run missed setup by
704 ps on the long wires (section 5), so the stage no longer uses the strips.

A spare gate of the same function and pins within 40 um of a cone cell's
place serves it in place, except the cells that drive ``out_value``, since
the spares are the weakest sizes. The spares stand beside ``u_quant_round``
(0.6 um from its nearest cell on average, Slice at 52% utilization record,
section 4). The shift registers already drive the whole barrel shifter, so
the cone takes them through five buffers of its own.

The table gives the changes of run 8 on the fourth build, from
``eco_changes.txt`` and ``eco_route.txt`` of the ECO build and from the frozen
check of the sign-off run of section 7. Run 7 on the third build made the
same changes but for the frozen check's count, which read 439.

=====================================  ========
Change                                 Count
=====================================  ========
cells of the cone                      217
spare gates used in place              26
cells added (cone and shift buffers)   196
cells moved                            0
cells resized                          0
cells removed                          0
nets whose pins changed                408
nets with new wiring (frozen check)    442
=====================================  ========

The frozen check counts 34 rerouted nets beyond the changed ones. They are
most likely neighbours that the detailed router ripped up and routed again,
but they were not listed net by net.

4. Routing
==========

The changed nets are routed on the whole slice. The edit session removes the
fillers and starts an incremental global route, so that every other net keeps
the base's guides. After placement each of the 408 nets whose pins changed
loses its wires (``odb::dbWire_destroy``), and the incremental global route
ends with new guides for them, which the saved database keeps. A second
session reads that database alone, without timing views or parasitics, and
runs ``detailed_route``, which keeps every existing wire and routes the nets
that have none. A first pass that stops on DRT-1231 (a pin of an unchanged
net without an access point) would destroy that net's wires as well and
route again, but the routes of runs 7 and 8 did not need it. Both sessions
run at four threads (``ECO_THREADS`` in the Makefile), since the detailed
route repeats exactly only at a fixed thread count.

The route of run 8 took 864 s and 8.2 GB at its peak, of which pin access
took 286 s and the search and repair 551 s, and it ended clean in five
iterations::

    [INFO DRT-0199]   Number of violations = 784.
    [INFO DRT-0199]   Number of violations = 158.
    [INFO DRT-0199]   Number of violations = 93.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The route of run 7 on the third build took 825 s and 8.3 GB and ended clean
in four iterations.

Runs 2 to 6 routed the changed nets in a window of the slice instead, cropped
from its DEF with every net that crossed the window's edge held as fixed
special wiring, and spliced the window's wiring back into the database. The
router does not check corner spacing against special wiring, so the window
route of run 6 ended clean while sign-off found 18 corner-spacing markers on
M2 and M3 between rerouted nets and held ones, for example::

    Corner Spacing/M2: net7208 and u_quant_round/eco_net54 at 101.472 78.741 um

The whole-slice route checks every wire as the base's own route did, so the
window and its script are gone.

5. Timing
=========

Setup is at SS and hold at FF on the flow's extraction. The table gives the
worst slack of the 32 ``out_value`` inputs, the endpoints of every path that
the ECO changes, before the ECO (the base's SPEF) and after each run. Runs 1
to 6 stood on the earlier base of commit d8c3f90, run 7 on the third build at
52% utilization and run 8 on the fourth build of section 1.

=====  ===========================================================  ==========  =========
Run    Correction                                                   Setup (ps)  Hold (ps)
=====  ===========================================================  ==========  =========
base   none, earlier base                                           +114.9      +27.9
1      cells in the latent-bank strips, flips from the base's bits  -704.4      not read
2      cells at their connections, flips from the base's bits       -283.3      +45.6
3      flips from the kept level, buffered shift, new last cell     -47.0       +46.0
4      as 3, even-tie and flip signals kept in mapping              -22.2       +45.1
5      as 4, flip stage in a module that the reader inlined         -45.3       +45.6
6      flip stage mapped on its own, apart from the sticky tree     +38.7       +45.8
base   none, third build                                            +123.1      +26.2
7      as 6, routed on the whole slice                              +40.0       +46.5
base   none, fourth build                                           +126.4      +25.8
8      as 7                                                         +39.5       +45.8
=====  ===========================================================  ==========  =========

Run 1 is the first run, routed on the whole slice. In runs 2 to 5 the base's
value passed through the correction behind the late aligned bits, whose
kept-level chain ABC mapped deep, since it sees no arrival times. In run 8
the worst changed path runs, as in run 7, from a shift register through its
buffer, a spare ``AO21x1``, the sticky tree and the flips, 39.5 ps inside the
period::

    151.2  416.9 ^ u_quant_round/shift[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     91.3  508.2 ^ u_quant_round/eco_shift_buffer_4/Y (BUFx4_ASAP7_75t_L)
     81.2  589.4 ^ spare_AO21x1_3/Y (AO21x1_ASAP7_75t_L)
     ...
     38.8 1044.8 ^ u_quant_round/eco_957/Y (XNOR2x2_ASAP7_75t_L)
           39.5   slack (MET)

The slice's own worst slack after run 8 is +5.1 ps for setup and +7.5 ps for
hold on the flow's extraction, against +5.1 ps and +8.4 ps on the fourth
build's final stage.

6. Bench on the ECO revision
============================

The bench runs of the sign-off run of section 7 built the patched RTL and ran
every test with ``+rounding=even``, which selects the ECO's expected results.
All 14 bench items passed, ``rounding_ties`` among them. The merge of the
fourth build's flow changed none of the bench's inputs (the RTL, the patch,
the bench, the models, the expected data and ``scripts/bench_run.sh``), so
the bench was not run again on its own. The table gives the figures against
their bars (Specification, section 5).

=================================  ========  =======
Figure                             Bar       ECO
=================================  ========  =======
``down_cycles_per_token``          8,192     8,192
``up_cycles_per_vector``           1,024     1,024
``up_shared_cycles_per_vector``    256       256
``first_result_cycles``            48        44
=================================  ========  =======

``rounding_ties`` passes on each revision with its own results and must fail
on the other's. ``make rounding-ties-fault`` ran on the merged revision, and
both runs failed as expected, each with the number of even ties among its
cases::

    546 of 2560 result elements differ from tests/cases/rounding_ties_results_half_even.hex
    546 of 2560 result elements differ from tests/cases/rounding_ties_results.hex
    expect_fail: failed as expected

No source of either bench was newer than its binary, so the script ran both
binaries as built. The test's odd ties, near-ties, exact values, scale 0, the
all-zero block and the clamp at 127 round alike in both revisions and cannot
fail there: the tie at 127.5 rounds up to 128 in both, and both clamp it to
127.

7. Sign-off
===========

The whole ``signoff run signoff/kvp_slice_eco.toml`` ran once on the build of
run 8, with ``--record`` and four cores (``-j 4``), and ended in 45 minutes::

    SIGNOFF FAIL kvp_slice_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Electrical failed on one item alone, the pending row that covered run 7's
slew miss::

    fail pending/*: nothing fails under the pending row kvp_slice_eco:electrical: remove the row

Every slew and capacitance item passed in both modes at every corner, the
worst slew 288.0 ps at FF on ``u_tile/operand_buffer[1][10]/SE`` (limit
320 ps), which is the base's own worst pin, and the worst load 14.92 fF at
FF (limit 23.04 fF). The row was removed, and a run of the electrical check
alone, in a folder of its own, then passed all 13 of its items
(``SIGNOFF PARTIAL``, since the other checks were left out). No whole run
has followed the removal yet. The table gives the checks that did not pass
in the whole run.

===========  ===============  ==============================================================
Check        Result           Reason
===========  ===============  ==============================================================
electrical   fail             only its pending row, which no longer covered a miss; removed
record       not applicable   the run wrote the 17 figures and compared none
antenna      not applicable   the kit has no antenna rules
rebuilt      not applicable   no committed view is listed
levels       not applicable   the slice holds no hardened block
faults       not applicable   no fault is listed for the ECO slice
===========  ===============  ==============================================================

On the third build, the first whole run of run 7 failed on the base's slew
miss, on the loads of ``u_upsum/net6769`` (326.2 ps at FF), and the second,
with the miss on the pending list, ended OPEN with 29 checks passed. The fourth
build mends that net, and the ECO changes none of its pins.

The frozen check found the clock tree, pins, outline and placement of the
base unchanged, with 196 cells added and none moved, resized or removed,
and 442 nets rerouted, so the goal of at most 250 cells added or moved
passes. The routing check found no violation, short or open on 55,442 nets,
and the DRC deck found no marker in the 51 of the die's 252 windows that it
ran on (15,229 markers in 13 rules that stock blocks break too are not
judged). ``equiv`` proves the ECO netlist against the patched RTL's
synthesis, and ``rtl`` compares it with the patched RTL, where 456 of 14,683
points in ``u_tile`` rest on 20,000 random cycles. The bench, gate
simulation, coverage, mutants, slack at every corner, clocks, IR drop, LVS
and placement pass. The table gives the main figures against the fourth
build's own run (Slice at 52% utilization record, section 5).

=================================  =================  ==================
Figure                             Base               ECO
=================================  =================  ==================
setup WNS, worst mode and corner   +8.9 ps            +9.0 ps
hold WNS, worst mode and corner    +5.98 ps           +5.87 ps
slew, worst pin                    288.0 ps (FF)      288.0 ps (FF)
cell area                          6,614.5 um2        6,635.7 um2
utilization                        51.93%             52.03%
wire length                        239,282 um         242,415 um
power, workload at TT              62.51 mW           62.52 mW
IR drop, VDD and VSS               0.65% and 0.57%    0.65% and 0.57%
=================================  =================  ==================

The ECO's worst paths are port paths that it does not touch (``opd_data[19]``
for setup at SS, ``cmd_tile_last`` for hold at FF). Their differences from
the base's figures, 0.05 ps in setup and 0.11 ps in hold, were not traced.

8. Run and not run
==================

The stages ran as ``make eco-slice`` from commit 227726c at four threads, on
the fourth build as the base flow left it. Its postroute key names the
postroute script of commit 6a5f31c, which built it, and the merged script
differs from it only in settings of the top (the full reroute, the hold
repair switch and the hold cells), none of which the slice sets. To keep make
from building the base again, ``ECO_BASE`` was given as the base build's
absolute path, which no pattern rule of the Makefile matches. Every other key
of the base matched its inputs. The table gives each stage's time and peak
memory from its ``.time`` file.

=======================================  ========  =========
Stage                                    Time (s)  Peak (GB)
=======================================  ========  =========
edit, placement and global route         98        2.7
detailed route                           864       8.2
fill, final database and extraction      216       3.1
changed-path report                      72        2.1
Liberty views, SS, TT and FF             31 to 46  1.4
=======================================  ========  =========

The sign-off run took 2,696 s, with 9.0 GB in its largest process. Its rows
of ``runs/signoff.csv`` come from that run's record, and the base slice's
rows stand as they were.

Not run: the ECO top (``make eco-top``), since no routed top stands on the
current slice, and so ``signoff/kvp_top_eco.toml`` only passed
``signoff validate``. The spliced cone's self-check was not run on a wrong
cone to see it fail. The flow's own full-slice DRC was not run on the ECO
database, and the sign-off deck ran on a sample of 51 windows only. The ECO
provisions check (``make eco-provisions``) still measures the free strips
beside the latent banks, which the ECO no longer uses, and was run neither
on the fourth build nor on the ECO slice.

A second whole run, ``signoff run signoff/kvp_slice_eco.toml -j 4 --record``
at commit 8610045 on the ECO slice made again by ``make eco-slice`` from the
same base, followed the removal of the row and ended in 64 minutes::

    SIGNOFF PASS kvp_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It read setup +9.0 ps and hold +5.87 ps at the worst mode and corner, 196
cells added or moved, and 62.516 mW. The ECO top was built by hand on the
ninth top's first posthold layout (``flow/kvp_top/eco.tcl``) and its run
stopped when that layout was found to have open nets, so the ECO top has
still not been signed off.
