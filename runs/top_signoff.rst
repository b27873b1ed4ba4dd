=======================
Top sign-off, first pass
=======================

1. Runs
=======

``signoff run signoff/kvp_top.toml -j 12`` ran on the top's first pass
(``top_route.rst``), with the slice of ``slice_signoff.rst`` as its hardened
block. Eleven minutes in, while three flat-timing sessions of 7 GB each ran
beside it, the machine ran out of memory and the kernel stopped the run's main
process (26 GB resident), so the run wrote no verdict. The checks that had
ended gave the table below. A second run with ``--only`` on the layout and
timing checks (drc and lvs left out to keep it within the session) was
started afterwards on its own. It was stopped after 24 minutes, before
routing, clocks, power and ir had ended, to land the work; the checks that had
ended are in the table with the others.

=============  ======  ==============================================================
Check          Result  Detail
=============  ======  ==============================================================
lock           pass
design         pass    14 of 14
bench          pass    14 of 14, every run of the bench on the RTL
coverage       pass
mutants        pass
gatesim        pass    every item; the pending row was stale
grid           pass    every item; the pending row was stale
crossings      pass    every item; the pending row was stale
size           pass    every item; the pending row was stale
antenna        n/a     the kit has no antenna rules
structure      open    18 constant ``s_axil_`` outputs and 26 unread ``s_axil_`` inputs
                       not listed under [[allow]]
equiv          open    16 of 1,552 macro inputs differ: the slices' ``scan_in`` pins
rtl            open    the same 16 pins
placement      pass    every item; the pending row was stale (second run)
macros         pass    every item; the pending row was stale (second run)
parasitics     pass    every item; the pending row was stale (second run)
corners        pass    every item; the pending row was stale (second run)
slack          open    setup -774.8 ps at SS (``wt_tdata`` to ``u_wt_dist/in_data``,
                       576 of 14,050 endpoints), hold -104.8 ps at SS (second run)
electrical     open    577 pins over the slew limit at SS, worst 1.79 ns (second run)
routing        n/j     not ended in either run
clocks         n/j     not ended in either run
power, ir      n/j     not ended in either run
drc, lvs       n/j     not ended in the whole run, left out of the second
=============  ======  ==============================================================

In the table, n/j marks a check that was not judged.

The equiv and rtl items come from scan. The RTL ties each slice's
``scan_in`` to 0 and the flow threads the slices' chains through the top's
chains, so those 16 pins are driven by scan flip-flops in the final netlist.
[[inserted]] names top-level ports only (a try with ``u_slice_*/scan_in*``
was refused as matching no port), so the fix is to connect the chains through
the slices in the RTL, in the order that the stitching uses.

2. Project checks
=================

The project's own checks ran on the routed top as ``make signoff`` would run
them; the table gives their results.

===========================  ======  =============================================
Check                        Result  Detail
===========================  ======  =============================================
floorplan targets            pass    utilization 80.5%, aspect 3.07, channels
                                     11.93 um, keep-out clean, 6,257 scan flops
final targets                pass    keep-out free of cells and M1 to M4 shapes,
                                     SLVT 0.9% of logic cells
scan shift, top              pass    4 chains, 28,916 shift cycles, through the
                                     slices' netlists (Verilator, 207 s)
scan shift, slice            pass    2 chains, 4,698 shift cycles (Icarus, 54 s)
flat timing                  fail    setup WNS -752.1 ps (SS), hold WNS -129.3 ps
                                     (FF), 0 nets without parasitics
IR sum                       not run the top's IR drop was not measured
===========================  ======  =============================================

Flat timing read both levels' netlists and the signoff runs' SPEFs, each
slice's by its instance path, one session a corner, in both modes (summary in
``excerpts/flat_timing_summary.txt``). Its worst paths are the top's own port
paths (``wt_tdata`` to ``u_wt_dist/in_data``) and register paths in the spine,
which the top's first pass does not close.

3. Whole run on the first routed top of the current floorplan
==============================================================

``signoff run signoff/kvp_top.toml --record -j 12`` ran alone (nothing else
heavy beside it) on the routed top of ``top_route.rst`` section 8, in the
scratch copy where that top was built, with the slice of ``slice_signoff.rst``
section 6 as its hardened block. It took 64 minutes and ended::

    SIGNOFF FAIL kvp_top (not signed off): 14 passed; failed: equiv, rtl,
    routing, power, drc, lvs, sdc, constrained, exceptions, goals, record;
    open: ir, slack, clocks, electrical, levels; not applicable: frozen,
    antenna, rebuilt, faults

