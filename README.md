# keaki-kvp

keaki-kvp is the latent KV-cache projector of one attention core. It
down-projects each token's 4,096-element INT8 hidden vector to a
512-element latent, quantizes the latent as MXINT8 (one power-of-two
scale per 32 elements) and stores it in paged banks. On request it reads
a token's latent back and up-projects it into a 128-element binary32
head vector. Eight hardened projection slices (`kvp_slice`, 64 latent
columns each, seven SRAM macros each) sit in two facing rows around a
spine that holds the page map, the stream distribution, the eight-way
reduction and the AXI4-Lite registers (`kvp_top`). The kit is ASAP7 and
the core clock is 1.125 GHz (889 ps) at the SS corner.

![Routed top](runs/kvp_top_final.png)

The picture is the routed top of its sixteenth run (851.472 x 281.340 um):
the eight slices as outlines, the spine's wires on M3 to M7, the weight and
activation inputs crossing the slice rows on M7, and the sensor keep-out in
red. The routed slice is in `runs/kvp_slice_final.png`.

## Status

The design is **not signed off**. The slice signs off. Main now holds the
sixteenth top run's flow (commit 0fda758): slice views whose check arcs are
derated tables over the data slew, with a clock port slew a corner and early
clock-to-output arcs at FF and TT (Specification, section 10.6), boundary
margins of 10 ps and 6 ps in the routed ECO stages, and a posthold stage that
records an input register's worst path and gives delay cells to any endpoint
under 5 ps. Its results, from `make` on that commit (top from synthesis,
slice views and ECO slice views rebuilt):

- Whole sign-off of the base top with `--record`: SIGNOFF OPEN, 28 checks
  pass, only ir open; setup +5.1 ps, hold +2.8 ps. ECO top: SIGNOFF OPEN,
  29 pass, only ir open, same slack.
- Open in the project's own checks on this run: `make clock-slew-top` fails
  at SS in both modes, 4 register clock pins over 60 ps (worst 62.4 ps at
  `u_wt_dist/pipe_data[422]`; the fifteenth run read 57.6 ps). Every slice
  clock pin is within 3 ps of the views' slew at every corner.
- `make flat-timing` failed in its first run because the top's sign-off run
  was writing its folder at the same time (no `effective.sdc` for func SS);
  it was started again and its result is not in these figures.
- Passed on this run: port-paths, port-paths-fault, check-final,
  clock-slew-view-fault, scan-shift-top, crossing-arrivals, handoff.

The figures below the outline table are still those of the fifteenth run
(commit 75268a2), unless a line above replaces them.

The table gives the outlines.

