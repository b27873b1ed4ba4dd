=============
Slice outline
=============

1. Outline
==========

The signed-off slice of ``slice_signoff.rst`` section 6 was routed at 47.9%
of its core (die 210.924 x 117.720 um, 24,830 um2), because its outline took
an allowance of 18% for the clock tree, repair and hold buffers, while the
routed cells grew only 4.2% over the scan netlist. The floorplan stage now
takes the measured growth (4.2%) and the measured tap share (1.2%), which
gives a core of 201.582 x 112.050 um and a die of 202.662 x 113.130 um
(22,927 um2, 1.79:1). The derivation is in the specification, section 10.1.

The table gives utilization, cells and macros over the core, as the
project's floorplan and final checks read it on each stage of the run below.

==============================  ===========  ==================================
Stage                           Used         Check
==============================  ===========  ==================================
global placement                51.5%        floorplan check, 48.8 to 54%
routed and repaired             51.9%        floorplan check on ``postroute``
final, without fill             51.9%        final check, 50 to 54%
==============================  ===========  ==================================

2. Runs
=======

Three builds of the slice at the new outline ran, each with 8 threads. The
first passed 20 checks of a whole ``signoff run`` and failed nine: the spare
gates' tie cells and tie nets shared their names (``spare_tie_0``), and Yosys
stopped on the written netlist::

    ERROR: Cannot add cell `\spare_tie_0' because a signal with the same name
    was already created

which failed rtl, structure, crossings, equiv, power, ir and gatesim, and left
the six tie nets without parasitics. The nets are now named ``spare_low_N``.
The project's clock slew check (``make clock-slew``) then found every macro
clock gate's output at about 71 ps at SS, over the tree's 60 ps, although
the gate is already the kit's strongest (``ICGx5``). Each gate now drives its
macro pin through a ``BUFx16f`` beside it, inserted before the tree is built.
The third build, with both changes, is the one in ``build/kvp_slice``. On it
the clock slew check passes in both modes at every corner::

    func   ss  pass  5088 pins, worst 57.8 ps at u_tile/product[3][3]$_DFF_P_/CLK, 0 over 60 ps
    func   ff  pass  5088 pins, worst 38.8 ps at u_tile/product[3][3]$_DFF_P_/CLK, 0 over 60 ps
    clock_slew: PASS, 6 mode and corner runs clean

The table gives the flow's own figures of that build (setup at SS, hold at FF,
on the estimate up to global route and on extracted wires after it).

==============  ===========  ===========  ============  ===========
Stage           Setup WNS    Hold WNS     Time          Peak memory
==============  ===========  ===========  ============  ===========
tree            -12.3 ps     +12.7 ps     152 s         2.2 GB
global route    -1.5 ps      +9.8 ps      398 s         2.9 GB
detailed route  +7.1 ps      +1.3 ps      589 s         9.2 GB
postroute       +7.1 ps      +8.3 ps      474 s         10.8 GB
final           +7.1 ps      +8.3 ps      166 s         3.1 GB
==============  ===========  ===========  ============  ===========

The postroute stage repairs setup at SS with 5 ps of margin and hold at FF
with 8 ps, so that the slice keeps the 4 to 6 ps by which flat timing reads a
block's hold worse than the block alone. It added, resized or moved 14
cells, four of them hold buffers, and rerouted 28 nets with no violation.

3. Sign-off
===========

``make signoff-slice`` ran the whole ``signoff run signoff/kvp_slice.toml``
on that build. It ended::

    SIGNOFF FAIL kvp_slice (not signed off): 27 passed; failed: electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` still held the old
outline's figures; the file now holds this run's. The electrical miss is
real::

    fail slew/func/FF: 7 pins over; worst u_upsum/_12027_/B 0.3262 ns (at most 0.32)

Seven loads of one net in ``u_upsum`` (``net6769``, 62 loads over 35 um,
driven by a ``BUFx24``) see 326 ps at FF. The driver's own slew is 16 ps; the
net's extracted wire holds 7.4 kOhm over 223 segments, so the slew comes from
the routed wire on the lower metals. The postroute repair found the net but
judges a new buffer without wire, so its count of seven stayed. The first
build, with the same placement up to the tree, passed electrical. The miss
stands in ``signoff/pending``; the fix is to split that fanout before
routing.

The table gives the run's main figures against the signed-off slice of
``slice_signoff.rst`` section 6.

