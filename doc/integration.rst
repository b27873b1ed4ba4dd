===============================
keaki-kvp Integration Datasheet
===============================

1. Design
=========

keaki-kvp is the latent KV-cache projector of one attention core, built in
ASAP7 with a core clock of 1.125 GHz (889 ps) at the SS corner. It is delivered
as the top level ``kvp_top``, which holds eight instances of the hardened
projection slice ``kvp_slice`` (``u_slice_0`` to ``u_slice_7``) in two rows
around a central spine. The function, ports and registers are defined in the
Specification and the Interface document. This datasheet gives what the chip
needs to place the block, connect it, feed it and time it.

The block ships in two revisions, which differ only in the rounding of latent
elements (section 10). Both have the same outline, pins, supply and keep-out.

2. Outline
==========

Both levels are routed to GDS at the outlines below, which both revisions
share. The table gives the routed figures of the run from which the figures
of this datasheet come (section 11).

=====================  =========================  ============================
Figure                 Slice                      Top
=====================  =========================  ============================
die                    202.662 x 113.130 um       851.472 x 281.340 um
core                   201.582 x 112.050 um       850.392 x 280.260 um
die area               22,927 um2                 239,553 um2
die area goal          23,000 um2                 245,000 um2
aspect ratio           1.79:1                     3.03:1
=====================  =========================  ============================

The core lies 0.54 um inside the die on every side. The north row holds
``u_slice_0`` to ``u_slice_3`` from the west in R0, and the south row holds
``u_slice_4`` to ``u_slice_7`` mirrored about the x axis, so that every
slice's pin edge faces the spine. The spine is 54 um tall and the channels
between the slices of a row are 11.9 um wide. The spine spans y = 113.67 to
167.67 um and ``u_slice_1`` spans x = 217.10 to 419.76 um (Specification,
section 10.2).

3. Pins
=======

3.1 Top
-------

Every signal pin of the top lies on its north, south or west edge, and the
east edge has none. The north and south pins are on M7, which the slices leave
free, and each of their nets crosses one slice row straight to its port buffer
and register at the spine's edge. The west pins are on M4. The table gives the
pins by edge, with each window measured from the west edge of the slice
column beneath it, as the top's placement sets them.

=====  =====  =================================================  ================================================
Edge   Layer  Ports                                              Position
=====  =====  =================================================  ================================================
north  M7     ``wt_tdata`` lanes k and k + 4 (k = 0 to 3)        4 to 196 um over ``u_slice_k``, each pin at least
                                                                 0.6 um clear of an M7 strap and 0.576 um from
                                                                 the next north pin
north  M7     ``wt_tvalid``, ``wt_tready``, ``wt_tlast``,        along the north edge
              ``wt_tuser``
south  M7     ``act_``                                           4 to 196 um over ``u_slice_5``
south  M7     ``res_``                                           4 to 196 um over ``u_slice_6``
south  M7     ``req_``                                           4 to 100 um over ``u_slice_7``
west   M4     ``s_axil_``, ``clk``, ``ctrl_clk``, ``rst_n``,     within the spine's height, at least 5 um from
              ``ctrl_rst_n``, ``scan_en``, ``scan_in``,          each of its edges
              ``scan_out``
=====  =====  =================================================  ================================================

The exact pin positions are those of each revision's routed top. The hand-off
holds no abstract of the top, so they are read from its layout.

3.2 Slice and routing layers
----------------------------

All the slice's signal pins lie on its one long edge that faces the spine,
on M5. Its supply pins are on M6. The table gives the layers that each
level uses (Specification, section 10.5).

=======  ===========  =============================================================
Level    Layers       Use
=======  ===========  =============================================================
slice    M1 to M6     supply pins on M6, M7 left free for the top
top      M1 to M7     port nets and weight lanes cross the slice rows on M7,
                      supply pins on M7
=======  ===========  =============================================================

The top's sign-off allows no signal or clock net above M7, and its power grid
ends on its M7 straps, so the layers above M7 belong to the chip.

4. Clocks
=========

Both clocks enter on the west edge. They must come from one source, with
``ctrl_clk`` at half the frequency of ``clk`` and its rising edges aligned with
rising edges of ``clk``. The block times them as synchronous clocks, so every
crossing between them is a registered one-cycle path of ``clk`` without an
exception and without a synchronizer (Specification, section 7.2). The table
gives the clocks by mode (Specification, section 7.1).

