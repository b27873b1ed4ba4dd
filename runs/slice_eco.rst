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

The routed base is the slice of the flow of commit d8c3f90 with the 46 spare
gates beside ``u_quant_round``, copied from its build (``final.odb``, setup
WNS +5.0 ps at SS, hold +8.3 ps at FF on its own extraction).
``flow/kvp_slice/eco.tcl`` edits it in the stages that ``make eco-slice``
runs.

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
free rows beside the latent banks lie about 60 um east of the rounding stage
in this base (``u_quant_round`` spans x = 71 to 177 um, mean 106 um, and the
strips are at x = 168 and 181 um), and cells placed there in a first run made
the changed paths miss setup by 704 ps on the long wires, so a cell goes into
a strip only where one lies within 20 um of its place, which none did. A spare
gate of the same function and pins within 40 um serves a cone cell in place,
except the cells that drive ``out_value``, since the spares are the weakest
sizes. The shift registers already drive the whole barrel shifter, so the
cone takes them through five buffers of its own.

The table gives the changes of the final run, from ``eco_changes.txt`` of
the ECO build.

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
nets with new wiring                   496
=====================================  ========

The 88 nets with new wiring beyond the changed ones are neighbours that the
router moved. The base names each spare tie cell and its net alike
(``spare_tie_0``), which Yosys cannot read back from the written netlist, so
the ECO renames the four tie nets ``spare_low_0`` to ``spare_low_3``, the
names that the flow now gives them.

4. Routing
==========

The detailed router needs about 9 GB on the whole slice however few nets it
routes (9.6 GB in a first run of this ECO, over the machine's limit of 6 GB),
so the changed nets are routed in a window. The stage writes the placed
slice as DEF with the base's guides and the changed nets' new guides from an
incremental global route, and ``flow/kvp_slice/eco_window.py`` crops it to
the box of every cell on a changed net
box plus 15 um: the cells that touch the box, the nets wholly inside it as
routed nets that the router may rip up, every net that crosses its edge as
fixed special wiring, and routing blockages outside it. The router's wiring
of every net that it changed is then rebuilt in the placed database with the
wire encoder. The window of the final run held 17,772 cells, 15,846 movable
nets and 1,607 held nets.

Without the base's guides the window routes converged slowly (188
violations after 12 iterations). With a 3 um margin a short remained between
a changed net and a scan net that crossed the window's edge, and two passes
that rerouted the changed net did not clear it, so the margin is 15 um. The
final route took 502 s and 2.8 GB and ended clean after five iterations::

    [INFO DRT-0199]   Number of violations = 784.
    [INFO DRT-0199]   Number of violations = 229.
    [INFO DRT-0199]   Number of violations = 217.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

A DEF read back into a fresh database named the cells differently for the
parasitics reader (STA-1650 on every SPEF line that named an instance, and
20.7 ps of false hold misses), so the wiring goes into the placed database
itself.

5. Timing
=========

