==================================================
Register reset, M7 grid and shift timing run
==================================================

1. Faults
=========

Three faults needed changes to the RTL, the constraints and the flow, and
both revisions of both levels were then built again and signed off: the
slices in the whole run of section 3, and the top from that run's routed
database on through the changed stages of sections 5 to 8, signed off in
section 9.

- Register port. ``kvp_csr`` decided each ready one ``ctrl_clk`` edge ahead
  from the second core reset stage, while STATUS and the page map were
  reset from second stages of their own. When ``rst_n`` was first sampled
  low one or two ``clk`` edges after the ``ctrl_clk`` edge that first
  sampled an access's valids, the access was accepted at edge a + 2 or
  a + 3, after STATUS and the page map had entered reset, and was answered
  SLVERR.
- Power grid. The top laid VDD and VSS straps on M8 and M9 over the whole
  die and made its supply pins M9 straps, against the top's M1 to M7. The
  floorplan check had been changed to skip supply pins.
- Shift timing. ``scan_en`` was held at 0 by case analysis in ``func`` and
  at 1 in ``shift``, so its paths to the SE pins and the clock gates' test
  enables were timed in no mode, while the flow's comments said that shift
  timed them.

2. Changes
==========

- ``rtl/kvp_csr.sv`` and ``rtl/kvp_page_map.sv``: STATUS and the page map
  take a fourth reset stage, two edges behind the grants, and the grants
  read both the second and the fourth stage. An access granted before the
  second stage falls is accepted by a + 3, STATUS and the page map are in
  reset from a + 4 to b + 3, and the readies rise again from b + 4. The
  bench test ``csr_reset_window`` offers STATUS and PAGE_MAP reads and writes
  0 to 7 ``clk`` cycles before ``rst_n`` falls, in both ``ctrl_clk`` phases
  and at reset lengths of 8 and 13 cycles (64 accesses). On the previous
  RTL it failed with 16 errors, such as::

      262 ERROR PAGE_MAP write accepted at 259 and answered at 261, before
          the register reset from 262 to 269: response 2, expected OKAY

  and on the new RTL it passes, as ``r5_csr_reset`` and ``resets`` do.
- ``flow/kvp_top/pdn.tcl`` and ``flow/kvp_top/setup.tcl``: the M8 and M9
  mesh is removed, and the block's supply pins are its M7 straps. The
  sign-off configuration no longer includes the bump feed points of the M9
  mesh, so the sign-off feeds each rail over its M7 pins.
  ``scripts/check_floorplan.tcl`` checks supply pins and supply wires
  against the locked ``top_supply_layer`` again, and the CI step
  ``supply_layer_fault`` shows it failing on a top with M9 supply pins
  (``tests/cases/supply_pin_m9.def``).