==============  ===========  =========  ===========================================
Clock           Mode         Period     Use
==============  ===========  =========  ===========================================
``clk``         ``func``     889 ps     core, every slice and every top unit but
                                        ``kvp_csr``
``ctrl_clk``    ``func``     1,778 ps   ``kvp_csr``, the AXI4-Lite slave
both            ``shift``    10 ns      scan shift at 100 MHz, ``scan_en`` timed
==============  ===========  =========  ===========================================

The block's timing takes 27 ps of clock uncertainty for setup and 8 ps for
hold, and 5% on-chip variation on cells and nets. Setup is checked at SS and
hold at SS and FF. The constraints take the edges of the two clocks as aligned
at the block's pins, so any skew between them there comes off the margins of
the crossing paths: at SS, ``ctrl_clk`` may reach its pin up to 56.8 ps
before ``clk`` reaches its own (the setup of the paths from ``clk`` to
``ctrl_clk``) and up to 11.0 ps after it (their hold); at FF, up to 26.9 ps
before (the hold of the paths from ``ctrl_clk`` to ``clk``) and up to
14.2 ps after (the hold of the paths from ``clk`` to ``ctrl_clk``). Over
both corners the chip must therefore bring ``ctrl_clk`` to its pin between
26.9 ps before and 11.0 ps after ``clk``. The figures are the worst setup
and hold slack of the crossing paths, read by ``make crossing-arrivals`` on
the extraction of the top's last sign-off run (section 11).

5. Resets
=========

Both resets are active low and synchronous to their own clocks. Either may be
asserted alone or together with the other, at any time, and must stay asserted
for the minimum length in the table (Specification, section 8).

==============  ============  ==========================================  ============================
Reset           Clock         Clears                                      Minimum length
==============  ============  ==========================================  ============================
``rst_n``       ``clk``       the core domain, page map and STATUS        8 ``clk`` cycles
``ctrl_rst_n``  ``ctrl_clk``  ``kvp_csr`` only                            4 ``ctrl_clk`` cycles
                                                                          (8 ``clk`` cycles)
==============  ============  ==========================================  ============================

Neither reset clears the memories. The port behaviour during and after each
reset is given in the Interface document, section 7. Each reset is captured in
a register behind its pin and has a port budget of its own (section 6), so it
must be driven synchronously to its clock.

6. Port budgets
===============

Every output is driven straight from a register, every input is captured in a
register before any logic, and no combinational path runs from an input to an
output (Interface document, section 1). The budget of a port is the time that
the chip may take outside the block. It is the maximum input or output delay of
the SDC, counted from the mean clock arrival at the block's registers. The
table gives the budgets and what they leave inside the block in ``func``
(Specification, section 7.4).

=====================================  ======  ==============  ========  =========
Ports                                  Edge    Clock           Budget    Remainder
=====================================  ======  ==============  ========  =========
``wt_`` inputs and ``wt_tready``       north   ``clk``         489 ps    373 ps
``act_``, ``req_``, ``res_`` inputs    south   ``clk``         356 ps    506 ps
``act_``, ``req_``, ``res_`` outputs   south   ``clk``         400 ps    462 ps
``s_axil_`` inputs and outputs         west    ``ctrl_clk``    890 ps    861 ps
``rst_n``                              west    ``clk``         445 ps    417 ps
``ctrl_rst_n``                         west    ``ctrl_clk``    890 ps    861 ps
scan ports                             west    both (shift)    5 ns      4.97 ns
=====================================  ======  ==============  ========  =========

The minimum delay of every port is 0 ps, so hold at FF rests on the path
inside the block alone (Specification, section 10.4). The budgets assume an
input driver of ``BUFx4_ASAP7_75t_R`` and a load of 10 fF on the north edge and
5 fF elsewhere. In ``func`` the scan ports take half of their chain's clock
period each way, 444.5 ps for chains 0 to 2 on ``clk`` and 889 ps for chain 3
on ``ctrl_clk``, as the top's scan constraints give.

The mean clock arrival is that of the block's own trees, so the block's clock
insertion delay lies inside the reference. The hand-off SDC names the
register whose clock pin serves as that reference (section 9.3).