Every failed check failed only on its own pending row, which this run made
stale ("nothing fails under the pending row"); those rows are removed. What
stays open:

=============  ======  ==============================================================
Check          Result  Detail
=============  ======  ==============================================================
equiv, rtl     pass    compared with scan_en = 0; the slices' wired scan inputs now
                       agree with the RTL
lvs            pass    metal and vias traced to the cells' pins (the kit has no
                       LVS deck); the slices traced to their pins
drc            pass    the deck on 517 of the die's 2,581 windows; 152,639 markers
                       in 15 rules that stock blocks break too are not judged
routing        pass
power          pass    20.41 mW at TT; the slices only as their Liberty states
slack          open    setup -279.9 ps at SS (``res_data[61]`` output), -185.6 ps
                       inside ``u_reduce``, 592 of 14,046 endpoints; hold -155.0 ps
                       at SS, -148.0 ps at TT, -150.6 ps at FF (732 endpoints)
electrical     open    1,227 pins over the slew limit at SS (worst 0.976 ns,
                       ``u_wt_dist/wire10621/A``), 29 over capacitance (48.4 fF)
clocks         open    port registers up to 117.8 ps off the mean at SS, 96.8 at
                       TT, 86.5 at FF (bar 44.45 ps); 755 of 778 over
ir             open    1.99% on VDD and 1.61% on VSS (bar 1.5%), north band
levels         open    no run of the slice on the merged slice GDS in this copy
=============  ======  ==============================================================

Its figures are in ``runs/signoff.csv`` (``kvp_top`` rows): 29,502 synthesized
cells of the top's own, 688,770 um of wire, 28,412 timed endpoints.

Project checks on the same top:

===========================  ======  =============================================
Check                        Result  Detail
===========================  ======  =============================================
floorplan targets            pass    utilization 80.6%, aspect 3.06, channels
                                     11.94 um, keep-out clean, 6,255 scan flops
final targets                pass    keep-out free of cells and M1 to M4 shapes,
                                     SLVT 1.2% of logic cells
scan shift, top              pass    4 chains, 28,914 shift cycles, through the
                                     slices' netlists (Verilator, 301 s)
scan shift, slice            pass    2 chains, 4,698 shift cycles (79 s)
four-state reset             pass    529 clk and 265 ctrl_clk edges
flat timing                  fail    see below
IR sum                       pass    VDD 2.40% (slice 0.41% + top 1.99%),
                                     VSS 2.02%, against 3%
===========================  ======  =============================================

Flat timing read both levels' netlists from the runs' layouts and their
SPEFs, each slice's by its instance path, one session a corner and mode.
A whole run removes each corner's SPEF once its checks are done, so the
slice's SPEFs came from a run of its timing group alone
(``signoff run signoff/kvp_slice.toml --only timing``) and the top's SS and FF
SPEFs were copied while its whole run was still going::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated
    func   SS         -304.4     -11721.3     -155.0     -12516.4           0
    func   FF          -69.0        -88.0     -150.6     -23458.4           0
    shift  SS         4206.6          0.0     -155.0     -12516.4           0
    shift  FF         4442.0          0.0     -150.6     -23458.2           0

The top's TT SPEF came from a run of signoff's parasitics check alone
(``signoff run signoff/kvp_top.toml --only parasitics``) on the same layout,
after the whole run, since the whole run had removed its own::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS unannotated
    func   TT         -155.3       -584.0     -148.0     -16877.6           0
    shift  TT         4355.7          0.0     -148.0     -16877.6           0

Every net was annotated. Since a whole run leaves no SPEF behind,
``make flat-timing`` now runs the parasitics check alone on each level, each
into a folder of its own under ``build/signoff/flat``, and reads the layout
and SPEFs from there; its bad-input check (``make flat-timing-fault``) was
seen to fail as expected on those folders, and the whole ``make flat-timing``
has not run yet in this form. The flat slacks follow the top's own misses of
section 3's table (result ports, ``u_reduce``, band-to-spine hold); the flat
setup at SS reads 24.5 ps worse than the top alone (-304.4 against -279.9 ps),
and hold the same to within a few ps. Summary in
``excerpts/flat_timing_summary.txt``.
