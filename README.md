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

The picture is the routed top of its fourteenth run (851.472 x 281.340 um):
the eight slices as outlines, the spine's wires on M3 to M7, the weight and
activation inputs crossing the slice rows on M7, and the sensor keep-out in
red. The routed slice is in `runs/kvp_slice_final.png`.

## Status

The design is **not signed off**. The slice signs off; the top's sign-off
run ends SIGNOFF OPEN with only IR open, and its IR row stands in `signoff/pending` under a
`tool:` reason (below). The figures come from the flow and tests of commit
ad166e3 and these builds and runs:

- the slice's fourth build, made by `make` with the flow of commit e9d86f4,
  and its whole sign-off run (Slice outline record, section 5), with bench,
  coverage and mutants run again on the tests of commit 5128c02;
- the top's fourteenth run, made by `make` from its floorplan stage on the
  slice's views, its whole sign-off run with `--record`, and
  `make flat-timing` on it (Top floorplan record, section 19);
- the ECO slice, made by `make eco-slice`, and its whole sign-off run at
  commit 8610045 (Slice rounding ECO record), and the ECO top over the
  fourteenth run's final layout, made by `make eco-top`, and its whole
  sign-off run with `--record`.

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
modes at SS, TT and FF (worst setup +5.4 ps at SS from `u_sched/queue_read[0]`
into `u_page_map`, worst hold +2.5 ps at FF on `act_data[27]`), electrical
(worst slew 314.2 ps against 320 ps), clocks (port registers within 44.45 ps
of the register mean), DRC, LVS, routing, levels and goals. Only ir is open:
2.99% on VDD and 3.42% on VSS against 1.5%. Flat timing of both levels'
netlists and SPEFs passes setup in every mode and corner (+5.4 ps at SS)
and misses hold at FF by 3.7 ps on one path from `u_slice_5` into
`u_reduce`, whose gate is already at the slowest flavour, and by 1.1 ps on
one path into `u_slice_7`. Both are boundary paths, where the slices' views
read hold about 8.5 ps better than flat timing, and the postswap stage
left the first 4.7 ps short of its 12 ps margin.

The fourteenth run changed three things against the tenth (Top floorplan
record, section 19). The north and south pins stand nine M7 tracks apart,
one to a global-routing column, and the strips between the core's edges and
the die's are closed to routing below M7 until the last routed stage, since
the router had used them to step weight nets out of their columns and down
the channels. The power grid has one more M7 pair over each slice column's
64x64 banks. The postswap stage now also mends slew at SS and FF by
threshold-flavour swaps, and keeps 13 ps of FF hold on input paths, which
the sign-off read up to 10.2 ps worse than the flow.

IR is the one open class at the top, and the sign-off's model does not fit
the slice. The check draws a hardened block's current at the middle of each
of its supply pin shapes, and the slice's pins are M6 straps across its
whole width, so each slice's 62.51 mW enters the top's grid at one column
over its middle (2.99% on VDD and 3.42% on VSS against 1.5%, tried again with signoff 1.6d in
`runs/excerpts/kvp_top_ir_retry.txt`). `make ir-spread`
(`scripts/ir_spread.sh`) stands in for the check at the top: it solves the
same grid with the same resistances, instance powers, supply and feed points,
reproduces the sign-off's figure when it draws the slices at their pins'
middles, and draws each slice's current on its straps where its cells and
macros are. On the fourteenth run it reads 1.14% on VDD and 1.45% on VSS, within 1.5%, with the M7 pair over each bank column that the tenth run lacked (1.43% and 1.84% there). The IR sum of both
levels with that figure is 1.79% on VDD and 2.02% on VSS, within 3%.

