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

The picture is the routed top of its seventh run (851.472 x 281.340 um): the
eight slices as outlines, the spine's wires on M3 to M7 and the sensor
keep-out in red. The routed slice is in `runs/kvp_slice_final.png`.

## Status

The design is **not signed off**. The figures below come from the slice's
fourth build and the top's seventh run, both made by `make` with the flow of
commit e9d86f4, and from the sign-off runs on that build (Slice outline
record, section 5, and Top floorplan record, sections 9 and 10). The ECO
slice's figures come from `make eco-slice` on the same slice build (Slice
rounding ECO record). Commits 11d1f18 and 7bf21e6 change the top's tree
leaves, hold cells and power grid for the next top build, which has not
run.

| Level | Die (um) | Core (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| `kvp_slice` | 202.662 x 113.130 | (0.540, 0.540) to (202.122, 112.590) | 22,927 (goal 23,000) | 51.93% |
| `kvp_top` | 851.472 x 281.340 | (0.540, 0.540) to (850.932, 280.800) | 239,553 (goal 245,000) | 79.3% with the slices |

The slice's repair on its global route now keeps 30% of slew margin, which
split the 62-load `u_upsum` net that missed the slew limit by 6 ps. Its whole
`signoff run` then passed 27 checks and failed only on its record, which
held the wrong set of figures, and on the electrical pending row, which no
longer covered a miss. Both were corrected, and the next whole run on the same build gave SIGNOFF PASS (29 checks). Setup slack is +8.9 ps
and hold slack +5.98 ps at the worst mode and corner, the worst slew 288 ps
against 320 ps, and IR drop 0.65%. The `kvp_quant_round` stage has 126.4 ps
of setup slack at SS, with 46 tied-off spare gates beside it and 354.6 um2 of
free rows beside the latent banks.

The ECO revision's slice (half-to-even rounding) is made by `make eco-slice`
on the routed slice: 196 cells added, 26 spare gates used in place, none
moved, and the changed nets routed again on the whole slice. Its changed
paths keep +39.5 ps of setup at SS. Its whole `signoff run` failed only on
its electrical pending row, now removed; the electrical check alone then
passes.

The top has every register in the spine and its port pins over the slices
on M7. Its seventh run routed with no global-route overflow and no
detailed-route violation. Its `signoff run` without DRC passed 22 checks,
among them equivalence, the bench, mutants, gate-level simulation, LVS,
routing and every constraint check. Its goal and record failures were
stale rows and figures, corrected since. It misses these:

- slack: -11.3 ps of setup at SS and -51.2 ps of hold at FF on the `wt_tdata`
  inputs (685 hold endpoints at FF). The 5% derates on a register latency of
  about 730 ps at SS take 115 ps from each input port at SS and leave about
  45 ps of hold to add at FF. The routed top has no hold repair, because
  each global route that followed one on it, incremental or in full, did not
  end.
- clocks: 3 of 775 port registers up to 50.0 ps off the register mean at SS
  (bar 44.45 ps).
- electrical: 5 pins over the slew limit at SS, worst 340 ps.
- ir: 20.5% on VDD and 15.0% on VSS (bar 1.5%). The spine's outer VDD rails
  had too few vias to the grid, fixed in 7bf21e6, and the slices' 0.71 A
  reaches them through the M7 straps alone, which needs a mesh on M8 and M9.
- flat timing: hold -99.5 ps at SS and -70.4 ps at FF on the same inputs, and
  setup -14.3 ps at SS into `u_slice_7`, in all six modes and corners.

The levels check passes against the slice's passing run, and DRC was not
run on this top.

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
| ECO slice sign-off | SIGNOFF PASS | FAIL on its stale electrical row alone, now removed; electrical passes | slice rounding ECO (7) |
| ECO cells added or moved | 250 | 196 added, 0 moved, 26 spares used | slice rounding ECO (3) |
| ECO changed paths, setup at SS | 0 ps | +39.5 ps | slice rounding ECO (5) |
| Top outline | about 3:1, 245,000 um2 | 851.472 x 281.340 um, 3.03:1 | top floorplan (1) |
| Top global-route overflow, routing violations | zero | 0 and 0 | top floorplan (9) |
| Top setup, every mode and corner | 0 ps | -11.3 ps (SS) | top floorplan (10) |
| Top hold, every mode and corner | 0 ps | -57.1 ps (SS), -51.2 ps (FF) | top floorplan (10) |
| Top port registers off the mean | 44.45 ps | 50.0 ps (SS) | top floorplan (10) |
| Top slew | 320 ps | 340 ps on 5 pins | top floorplan (10) |
| Top clock tree slew | 60 ps | 64.1 ps on 10 pins (SS) | clock slew check |
| Top IR drop | 1.5% | 20.5% VDD, 15.0% VSS | top floorplan (10) |
| Top DRC | clean | not run on this top | |
| Flat timing, every mode and corner | 0 ps | -14.3 ps setup (SS), -99.5 ps hold (SS), -70.4 ps hold (FF) | top floorplan (10) |
| Scan shift through every chain | all bits | 4 chains, 0 wrong bits | scan shift check |
| IR sum of both levels | 3% | 21.19% VDD, 15.54% VSS | IR sum check |

## Open items

- The top's input ports: hold at FF and setup at SS leave no common window
  at the current register latency, and the routed top gets no hold repair.
  With the LVT-only delay cells of commit 11d1f18 a scratch run read the
  same routed hold (-41.9 ps at FF on the flow's extraction), so the window
  needs a shorter register latency, or hold repair ahead of detailed
  routing that the routed wires do not undo.
- The top's power grid needs M8 and M9 over the slices, and feed points on
  them.
- In a scratch run of the next tree the routed repair's detailed route
  ended with 538 violations after one DRT-1231 reroute (Top floorplan
  record, section 11).
- The top's clock slew (a feed repeater 60 um from the one before it) and
  port register skew, and its 5 slew pins.
- DRC on the top, the ECO top, the hand-off views of both revisions, one
  `make signoff` from a clean checkout and release 1.0 are not done.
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
| `make signoff` | both levels to GDS, `signoff run` at each, then flat timing (on runs of the parasitics check alone, since a whole run removes its SPEFs), scan shift, four-state, final floorplan checks, clock tree slew, ECO provisions and the IR sum, each with its bad input |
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
sign-off: only SIGNOFF PASS at both levels signs the design off. It also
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
| `scripts/` | the project's own checks: floorplan and final targets, scan shift, four-state reset, flat timing, IR sum, feed points |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