7. Power
========

7.1 Supply feed
---------------

The block has one supply, VDD and VSS. The top's power grid ends on M7 with
straps of 0.544 um at a pitch of 10.8 um over the whole die, slices included,
one VDD and one VSS strap a pitch, and one more pair over each slice column's
two 64x64 banks. These straps feed the slices' M6 supply pins through V6
arrays, and they are the block's supply pins (Specification, section 11). The
block uses no layer above M7, so the chip's grid above it connects to the M7
pins, as densely as it can along each of them. The sign-off holds every M7
pin at the supply, and the drop in the chip's grid down to the pins belongs
to the chip's budget.

7.2 IR drop
-----------

The static IR-drop limit is 3% on each rail, shared between the levels
because their drops add. The slice is allowed 1.5% and the top 1.5%
(Specification, section 11). Sign-off computes the drop at the workload's
power at the typical corner (0.70 V), where 1.5% is 10.5 mV. The slice grid
is sized for its macros' figures plus their Liberty clock energy, 44.24 mW per
slice, which rests on the typical-only memory views and is an estimate.

The slice reads 0.65% on VDD and 0.57% on VSS at 62.51 mW (sign-off of
commit 93df7b3). The top, with each slice's current drawn where the slice
draws it, reads 0.63% on VDD and 0.55% on VSS at 516.2 mW, and the two
levels together 1.28% and 1.12% (commit 295b675, ``make ir-spread`` and
``make ir-sum``). The sign-off's own check of the top draws each slice's
current at the middle of its M6 straps and reads 2.22% and 2.28%; that
item stays open (section 11).

8. Keep-out
===========

A keep-out of 30 x 30 um holds the core's droop and thermal sensor, which the
chip places. It is centred at 35% of the die's width and at mid-height, and
contains no cells of the block and no M1 to M4 shapes. Wires of the block on
M5 and above pass over it. It spans x = 283.02 to 313.02 um and y = 125.67 to
155.67 um, in the spine in line with ``u_slice_1`` and ``u_slice_5``
(Specification, section 10.2). On the routed top of commit 295b675 the final
check found no cell and no M1 to M4 shape inside it (M7 grid run record,
section 9).

9. Views
========

9.1 Files
---------

``make handoff`` builds the views of both revisions, each into a folder of
its own under ``build/handoff/`` (section 10). Every file name is the same in
both folders. The table lists the files of one revision.

================================  ============================================================
File                              Contents
================================  ============================================================
``kvp_top.gds``                   layout of the top, with the slices' layouts merged
``kvp_slice.gds``                 layout of the slice
``kvp_slice.lef``                 abstract of the slice, signal pins on M5, supply pins on
                                  M6, obstructions over M1 to M6
``kvp_slice_<corner>.lib``        timing model of the slice at SS, TT and FF
``kvp_top.v``, ``kvp_slice.v``    gate-level netlists of the routed layouts, without the
                                  fill and tap cells
``<level>_<corner>.spef``         parasitics of each level at SS, TT and FF
``<level>_<mode>.sdc``            constraints of each level in ``func`` and ``shift``
``SHA256SUMS``                    checksums of the files above
================================  ============================================================

The kit's memory macros have no layout of their own, so both GDS files leave
the memory cells empty and their layouts must come from the chip's memory
views. The folders
``config``, ``runs`` and ``work`` beside the files hold the sign-off
configurations, the logs of the runs that made the netlists and SPEF, and the
sessions that wrote the SDC.

9.2 Corners
-----------

The table gives the corners of the views, as the kit's Liberty gives them.

=======  =======  ===========  ================================
Corner   Supply   Temperature  Used for
=======  =======  ===========  ================================
SS       0.63 V   100 C        setup and hold
TT       0.70 V   25 C         power and IR drop
FF       0.77 V   0 C          hold
=======  =======  ===========  ================================

The memory macros have typical views only (0.70 V, 25 C). They serve every
corner, with a derate of 10% on their delays and checks (Specification,
section 6). ASAP7 has one set of extraction rules, so the three SPEF files of
a level hold the same parasitics.

9.3 Use of the views
--------------------

Each Liberty view of the slice is written in a session with its own corner
alone, so each corner keeps its own clock to output. It is written from a copy
of the slice's ``func`` constraints without their driving cell, so no arc
carries the delay of a driver on the clock port.