- ``constraints/*_shift.sdc``: no case analysis on ``scan_en``, which takes
  the scan ports' 5 ns budget as a data input. ``flow/repair.tcl`` frees
  ``scan_en`` for hold repair and times its hold, and
  ``flow/kvp_slice/abstract.tcl`` writes the slice views with ``scan_en``
  free, so that they carry its check arcs into the top's shift mode.
- ``flow/postroute.tcl``: see section 5.

3. Run
======

``make -j4 signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran in the
project's checkout on a new machine with an empty build folder, from
2026-12-29 16:18, on the flow, RTL and constraints of commit 93df7b3 (the
slice had been built to its views from 15:30 by ``make slice`` on the same
files). The flow's thread count was the Makefile's default (8). The
slice-level work that ran beside the top (the ECO slice and both slice
sign-offs) ran at a lower scheduling priority (``renice``, outside the
Makefile). Stage times at 8 threads, from the ``.time`` files:

===============  ====================  ==========  ==========
Level            Stage                 Time (s)    Peak (GB)
===============  ====================  ==========  ==========
kvp_slice        synthesis             32          0.3
kvp_slice        gplace                260         1.5
kvp_slice        cts                   164         2.2
kvp_slice        groute                422         2.9
kvp_slice        droute                681         9.1
kvp_slice        postroute             450         10.3
kvp_slice        views, each corner    194 to 198  1.4
kvp_slice_eco    eco_route             956         7.9
kvp_top          gplace                366         1.6
kvp_top          repair                339         0.9
kvp_top          cts                   656         5.2
kvp_top          groute                474         5.3
kvp_top          droute                1,528       8.0
kvp_top          postroute, failed     3,217       10.9
===============  ====================  ==========  ==========

The top's global route ended with no overflow, and its detailed route with
no violation. Setup at SS was -190.7 ps after the tree stage, -84.2 ps on
the global route and +5.2 ps after the routed repair, against -166.1 ps,
-111.5 ps and +7.4 ps on the sixteenth run.

4. Slice sign-off
=================

Both slice revisions end SIGNOFF PASS. The figures come from the runs'
``report.json``.

=============  ============  =========  =========  ==========  ========  ===========
Level          Verdict       Setup      Hold       Slew (FF)   IR VDD    Utilization
=============  ============  =========  =========  ==========  ========  ===========
kvp_slice      PASS, 28      +9.2 ps    +6.46 ps   270 ps      0.65%     51.94%
kvp_slice_eco  PASS, 29      +9.2 ps    +6.6 ps    270 ps      0.65%     52.03%
=============  ============  =========  =========  ==========  ========  ===========

The slice's ``shift`` mode now times ``scan_en``. Its worst setup path in
that mode runs from ``scan_en`` to a clock gate's test enable,
``u_latent/u_bank_0/u_gate/u_icg/SE``, at +2.43 ns at SS, +2.85 ns at TT
and +3.11 ns at FF. The resizer's slew repair lays the enable as a chain of
about 20 buffers, about 2.4 ns from the pin to the farthest SE pin at SS
(read with ideal clocks on the final layout, under the constraints from
which the slice's views are written). The ECO slice
added 196 cells and moved none.

5. The top's routed repair
==========================

The routed repair at the top changed its cells and then routed their nets
incrementally. That route kept 57 markers through its iterations::

      13 violation type: Lef58CutSpacingTable
      12 violation type: Lef58EolKeepOut
       2 violation type: Lef58SpacingEndOfLine
       6 violation type: Metal Spacing
       3 violation type: Recheck
      21 violation type: Short

The shorts were on M2, between nets of ``u_reduce`` and nets that the
repair had made, most of them at a pin of a buffer that the slew repair
had inserted (``wire16544`` and its like), in the spine at x = 420 to
490 um. Commits 23172b4 and 4b6f9fe moved the repaired cells within 0.5 um
of a marker and routed their nets again. That route ended its first pass at
957 markers and came back to the same 57, and the whole-level fallback had
kept the same 57 before.

The stage's log gives the order of events. The first detailed route of the
session stopped in its third pass on a pin of an unchanged flop without an
access point::

    [ERROR DRT-1231] Pin u_reduce/stored\[1685\]$_DFF_P_/SE does not have access point
        Completing 90% with 57 violations.

The stage then removed that scan-enable net's wires and routed again in the
same session. From then on every route in the session, of the changed nets,
of the moved cells' nets or of the whole level, ended on 57 markers and
changed none of them in 60 passes. The top's records show two earlier
routed repairs that stalled the same way after DRT-1231 in their session,
at 538 and 685 markers, while the whole-level routes of the top's droute
and posthold stages, each the first route of its session, ended clean. Why
a route after a failed one stalls was not traced inside the router.

Commit 6ac192a therefore routes the top's repaired database once: after the
repair and the incremental global route, every signal wire goes and the
whole level is routed on its guides in one call, as the posthold stage
does (``flow/kvp_top/routed_repair.tcl`` sets this for the top only). A
failed route writes ``postroute_failed.odb`` for reading and ends the stage.
The move step and the in-session fallback are removed. The slice keeps its
incremental route, whose DRT-1231 retry has ended clean on every slice run.

===========================  =====================  =====================
Top routed repair            Nineteenth run         This run (6ac192a)
===========================  =====================  =====================
cells added or resized       224                    224
route                        changed nets, retried  whole level, once
markers after the route      57                     0
detailed route, 8 threads    failed                 25 min
stage time                   3,217 s, failed        1,796 s
===========================  =====================  =====================

The route's passes read 8,065, 1,106, 647, 8 and 0 markers. The slice's
postroute stage ran again for the changed script and gave the same
database, so no later slice stage ran again.

6. The scan enable at the top
=============================

With the routed repair clean, the posthold, postswap and final stages ran
and both top revisions were signed off on commit 6ac192a's flow. The
``shift`` mode's setup failed at SS from ``scan_en`` to the SE pins at the
far end of the spine: the resizer's slew repair before the tree had laid
the top's enable as a chain of about 30 buffers of 20 to 80 loads each,
3.4 ns from the pin to ``u_slice_7`` at SS, and the scan budget leaves
less. A prototype on the routed database (outside the flow) read the
worst ``shift`` setup at SS from -1,140.4 ps to +1,660.1 ps with the chain
rebuilt, and the FF hold of ``scan_en`` stayed at +24.7 ps.

Commit 41543bb rebuilds the enable in the posthold stage
(``rebuild_scan_enable`` in ``flow/posthold.tcl``): every buffer of the
chain after the port's input buffer keeps its loads and takes its input
from a BUFx16f branch, eight leaves a branch in order along the spine, and
each branch is fed from the nearest tap of a BUFx24 repeater line, one
every 100 um at the leaves' median height. The stage found 107 leaf
buffers and ended at +4.7 ps of setup at SS on its estimates; its whole
detailed route ended with no violation after 20.8 minutes, and the stage
took 1,485 s.

7. Top sign-off on the M7 grid (commit 41543bb)
===============================================

Both top revisions were signed off on the layout of commit 41543bb, with
``make signoff-top`` and ``make signoff-top-eco`` at 7 cores each and
``--record``. Both ended SIGNOFF FAIL on slack alone, with ir open under
its ``tool:`` row; every other check passed, drc and lvs included.

=====================  ==================  ==================================================
Item                   Figure              Worst path
=====================  ==================  ==================================================
setup/func/SS          +6.5 ps             ``wt_tuser[5]`` to ``u_wt_dist/in_user[5]``
setup/shift/SS         +1,214.9 ps         ``scan_en`` to ``u_slice_7/scan_en``
hold/func/SS           -3.8 ps             ``u_csr/status[4]`` to ``u_csr/s_axil_rdata[4]``
hold/func/TT           -6.7 ps             ``u_reduce/res_data[21]`` to ``u_wt_dist/in_last/SI``
hold/func/FF           -15.1 ps            the same, 2 endpoints, 17.3 ps in all
drop/VDD, drop/VSS     2.22%, 2.28%        ``u_slice_4``, limit 1.5%, ``tool:`` row
=====================  ==================  ==================================================

The ``shift`` mode's hold misses are the same paths. The two hold misses
have two causes:

- The FF hold figures of the posthold stage were taken before its slew
  repair. On the routed repair's extraction ``u_reduce/res_data[21]``'s
  output drove 19.9 fF and its path to ``u_wt_dist/in_last/SI`` had
  +22.1 ps at FF. The slew repair moved most of that net's loads behind a
  new buffer, so that the register drove 3.4 fF, and the sign-off read
  -15.1 ps. The postswap stage cannot mend 15 ps with flavour swaps.
- The flow reads hold at FF only. The register port's read data crosses
  from ``clk`` to ``ctrl_clk``, and its hold is worst at SS, where the
  sign-off read -3.8 ps and FF +8.2 ps.

The IR stand-in (``scripts/ir_spread.sh`` on that sign-off run's inputs,
with ``REPORT_DIR`` outside the build) read 0.63% on VDD and 0.55% on VSS
on the M7 grid, against 1.5%.

8. Hold on the repaired loads and the postlayer stage (commit 295b675)
======================================================================

Commit 295b675 changes the top's routed ECO in two places, and the top was
built again from its posthold stage on the same routed repair (the
postroute database of section 5) and signed off at both revisions. The
slices were not built again.

Posthold. A new SS session, ``posthold_slew``, replays the clock changes,
rebuilds the scan enable and repairs slew, and writes every change of
cells and nets to a netlist table (566 rows: 143 cells added, 7 resized,
279 nets, of which 136 are changed nets renamed with the suffix
``_posthold``). The FF session and the last SS session replay the table,
and every net that it names times on its placement estimate. The FF table
now read ``u_wt_dist/in_last/SI`` at -15.35 ps, where the twentieth run's
had +22.1 ps, and the session delayed it. The last session then reads SS
hold live and delayed 6 endpoints under their threshold, the register
port's read data among them. The stage placed 1,059 delay cells at 1,032
endpoints, its whole detailed route ended with no violation, and it took
1,141 s.

The first sign-off of that layout passed hold at every corner (FF +1.9 ps,
TT +4.7 ps, SS +11.5 ps) and missed setup at SS on one path, by 10.6 ps,
from ``u_act_bcast/pipe_data[124]`` to ``u_slice_7/opd_data[60]``; the
flow's own extraction read the same figure. The path's report gave two
gaps between its repeaters of about 60 ps more than the M6 gap between
them, and the routed layout had both on M2 (``net8629``, 109.6 um of M2,
and ``net8627``, 109.7 um), along the row of the south slices' pins. Those
nets kept their global route from the routed repair, and their guides
were on M2. The sign-off run was stopped after its slack check.

Postlayer. The new stage (``flow/postlayer.tcl``, between posthold and
postswap) reads the extracted posthold database at SS, takes the worst
path to each endpoint under 10 ps of setup (114 nets), and gives each net
whose guide has a run of 20 um or more on M2 or M3 that run on M6 or M5,
with the layers between at both of its ends. Three nets moved
(``net8631``, 21.1 um of M3; ``net8629``, 110.6 um of M2; ``net8627``,
110.0 um of M2). The whole level was routed again on its guides, with no
violation, in 1,204 s. The postswap stage then read +6.8 ps of setup at
SS with no endpoint under its margin, and 0.8 ps of FF hold after 68
slower and 8 faster flavours.

Stage times at 8 threads, from the ``.time`` files:

===============  ====================  ==========  ==========
Level            Stage                 Time (s)    Peak (GB)
===============  ====================  ==========  ==========
kvp_top          posthold, 5 sessions  1,280       10.0
kvp_top          postlayer, 2          1,224       8.1
kvp_top          postswap, 3           88          1.0
kvp_top          final                 347         7.0
===============  ====================  ==========  ==========

The comments of ``flow/posthold.tcl``, ``flow/postlayer.tcl`` and
``flow/postswap.tcl`` were corrected after their stages had run; the
stages' content keys were then written again by hand from the corrected
files, so that the comments did not rerun the stages. The postswap stage
had already run a second time for its comment change and gave the same
database, so the final stage did not run again.

9. Sign-off of the twenty-first run
===================================

Both top revisions were signed off on the final layout of commit 295b675,
with ``make signoff-top`` and ``make signoff-top-eco`` side by side at 7
cores each and ``--record``, from 16:06. Both end SIGNOFF OPEN with ir the
only item open, under its ``tool:`` row in ``signoff/pending``; every
other check passed, drc (5,460 s, 499 of 2,494 windows) and lvs included.
The slices' sign-offs of the previous session (``kvp_slice`` SIGNOFF PASS
with 28 checks, ``kvp_slice_eco`` SIGNOFF PASS with 29, on the bench of
commit f7c1073) stand, since neither slice was built again.

=====================  ==================  ===========================================================
Item                   Figure              Worst path
=====================  ==================  ===========================================================
setup/func/SS          +6.8 ps             ``u_sched/queue_read[1]`` to ``u_page_map/lk_b_ppage[0]``
setup/shift/SS         +1,262.8 ps         ``scan_en`` to ``u_slice_7/scan_en``
hold/func/FF           +0.8 ps             ``u_wt_dist/in_data[179]`` to ``u_reduce/stored[1601]/SI``
hold/func/TT           +3.6 ps             the same
hold/func/SS           +10.1 ps            the same
slew, worst            311.7 ps (SS)       ``u_reduce/g_elem[0].half_1[64]/D``, limit 320 ps
power                  516.2 mW            workload, TT
drop/VDD, drop/VSS     2.22%, 2.28%        ``u_slice_4``, limit 1.5%, ``tool:`` row
=====================  ==================  ===========================================================

The ECO top's figures are the same to the tenth of a ps. The worst paths
are in ``runs/excerpts/kvp_top_signoff_slack.txt``.

The project's checks then ran one by one on these layouts and on the
sign-off runs (``make <step>``, logs in ``build/checks/``), and all 23
passed:

- flat timing of both levels: setup +6.8 ps at SS, hold +0.8 ps at FF,
  the same as the sign-off (``runs/excerpts/flat_timing_summary.txt``);
- the IR stand-in, 0.63% on VDD and 0.55% on VSS at both revisions, and
  the IR sum of both levels, 1.28% on VDD and 1.12% on VSS against 3%;
- scan shift through the top's 4 chains (28,918 shift cycles) and the
  slice's 2, clock slew at both levels (top 50.9 ps at SS against 60 ps),
  port paths, the final checks (top 79.5% of the core, no cell and no M1
  to M4 shape in the keep-out), the four-state reset and the ECO
  provisions (117.9 ps through ``u_quant_round`` at SS, 46 spares);
- each check's bad input, which failed as it must.

``make crossing-arrivals`` on the sign-off run's extraction read the
crossing paths' worst slack at SS as +56.8 ps of setup and +11.0 ps of
hold from ``clk`` to ``ctrl_clk``, and +35.6 ps and +125.6 ps from
``ctrl_clk`` to ``clk``; at FF, +352.4 ps and +14.2 ps, and +404.4 ps and
+26.9 ps (``runs/excerpts/kvp_top_crossing_arrivals.txt``).

10. Not run, and weaknesses
===========================

- The level sign-offs were run by hand, not by one ``make signoff``, and
  the four level steps in ``build/checks`` are from earlier runs.
- FF hold ends at +0.8 ps, so a later change to the top's routing can
  break it. The flow keeps 3 ps at the postswap stage and ended 2.2 ps
  short of it on eight endpoints.
- The postlayer stage moves guide runs of the failing paths only. The
  global router's choice of M2 for 110 um spine nets is not changed at the
  global route, which would rerun the top from its tree stage.
- The posthold stage times the nets that its netlist table names on a
  lumped placement estimate, without wire resistance; on this run it read
  352.3 ps of slew at ``u_slice_7/cmd_tile_up`` against 320 ps, where
  the sign-off's extraction read no pin over the limit.
- ``flow/postlayer.tcl`` repeats the whole-level route of
  ``flow/posthold.tcl`` and ``flow/postroute.tcl``, and
  ``flow/posthold.tcl`` repeats its own delay-cell bookkeeping for FF and
  SS hold (the ``duplicates`` command).