Setup is at SS and hold at FF on the flow's extraction. The table gives the
worst slack of the 32 ``out_value`` inputs, the endpoints of every path that
the ECO changes, before the ECO (the base's SPEF) and after each run.

====  ===========================================================  ==========  =========
Run   Correction                                                   Setup (ps)  Hold (ps)
====  ===========================================================  ==========  =========
base  none                                                         +114.9      +27.9
1     cells in the latent-bank strips, flips from the base's bits  -704.4      not read
2     cells at their connections, flips from the base's bits       -283.3      +45.6
3     flips from the kept level, buffered shift, new last cell     -47.0       +46.0
4     as 3, even-tie and flip signals kept in mapping              -22.2       +45.1
5     as 4, flip stage in a module that the reader inlined         -45.3       +45.6
6     flip stage mapped on its own, apart from the sticky tree     +38.7       +45.8
====  ===========================================================  ==========  =========

Run 1 is the first run, routed on the whole slice. In runs 2 to 5 the base's
value passed through the correction behind the late aligned bits, whose
kept-level chain ABC mapped deep, since it sees no arrival times. In run 6
the worst changed path runs from the shift register through the sticky tree
and the flips, 38.7 ps inside the period. The slice's own worst slack after
run 6 is +5.0 ps for setup, the base's port path, and +6.0 ps for hold
(base +8.3 ps), both on the flow's extraction.

6. Bench on the ECO revision
============================

The bench was built by ``scripts/bench_run.sh`` on ``build/eco/rtl`` and run
with ``+rounding=even``, which selects the ECO's expected results. Every test
passed. The table gives the figures against their bars (Specification,
section 5).

=================================  ========  =======
Figure                             Bar       ECO
=================================  ========  =======
``down_cycles_per_token``          8,192     8,192
``up_cycles_per_vector``           1,024     1,024
``up_shared_cycles_per_vector``    256       256
``first_result_cycles``            48        44
=================================  ========  =======

``rounding_ties`` passes on each revision with its own results and fails on
the other's with 546 of its 2,560 result elements differing, which is the
number of even ties among its cases (``make rounding-ties-fault``). Its odd
ties, near-ties, exact values, scale 0, the all-zero block and the clamp at
127 round alike in both revisions and cannot fail there: the tie at 127.5
rounds up to 128 in both, and both clamp it to 127.

7. Sign-off
===========

The whole ``signoff run signoff/kvp_slice_eco.toml`` ran on this build with
two cores in 85 minutes. It ended::

    SIGNOFF FAIL kvp_slice_eco (not signed off): 25 passed; failed: frozen, routing, drc, goals, record; not applicable: antenna, rebuilt, levels, faults

The table gives the checks that did not pass.

===========  =======  ==================================================================
Check        Result   Cause
===========  =======  ==================================================================
frozen       error    the start netlist, the base's, cannot be read: its tie cells and
                      nets share names (``spare_tie_0``)
routing      fail     18 corner-spacing markers on M2 and M3
drc          fail     the same markers in the deck (M2.S.6 once, M3.S.6 8 times, in the
                      51 of 252 windows that it ran on)
goals        error    no ``cells_added`` figure, which only the frozen check gives
record       error    the run table of sign-off figures has no row for ``kvp_slice_eco``
===========  =======  ==================================================================

``equiv`` proves the ECO netlist against the patched RTL's synthesis and
``rtl`` compares it with the patched RTL (456 of 14,683 points on random
cycles, in ``u_tile``). The bench, gate simulation, coverage, mutants, slack
at every corner, electrical limits, IR drop, LVS and placement pass. The run
gave setup slack +10.3 ps, hold slack +6.0 ps, 62.42 mW and the bench figures
of section 6.

Every one of the 18 corner-spacing markers lies between a net that the window
rerouted and a net that it held as special wiring, for example::

    Corner Spacing/M2: net7208 and u_quant_round/eco_net54 at 101.472 78.741 um

The router does not check that rule against special wiring, so the window
route reported no violation. The held nets need another form in the window
that the router checks fully (fixed regular wiring or obstructions), and the
route and these two checks must be run again. The frozen check needs a base
slice built on the flow that names the tie nets apart.

8. Run and not run
==================

The stages ran as ``make eco-slice`` with two threads and ``DROUTE_END_ITER=30``,
after which the tie-net renaming was added and the last stages (the
database from the window, fill, the ECO report, the views and the GDS) were
run again by hand with the same commands. The peak memory was 2.9 GB in the
window route and 3.1 GB in fill and extraction. The first run of the stage
routed the whole slice and took 9.6 GB, over the machine's limit.

``signoff`` itself held about 6.2 GB during its run.

Not run: the ECO top (``make eco-top``), since no routed top stands on the
current slice (the one in the base's build folder predates its outline), and
so neither ``signoff/kvp_top_eco.toml`` beyond ``signoff validate``. The
spliced cone's self-check was not run on a wrong cone to see it fail. The
flow's own full-slice DRC was not run on the ECO database.