| Level | Die (um) | Core (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| `kvp_slice` | 202.662 x 113.130 | (0.540, 0.540) to (202.122, 112.590) | 22,927 (goal 23,000) | 51.93% |
| `kvp_top` | 851.472 x 281.340 | (0.540, 0.540) to (850.932, 280.800) | 239,553 (goal 245,000) | 79.5% with the slices |

The slice passes sign-off: SIGNOFF PASS with 29 checks, setup slack +8.9 ps
and hold slack +5.98 ps at the worst mode and corner, worst slew 288 ps
against 320 ps, and IR drop 0.65%. The `kvp_quant_round` stage has 126.4 ps
of setup slack at SS, with 46 tied-off spare gates beside it and 354.6 um2
of free rows beside the latent banks.

The top's whole sign-off run passes 28 checks, among them slack in both
modes at SS, TT and FF (worst setup +6.1 ps at SS on `wt_tdata[324]`, worst
hold +3.2 ps at FF on `wt_tdata[203]`), electrical (worst slew 314.8 ps
against 320 ps), clocks (port registers within 44.45 ps of the register
mean), DRC, LVS, routing, levels and goals. Only ir is open: 2.99% on VDD
and 3.42% on VSS against 1.5%. Flat timing of both levels' netlists and
SPEFs passes in every mode and corner, with setup +6.1 ps at SS and hold
+3.2 ps at FF on the same input paths as the top's sign-off, since the
paths across a slice's edge now keep their margin.

The fifteenth run made the fourteenth's routed ECO stages again with two
changes (Top floorplan record, section 20). The posthold and postswap stages
keep 12 ps of FF hold on every path launched or captured inside a slice,
the posthold stage with delay cells, since flat timing read those paths
6.7 to 9.7 ps worse than the slices' views. Both stages, and the port-paths
check, now read the extraction before the SDC. The SDC counts the port
delays from the register nearest the mean clock arrival of the parasitics
loaded when it is read, and read first it had chosen a register 13.1 ps
later at FF than the sign-off's, so the flow read input hold 10.5 ps better
and input setup 15.7 ps worse than the sign-off. With the order mended the
flow and the sign-off read the same slack, and the input hold margins that
covered the difference fall from 15 ps and 13 ps to 8 ps and 3 ps.

IR is the one open class at the top, and the sign-off's model does not fit
the slice. The check draws a hardened block's current at the middle of each
of its supply pin shapes, and the slice's pins are M6 straps across its
whole width, so each slice's 62.51 mW enters the top's grid at one column
over its middle (2.99% on VDD and 3.42% on VSS against 1.5%, tried again
with signoff 1.6d in `runs/excerpts/kvp_top_ir_retry.txt`). `make ir-spread`
(`scripts/ir_spread.sh`) stands in for the check at the top: it solves the
same grid with the same resistances, instance powers, supply and feed points,
reproduces the sign-off's figure when it draws the slices at their pins'
middles, and draws each slice's current on its straps where its cells and
macros are. On the fifteenth run it reads 1.14% on VDD and 1.45% on VSS,
within 1.5%. The IR sum of both levels with that figure is 1.79% on VDD and
2.02% on VSS, within 3%.

The ECO revision's slice (half-to-even rounding) is made by `make eco-slice`
on the routed slice: 196 cells added, 26 spare gates used in place, none
moved, and the changed nets routed again on the whole slice. Its changed
paths keep +39.5 ps of setup at SS. Its whole sign-off run ends SIGNOFF PASS
with 29 checks (setup +9.0 ps, hold +5.87 ps). The ECO top, the base top's
final layout over that slice (`make eco-top`), ends its whole sign-off run
SIGNOFF OPEN with 29 checks passed and only ir open, as the base top, with
the base top's slack (+6.1 ps and +3.2 ps) and the stand-in's 1.14% and
1.45%. `make handoff` builds the hand-off views of both revisions.

The table gives each target against the measured figure and the run that
gave it.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Down-projection rate | 8,192 cycles per token | 8,192 | bench `workload` |
| Up-projection rate | 1,024 cycles per vector | 1,024 | bench `workload` |
| Shared up-projection rate | 256 cycles per vector | 256 | bench `workload` |
| First result latency | 48 cycles | 44 | bench `latency` |
| Line and branch coverage | 90% | 100% and 100% | slice sign-off |
| Mutants caught | 85% and 70% | 90% and 80% (slice run, survivors in `runs/bench_mutants.rst`) | slice sign-off |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice outline (5) |
| Slice setup and hold, every mode and corner | 0 ps | +8.9 ps setup, +5.98 ps hold | slice outline (5) |
| Slice slew | 320 ps | 288 ps (FF) | slice outline (5) |
| Slice IR drop | 1.5% | 0.65% VDD, 0.57% VSS | slice outline (5) |
| Slice utilization | 52%, within 2 points | 51.93% | final check |
| ECO provisions | 100 ps on the rounding stage, free rows, spares | 126.4 ps, 354.6 um2 free, 46 spares | ECO provisions check |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | ECO slice sign-off run |
| ECO cells added or moved | 250 | 196 added, 0 moved, 26 spares used | slice rounding ECO (3) |
| ECO changed paths, setup at SS | 0 ps | +39.5 ps | slice rounding ECO (5) |
| Top outline | about 3:1, 245,000 um2 | 851.472 x 281.340 um, 3.03:1 | top floorplan (1) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, ir open | top floorplan (20), whole run |
| Top global-route overflow, routing violations | zero | 0 and 0 | top floorplan (19, 20) |
| Top setup, every mode and corner | 0 ps | +6.1 ps (func, SS) | top floorplan (20), whole run |
| Top hold, every mode and corner | 0 ps | +3.2 ps (func and shift, FF) | top floorplan (20), whole run |
| Top port registers off the mean | 44.45 ps | within the bar (clocks check passes) | top floorplan (20), whole run |
| Top slew | 320 ps | 314.8 ps (FF) | top floorplan (20), whole run |
| Top clock tree slew | 60 ps | 57.6 ps (SS), no pin over | clock slew check |
| `ctrl_clk` against `clk` at the crossing registers | matched | 11.5 ps after at SS, 5.2 ps at FF | `make crossing-arrivals` (top floorplan, 20) |
| Top IR drop, sign-off's model | 1.5% | 2.99% VDD, 3.42% VSS | top floorplan (20), whole run |
| Top IR drop, slices spread | 1.5% | 1.14% VDD, 1.45% VSS | `make ir-spread` (top floorplan, 20) |
| Top DRC | clean | clean on 499 of 2,494 windows | top floorplan (20), whole run |
| Top LVS | clean | passes | top floorplan (20), whole run |
| ECO top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, ir open (stand-in 1.14% and 1.45%) | top floorplan (20), whole run |
| Flat timing, every mode and corner | 0 ps | +6.1 ps setup (func, SS), +3.2 ps hold (FF), 6 runs clean | `make flat-timing` (top floorplan, 20) |
| Port paths, flow's extraction | 0 ps | +6.1 ps setup at SS, +3.2 ps hold at FF (`wt_tdata`) | port-paths check |
| Scan shift through every chain | all bits | 4 chains, 28,914 shift cycles, 0 wrong bits | scan shift check |
| IR sum of both levels | 3% | 1.79% VDD, 2.02% VSS (top spread) | `make ir-sum` |

## Open items

- IR at the top: the sign-off's model reads 2.99% on VDD and 3.42% on VSS,
  since it draws each slice at its straps' middle, and the stand-in 1.14%
  and 1.45% against 1.5%. The row stays open under `tool:` while the check
  draws a slice at its pins' middles; tried again with signoff 1.6d, it read
  the same.
- The slices' timing views read the boundary optimistic against flat timing
  (up to 72.7 ps of setup into a slice at SS, 9.0 ps of hold out of a slice
  at FF), since `write_timing_model` builds every arc from late arrivals
  without derate and at zero port slew, and sets the SDC's derates and port
  conditions aside (Top floorplan record, sections 17 and 20). The routed
  ECO stages keep boundary margins of 30 ps and 12 ps for it. A trial outside
  the flow brought the views within about 2 ps of flat timing with derated
  check arcs as tables over the data pin's slew, a clock port transition a
  corner, and early clock-to-output arcs at FF and TT, written into the
  Liberty file after the tool. New views rerun the top from its floorplan,
  and the change is not in the flow.
- The postroute stage (SS and FF in one session) and the final stage's
  report still read the SDC before the extraction, so the final report's
  input figures are off by the amounts above (setup -8.5 ps against the
  sign-off's +6.1 ps). Changing `flow/finish.tcl` rebuilds the slice.
- Before the slew swaps, the flow's final report (SS and FF in one
  session) read the scan-enable net of `u_page_map` at 324 ps at SS, where
  sessions with SS alone read it under the limit and the sign-off read it at
  FF; the cause was not traced.
- `ctrl_clk` arrives 11.5 ps after `clk` at the crossing registers at SS and
  5.2 ps at FF on the routed top; the copy of the `clk` path has only delay
  buffers and cannot make the offset smaller.
- One whole `make signoff` from a clean checkout has not been run to its
  end (it rebuilds both revisions of both levels and runs every sign-off,
  about six hours at this size), and release 1.0 is not declared, since ir
  stays open at the top. A clean clone of commit 7470e7d ran
  `make THREADS=8 signoff` for 80 minutes and was then stopped in the top's
  placement. The slice's final netlist and SS view it built were byte for
  byte equal to the fourth build's (final setup +5.1 ps, hold +8.4 ps). The
  ECO slice was also rebuilt. The top's synthesis netlist came out equal,
  and its floorplan, placement, scan, resize and repair stages reported the
  same figures.
- `repair_hold_inside_ports` in `flow/kvp_top/setup.tcl` is no longer
  called; removing it rebuilds the top from synthesis.
- `flow/posthold.tcl` repeats the cell and net snapshots and the locked
  legalization of `flow/postroute.tcl`, and `flow/postswap.tcl` its
  extraction and one-corner loading (found by the `duplicates` command).
- Eight mutants survive; the reasons are in `runs/bench_mutants.rst`, and
  the interface states where the order or edge is free.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the
reference model's self-test, `signoff run --only` lock, design, bench,
coverage and mutants at the top and lock, design and bench for the
slice, the slice flow through global placement with the floorplan check,
`signoff run --early` on the placed slice and on the synthesized top,
the four-state reset simulation, and the project's checks on bad inputs
that must fail (floorplan, final keep-out, slice utilization at placement
and after routing, clock tree slew, spare gate distance, four-state, scan
shift and IR sum). It ends with a line that counts the passed and failed
steps; logs are in `build/ci/`.

| Command | Result |
|---|---|
| `make slice` | slice synthesized, placed and reported |
| `make slice-final` | slice routed to GDS, with its LEF and one Liberty view a corner |
| `make top` | top synthesized and placed from the slice's views |
| `make build/kvp_top/final.gds` | top through its clock trees and routing to GDS |
| `make signoff` | both revisions of both levels to GDS, `signoff run` at each, then flat timing (on runs of the parasitics check alone, since a whole run removes its SPEFs), scan shift, four-state, final floorplan checks, clock tree slew, ECO provisions, port paths, the top's IR with the slices spread and the IR sum, each with its bad input |
| `make ir-spread` | the top's static drop on both rails of each revision with each slice's current drawn on its straps where its cells and macros are, on the inputs of the top's sign-off run (`build/ir_spread/<revision>/`) |
| `make clock-slew` | the slew at every pin of both levels' clock trees in every mode and at SS, TT and FF, against the 60 ps clock slew limit |
| `make port-paths` | the enables of the port registers at SS and setup at SS and hold at FF of every input bus, placed and routed, one corner a session (`make port-paths-fault` must fail on late weight inputs) |
| `make crossing-arrivals` | the arrivals of `clk` and `ctrl_clk` at the crossing registers of the routed top at SS and FF, a report without a bar |
| `make eco-provisions` | the routed slice's ECO provisions: free site area in the strips beside the latent banks, setup slack at SS through `u_quant_round`, and the count and distance of the spare gates |
| `make pictures` | `runs/<level>_final.png` (wires of M3 to M7 over the placed cells, macros and, at the top, the keep-out) and `runs/<level>_final_placement.png` (the same without wires) of both levels from `build/<level>/final.def` |
| `make feed-points` | the top's supply feed points for sign-off, from its power grid |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | the four-state reset simulation of the top's control outputs |
| `make handoff` | the hand-off views of both revisions (`make handoff-base`, `make handoff-eco`) in `build/handoff/<revision>/`: GDS of both levels, the slice's LEF and Liberty at SS, TT and FF, and both levels' netlists, SPEF at each corner and SDC of each mode |
| `make eco-rtl`, `make eco-synth` | the ECO revision's RTL (a patched copy in `build/eco/rtl/`) and its synthesis |
| `make rounding-ties-fault` | the rounding tie cases on each revision against the other revision's expected data, which must fail |
| `make eco-slice` | the rounding ECO on the routed slice, to GDS and views under `build/kvp_slice_eco` |
| `make eco-top` | the ECO revision of the top: the base's layout over the ECO slice |
| `make ci` | the landing checks |

Every stage saves a database under `build/<level>/` and reruns only when
the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its
sign-off: only SIGNOFF PASS at both levels signs the design off. Where the
command cannot judge the design as built, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and a check of
the project's own stands in: today the top's IR drop, whose solver draws
each slice's current at the middle of its supply straps, with
`scripts/ir_spread.sh` in its place. It also
uses Yosys (with its built-in slang reader), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and reads the
ASAP7 platform of OpenROAD-flow-scripts where it is installed
(`$FLOW_HOME/platforms/asap7`). No file of the kit is copied here.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and design review |
| `doc/integration.rst` | integration datasheet: outline, pins, clocks, resets, port budgets, supply, keep-out, views and revisions |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level stage scripts |
| `scripts/` | the project's own checks: floorplan and final targets, scan shift, four-state reset, flat timing, port paths, clock slew, the top's IR with the slices spread, IR sum, feed points |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