Each setup and hold arc of a slice input is a table over the data pin's
slew from 0 to 320 ps, measured with the slice SDC's derates, and each view
is characterised with the slice's clock pin at one slew: 13.9 ps at SS,
9.4 ps at TT and 7.8 ps at FF, what the top's tree delivers. The FF and TT
views carry early clock-to-output arcs and the SS view late ones, so a top
reads setup at SS and hold at FF through them as flat timing does, within
about 1 ps on the fourteenth run's layout, and reads hold at SS and setup at
FF and TT out of a slice optimistic (Specification, section 10.6). A top that
uses the views must bring each slice's clock pin within a few ps of those
slews and judge the optimistic checks by flat timing.

The slice's Liberty views give its input pins no slew limit. A top that uses
them must hold every slice input within the kit's 320 ps itself, for example with
``set_max_transition 320`` on the design during repair. The eighth top routed
without that limit reached 1.1 ns on the spine's broadcast nets to the slices,
which the top's own analysis did not see and which cost 58.2 ps of setup
inside ``u_slice_0`` in flat timing (Top floorplan record, section 15). The
tenth top, repaired with that limit, has no pin over it in flat timing (Top
floorplan record, section 16).

Each SDC holds the level's constraint files of its mode, in order. The
sign-off finds the register nearest each clock's mean arrival on the routed
tree, and the hand-off SDC names that register's clock pin in its place,
chosen over SS, TT and FF. The SDC of the top carries no memory derate,
because its slices are macros there. A flat analysis of the top with the slice
netlists must apply the slice SDC's 10% memory derate to the memories inside
the slices.

The netlists and SPEF come from the sign-off's parasitics runs on the routed
layouts, so their names agree. The flat netlists hold instance names with
slashes, so the SPEF divides hierarchy with a bar. For a flat analysis of the
top, ``make flat-timing`` reads each slice's SPEF under its instance with the
divider mapped to a slash and the slashes in names escaped.

10. Revisions
=============

The two revisions differ in the rounding of each latent element to the
nearest integer (Specification, section 2.3). The ECO revision is made by a
script on the routed base slice. It adds or moves at most 250 cells and
changes no clock tree, macro, pin or top-level object (Specification,
section 13), so the outline, pins, supply, keep-out and port budgets are those
of the base. The table gives each revision with its builds and its views.

========  ===================  ======================================  ======================  ========================
Revision  Rounding             Builds                                  Target                  Views
========  ===================  ======================================  ======================  ========================
base      half away from zero  ``build/kvp_slice``, ``build/kvp_top``  ``make handoff-base``   ``build/handoff/base``
ECO       half to even         ``build/kvp_slice_eco``,                ``make handoff-eco``    ``build/handoff/eco``
                               ``build/kvp_top_eco``
========  ===================  ======================================  ======================  ========================

A chip takes one revision's folder whole. Its files must not be mixed with
the other's, since each top merges its own revision's slice. The ECO changes
nothing at the top level, so both revisions read the same ID register value
(Interface document, section 6.1) and software cannot tell them apart by a
register. The ECO's build folders can be set on the make command line
(``HANDOFF_SLICE_eco`` and ``HANDOFF_TOP_eco``). Until both exist,
``make handoff-eco`` stops at the first missing file.

11. Basis of the figures
========================

The outline, pin and keep-out figures are those of the routed layouts
(section 2). The memory timing views are typical only, so every figure bound
by a memory is an estimate. This covers the slice's paths into and out of its
macros, the hold buffers at their inputs (Specification, section 12.3) and
the macro power behind the IR basis.

The slice passes sign-off at both revisions on the run of commit 93df7b3
(M7 grid run record): SIGNOFF PASS with setup +9.2 ps and hold +6.46 ps at
the base, +9.2 ps and +6.6 ps at the ECO revision. The top, on the layout
of commit 295b675 over that slice, ends SIGNOFF OPEN at both revisions with
only its IR check open: setup +6.8 ps at SS and hold +0.8 ps at FF, and
flat timing of both levels the same (M7 grid run record, section 9). Its
IR check stays open because the sign-off draws each slice's current at the
middle of its supply straps (section 7.2). The hand-off views' checksums
in ``runs/excerpts`` are those of that build.