The ECO revision's slice (half-to-even rounding) is made by `make eco-slice`
on the routed slice: 196 cells added, 26 spare gates used in place, none
moved, and the changed nets routed again on the whole slice. Its changed
paths keep +39.5 ps of setup at SS. Its whole sign-off run ends SIGNOFF PASS
with 29 checks (setup +9.0 ps, hold +5.87 ps). The ECO top, the base top's
final layout over that slice (`make eco-top`), ends its whole sign-off run SIGNOFF OPEN with 29 checks
passed and only ir open, as the base top, with the base top's slack
(+5.4 ps and +2.5 ps) and the stand-in's 1.14% and 1.45%. `make handoff` builds
the hand-off views of both revisions.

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
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, ir open | top floorplan (19), whole run |
| Top global-route overflow, routing violations | zero | 0 and 0 | top floorplan (19) |
| Top setup, every mode and corner | 0 ps | +5.4 ps (func, SS) | top floorplan (19), whole run |
| Top hold, every mode and corner | 0 ps | +2.5 ps (func and shift, FF) | top floorplan (19), whole run |
| Top port registers off the mean | 44.45 ps | within the bar (clocks check passes) | top floorplan (19), whole run |
| Top slew | 320 ps | 314.2 ps (FF) | top floorplan (19), whole run |
| Top clock tree slew | 60 ps | 57.2 ps (SS), no pin over | clock slew check |
| Top IR drop, sign-off's model | 1.5% | 2.99% VDD, 3.42% VSS | top floorplan (19), whole run |
| Top IR drop, slices spread | 1.5% | 1.14% VDD, 1.45% VSS | `make ir-spread` (top floorplan, 19) |
| Top DRC | clean | clean on 499 of 2,494 windows | top floorplan (19), whole run |
| Top LVS | clean | passes | top floorplan (19), whole run |
| ECO top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, ir open (stand-in 1.14% and 1.45%) | top floorplan (19), whole run |
| Flat timing, every mode and corner | 0 ps | +5.4 ps setup (func, SS); hold -3.7 ps at FF on `u_slice_5/psum_data[60]` into `u_reduce`, and -1.1 ps into `u_slice_7` | `make flat-timing` (top floorplan, 19) |
| Port paths, flow's extraction | 0 ps | -1.9 ps on `wt_tdata` at SS; hold met at FF | port-paths check |
| Scan shift through every chain | all bits | 4 chains, 28,914 shift cycles, 0 wrong bits | scan shift check |
| IR sum of both levels | 3% | 1.79% VDD, 2.02% VSS (top spread) | `make ir-sum` |

## Open items

- IR at the top: the sign-off's model reads 2.99% on VDD and 3.42% on VSS,
  since it draws each slice at its straps' middle, and the stand-in 1.14%
  and 1.45% against 1.5%. The row stays open under `tool:` while the check
  draws a slice at its pins' middles; tried again with signoff 1.6d, it read
  the same.
- Flat timing misses hold at FF in both modes: -3.7 ps from
  `u_slice_5/u_upsum/psum_data[60]` into `u_reduce`, whose `XOR2x2` is
  already at the slowest flavour, and -1.1 ps into `u_slice_7/wgt_data_q[63]`.
  The tenth run passed flat timing (+0.2 ps) with the IR stand-in failing.
  A delay cell in front of each endpoint needs an incremental route after
  the postswap stage, which was not tried.
- The project's port-paths check fails at SS on the weight inputs (-1.9 ps
  on `wt_tdata[132]` on the flow's extraction), where the sign-off reads
  every input path with more than its worst +5.4 ps. The flow and the
  sign-off read input paths apart by up to 10.2 ps at FF and 17 ps at SS,
  and the postswap stage's 13 ps margin on input hold rests on that gap. Its
  cause was not traced; the flow's and the sign-off's constraints count the
  port delays from different reference registers
  (`u_act_bcast/in_token[4]` and `u_wt_dist/pipe_data[885]` at FF).
- The slices' timing views read the boundary optimistic against flat timing
  (22.9 ps of setup at a slice input, 8.5 ps of hold from a slice output):
  `write_timing_model` builds every arc from late arrivals without derate
  and at zero port slew (Top floorplan record, section 17). The postswap
  stage's boundary margins of 30 ps and 12 ps cover both; the installed
  command has no option to do otherwise.
- Before the slew swaps, the flow's final report (SS and FF in one
  session) read the scan-enable net of `u_page_map` at 324 ps at SS, where
  sessions with SS alone read it under the limit and the sign-off read it at
  FF; the cause was not traced.
- At the fourteenth run's tree stage `ctrl_clk` stands 5.4 ps after `clk` at
  the crossing registers at SS and FF (23.0 ps and 17.7 ps on the tenth run);
  the routed figure was not measured by the project's scripts.
- One `make signoff` from a clean checkout was not run (it rebuilds both
  revisions of both levels and runs every sign-off, several hours at this
  size), and release 1.0 is not declared, since ir stays open at the top.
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
