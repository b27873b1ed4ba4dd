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

The picture is the routed top of its tenth run (851.472 x 281.340 um): the
eight slices as outlines, the spine's wires on M3 to M7, the weight and
activation inputs crossing the slice rows on M7, and the sensor keep-out in
red. The routed slice is in `runs/kvp_slice_final.png`.

## Status

The design is **not signed off**. The slice signs off; the top's sign-off
run ends SIGNOFF OPEN with only IR open, which stands in
`signoff/pending` under a `tool:` reason (below). The figures come from the
flow and tests of commit 54b759e and these builds and runs:

- the slice's fourth build, made by `make` with the flow of commit e9d86f4,
  and its whole sign-off run (Slice outline record, section 5), with bench,
  coverage and mutants run again on the tests of commit 5128c02;
- the top's tenth run, made by `make` from the tree stage on, with the
  postswap stage of commit 7b25a43 run again on its posthold layout, its
  whole sign-off run with `--record`, and `make flat-timing` on it (Top
  floorplan record, section 17);
- the ECO slice, made by `make eco-slice`, and its whole sign-off run at
  commit 8610045 (Slice rounding ECO record), and the ECO top over the
  tenth run's final layout, made by `make eco-top`, and its whole sign-off
  run with `--record` (Top floorplan record, section 17).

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
modes at SS, TT and FF (worst setup +8.0 ps on `wt_tdata[214]`, worst hold
+0.4 ps on `act_token[6]`), electrical (no pin over a limit), clocks (port
registers within 44.45 ps of the register mean), DRC (no violation in the
499 windows that it drew of 2,494), LVS, routing, levels and goals. Only ir
is open: 2.99% on VDD and 3.42% on VSS against 1.5%. Flat timing of both
levels' netlists and SPEFs passes in every mode and corner (setup +8.0 ps,
hold +0.2 ps), after the postswap stage kept wider margins at the slice
boundary, where the tenth run's flat timing had read the slices' views
22.9 ps optimistic for setup and 8.4 ps for hold.

IR is the one open class at the top, and the sign-off's model does not fit
the slice. The check draws a hardened block's current at the middle
of each of its supply pin shapes, and the slice's pins are M6 straps across
its whole width, so each slice's 62.51 mW enters the top's grid at one
column over its middle. `make ir-spread` (`scripts/ir_spread.sh`) stands in
for the check at the top: it solves the same grid with the same resistances,
instance powers, supply and feed points, reproduces the sign-off's figure
when it draws the slices at their pins' middles, and draws each slice's
current on its straps where its cells and macros are. It reads 1.43% on VDD
and 1.84% on VSS, so VSS still misses, over each slice's two 64x64 banks.
The IR sum of both levels with that figure is 2.08% and 2.41%, within 3%.
A grid trial with an M7 pair over each slice's bank column read 1.02% and
1.39% (Top floorplan record, section 18).