=================================  =================  ==================
Figure                             Old outline        52% outline
=================================  =================  ==================
die                                24,830 um2         22,927 um2
core                               24,476 um2         22,587 um2
cell area                          6,613 um2          6,613 um2
setup WNS, worst mode and corner   +9.9 ps            +10.5 ps
hold WNS, worst mode and corner    +0.75 ps           +6.05 ps
power, workload at TT              62.48 mW           62.51 mW
wire length                        236,842 um         239,363 um
=================================  =================  ==================

DRC, LVS, routing, clocks, gate-level simulation and equivalence pass. The
static IR drop is 0.65% on VDD and 0.57% on VSS (bar 1.5%), at the weight
buffer's macro clock buffer, and the port registers stand 7.6 ps off the
register mean at SS (bar 44.45 ps). The ``die_area_um2`` goal of 23,000 um2 is met.

4. ECO provisions
=================

The project's ECO provisions check (``scripts/eco_provisions.tcl``) on the
third build read 354.6 um2 of free sites (98%) in the two strips along the
latent banks' pin edges, against 31.1 um2 for 250 cells of the stage's mean
size, 123.1 ps of setup slack at SS on the ``kvp_quant_round`` stage
(through ``u_quant_round/_2690_/A``, 100 ps required), and the 46 spare gates
and six tie cells beside the stage, 0.6 um on average and 2.5 um at most from
its nearest cell::

    eco_stage_slack        pass  123.1 ps through u_quant_round/_2690_/A at SS, at least 100 ps
    All ECO provisions met in build/kvp_slice/final.odb

5. Fourth build: slew margin on the global route
================================================

The slew miss of section 3 lay on one net, ``u_upsum/net6769``: 62 loads over
36 x 16 um, driven by a BUFx24 at the east end of its loads. The same net
read 144 ps of slew at its worst pin on the placement estimate, 240 ps on the
global route and 326 ps extracted after detailed routing, so the repair at
either estimate saw nothing to mend. The repair on the global route now keeps
30% of slew margin (``repair_design -slew_margin 30`` in ``flow/route.tcl``).
The slice was built again from its global route, at 8 threads::

    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.

The table gives the stages of the build (make, commit 6a5f31c's flow for the
slice).

==============  ==========  ===========  ==========  ==========
Stage           Time (s)    Peak (GB)    Setup (ps)  Hold (ps)
==============  ==========  ===========  ==========  ==========
groute          500         2.9          -1.5        +9.8
droute          720         9.2          n/a         n/a
postroute       617         10.7         n/a         n/a
final           215         3.1          +5.1        +8.4
==============  ==========  ===========  ==========  ==========

Timing in the table is the flow's own, setup at SS and hold at FF. The routed
repair found no slew or capacitance violation and changed 13 cells (hold
buffers) and 26 nets, and the detailed route ended with no violation.

``make signoff-slice`` on this build ended::

    SIGNOFF FAIL kvp_slice (not signed off): 27 passed; failed: electrical,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

Electrical failed only because its pending row no longer had a miss to
cover: every slew and capacitance item passed, the worst slew 288 ps at FF
(``u_tile/operand_buffer[1][10]/SE``, limit 320 ps). The row is removed.
Record failed because ``runs/signoff.csv`` held every figure of the earlier
run rather than the main figures that the check compares. The file now holds
this run's main figures. The run's figures against those of section 3 are
given in the table.

=================================  =================  ==================
Figure                             Third build        Fourth build
=================================  =================  ==================
setup WNS, worst mode and corner   +10.5 ps           +8.9 ps
hold WNS, worst mode and corner    +6.05 ps           +5.98 ps
slew, worst pin                    326.2 ps (FF)      288.0 ps (FF)
IR drop, VDD / VSS                 0.65% / 0.57%      0.65% / 0.57%
cell area                          6,613 um2          6,614.5 um2
wire length                        239,363 um         239,282 um
power, workload at TT              62.51 mW           62.51 mW
=================================  =================  ==================

The next whole run on the same build (``signoff run
signoff/kvp_slice.toml -j 4``, 46 minutes beside other runs) ended::

    SIGNOFF PASS kvp_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The ECO provisions check on this build read 126.4 ps of setup slack at SS
on the ``kvp_quant_round`` stage (through ``u_quant_round/_2707_/Y``, 100 ps
required), 354.6 um2 free in the strips beside the latent banks and the 46
spare gates beside the stage, 2.5 um at most from its nearest cell.