The ECO revision's slice (half-to-even rounding) is made by `make eco-slice`
on the routed slice: 196 cells added, 26 spare gates used in place, none
moved, and the changed nets routed again on the whole slice. Its changed
paths keep +39.5 ps of setup at SS. Its whole sign-off run ends SIGNOFF PASS
with 29 checks (setup +9.0 ps, hold +5.87 ps). The ECO top, the base top's
final layout over that slice (`make eco-top`), ends its whole sign-off run
SIGNOFF OPEN with 29 checks passed and only ir open, as the base top, with
the base top's slack (+8.0 ps and +0.4 ps). Its mutants check first missed
by one mutant in the ECO's rounding, which the rounding tie cases now catch
in every slice (Bench mutants record, section 6). `make handoff` builds the
hand-off views of both revisions.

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
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, ir open | top floorplan (17), whole run |
| Top global-route overflow, routing violations | zero | 0 and 0 | top floorplan (16) |
| Top setup, every mode and corner | 0 ps | +8.0 ps (func, SS) | top floorplan (17), whole run |
| Top hold, every mode and corner | 0 ps | +0.4 ps (func and shift, FF) | top floorplan (17), whole run |
| Top port registers off the mean | 44.45 ps | within the bar (clocks check passes) | top floorplan (17), whole run |
| Top slew | 320 ps | no pin over (electrical passes) | top floorplan (17), whole run |
| Top clock tree slew | 60 ps | 56.1 ps (SS), no pin over | clock slew check |
| Top IR drop, sign-off's model | 1.5% | 2.99% VDD, 3.42% VSS | top floorplan (17), whole run |
| Top IR drop, slices spread | 1.5% | 1.43% VDD, 1.84% VSS | `make ir-spread` (top floorplan, 18) |
| Top DRC | clean | clean on 499 of 2,494 windows | top floorplan (17), whole run |
| Top LVS | clean | passes | top floorplan (17), whole run |
| ECO top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, ir open (stand-in 1.43% and 1.84%) | top floorplan (17), whole run |
| Flat timing, every mode and corner | 0 ps | +8.0 ps setup (func, SS), +0.2 ps hold (FF) | `make flat-timing` (top floorplan, 17) |
| Port paths, flow's extraction | 0 ps | -0.3 ps on `wt_tdata[214]` at SS; hold met at FF | port-paths check |
| Scan shift through every chain | all bits | 4 chains, 28,914 shift cycles, 0 wrong bits | scan shift check |
| IR sum of both levels | 3% | 2.08% VDD, 2.41% VSS (top spread) | `make ir-sum` |

## Open items

- IR at the top: the sign-off's model reads 2.99% and 3.42%, and the
  stand-in 1.43% on VDD and 1.84% on VSS against 1.5%. A grid trial with an
  M7 pair over each slice's 64x64 bank column reads 1.02% and 1.39%. The
  twelfth run built it with a second pair over the weight buffers' column,
  whose straps took M7 tracks among the weight pins, and its routed repair
  failed on two shorts of `wt_tdata[2]` with `u_slice_0`. A thirteenth run
  with the bank pair alone placed the design again, and its global route
  took weight port nets off M7 into a channel (19 overflows, -394.5 ps), so
  it was stopped and the grid is not in the committed flow. The row stays open under `tool:` while the check draws a
  slice at its pins' middles.
- The top's hold margin is thin: +0.4 ps in sign-off on `act_token[6]` and
  +0.2 ps in flat timing on `u_slice_5/psum_data[94]` into `u_reduce`,
  whose gate was already at the slowest flavour. A repair that adds cells
  after the top's whole detailed route needs an incremental detailed route,
  which stopped on pins without access points (DRT-1231) or stalled on both
  tries, so the flow's last repair is flavour swaps only.
- The project's port-paths check fails at SS on `wt_tdata[214]` (-0.3 ps on
  the flow's extraction, +8.0 ps on the sign-off's).
- The slices' timing views read the boundary optimistic against flat timing
  (22.9 ps of setup at a slice input, 8.8 ps on a clock-to-output arc at
  FF), and the top covers that with margins; the cause inside the views was
  not traced.
- The `ctrl_clk` copy of the tree stands 23 ps after `clk` at the crossing
  registers at SS; the cause was not traced.
- One `make signoff` from a clean checkout was not run (it rebuilds both
  revisions of both levels and runs every sign-off, several hours at this
  size), and release 1.0 is not declared, since ir stays open at the top.
- `repair_hold_inside_ports` in `flow/kvp_top/setup.tcl` is no longer
  called; removing it rebuilds the top from synthesis, so it waits for the
  next change of that file.
- `flow/posthold.tcl` repeats the cell and net snapshots and the locked
  legalization of `flow/postroute.tcl`, and `flow/postswap.tcl` its
  extraction and one-corner loading (found by the `duplicates` command);
  they are to move to one shared file with the next change of those stages.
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
