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

The picture is the routed top of commit 295b675 (851.472 x 281.340 um):
the eight slices as outlines, the spine's wires on M3 to M7, the weight
and activation inputs crossing the slice rows on M7, and the sensor
keep-out in red. The routed slice is in `runs/kvp_slice_final.png`.

## Status

The design is **not signed off**: both levels meet every target of their
own, and the top ends SIGNOFF OPEN at both revisions with only its IR check
open, under a `tool:` row (below). The figures come from the layouts of
commit 295b675 (`runs/m7_grid_run.rst`, sections 8 and 9):

- the slices, built in one `make -j4 signoff SIGNOFF_JOBS=7
  SIGNOFF_FLAGS=--record` from an empty build folder on the flow, RTL and
  constraints of commit 93df7b3, and signed off again on the bench of
  commit f7c1073: `kvp_slice` SIGNOFF PASS with 28 checks, `kvp_slice_eco`
  SIGNOFF PASS with 29;
- the top, from that run's routed database through the routed repair of
  commit 6ac192a and the routed ECO stages of commit 295b675 (posthold,
  postlayer, postswap), signed off with `make signoff-top` and `make
  signoff-top-eco` (7 cores each, `--record`): SIGNOFF OPEN at both, with
  setup +6.8 ps at SS and hold +0.8 ps at FF at both revisions;
- the project's 23 checks (flat timing, IR stand-in and sum, scan shift,
  clock slew, port paths, final checks, four-state reset, ECO provisions
  and each one's bad input), run one by one on those layouts: all pass.

The three faults of the register reset window, the top's supply layers
and the untimed `scan_en` are mended in this design: STATUS and PAGE_MAP
take a fourth reset stage (Interface, section 7.4), the top's grid and
supply pins end on M7 (Specification, section 11), and `scan_en` is a data
input of the `shift` mode with the 5 ns scan budget (Specification,
section 7.1). The top's shift setup is +1.26 ns at SS.

The table gives the outlines.

| Level | Die (um) | Core (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| `kvp_slice` | 202.662 x 113.130 | (0.540, 0.540) to (202.122, 112.590) | 22,927 (goal 23,000) | 51.94% (sign-off, 93df7b3) |
| `kvp_top` | 851.472 x 281.340 | (0.540, 0.540) to (850.932, 280.800) | 239,553 (goal 245,000) | 79.5% with the slices (final check, 295b675) |

The ECO revision's slice (half-to-even rounding) is made by `make
eco-slice` on the routed slice: 196 cells added, 26 spare gates used in
place, none moved, and the changed nets routed again on the whole slice.
The ECO top is the base top's final layout over that slice (`make
eco-top`). On 295b675 both top revisions read setup +6.8 ps and hold
+0.8 ps, with only ir open.

The table gives each target against the measured figure and the run that
gave it. "93df7b3" is the slices' whole run, "295b675" the top's layout
over it.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Down-projection rate | 8,192 cycles per token | 8,192 | bench `workload`, 295b675 |
| Up-projection rate | 1,024 cycles per vector | 1,024 | bench `workload`, 295b675 |
| Shared up-projection rate | 256 cycles per vector | 256 | bench `workload`, 295b675 |
| First result latency | 48 cycles | 44 | bench `latency`, 295b675 |
| Line and branch coverage | 90% | 100% and 100% at each level | top sign-off 295b675, slice sign-off 93df7b3 |
| Mutants caught | 85% and 70% | 90% and 80% at each level | top sign-off 295b675, slice sign-off 93df7b3 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with `--record` | 93df7b3 |
| Slice setup and hold, every mode and corner | 0 ps | +9.2 ps setup, +6.46 ps hold | 93df7b3 |
| Slice `scan_en` setup in `shift` | 0 ps | +2.43 ns (SS) | 93df7b3 |
| Slice slew | 320 ps | 270 ps (FF) | 93df7b3 |
| Slice IR drop | 1.5% | 0.65% VDD, 0.57% VSS | 93df7b3 |
| Slice utilization | 52%, within 2 points | 51.94% | slice sign-off, 93df7b3 |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 93df7b3 |
| ECO cells added or moved | 250 | 196 added, 0 moved | ECO slice sign-off, 93df7b3 |
| ECO provisions | 100 ps on the rounding stage, free rows, spares | 117.9 ps, 354.6 um2 free, 46 spares | `make eco-provisions`, 93df7b3 |
| Top outline | about 3:1, 245,000 um2 | 851.472 x 281.340 um, 3.03:1 | final check, 295b675 |
| Top supply layers | M7 | supply pins and wires up to M7 | final check, 295b675 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, only ir open (`tool:`) | 295b675 |
| Top setup and hold, every mode and corner | 0 ps | +6.8 ps setup (SS), +0.8 ps hold (FF) | 295b675 |
| Top `scan_en` setup in `shift` | 0 ps | +1.26 ns (SS) | 295b675 |
| Top slew | 320 ps | 311.7 ps (SS) | 295b675 |
| Top IR drop | 1.5% | sign-off 2.22% VDD, 2.28% VSS (open, `tool:`); stand-in 0.63% and 0.55% | 295b675 |
| ECO top sign-off | SIGNOFF PASS | SIGNOFF OPEN, only ir open (`tool:`) | 295b675 |
| Flat timing, every mode and corner | 0 ps | +6.8 ps setup, +0.8 ps hold | `make flat-timing`, 295b675 |
| Scan shift through every chain | all bits | top 4 chains and slice 2 chains, 0 wrong | `make scan-shift`, 295b675 |
| IR sum of both levels | 3% | 1.28% VDD, 1.12% VSS | `make ir-sum`, 295b675 |

## Open items

- The top's IR check at both revisions (`signoff/pending`): the sign-off
  draws each slice's current at the middle of its M6 supply straps and
  reads 2.22% on VDD and 2.28% on VSS against 1.5%. The project's
  stand-in, `make ir-spread`, draws it on the straps where the slice's
  cells and macros are and reads 0.63% and 0.55%.
- The top's FF hold is +0.8 ps, under the 3 ps that the postswap stage
  keeps on eight endpoints; a later change to the top's routing can break
  it.
- The global router lays some long spine nets on M2 (110 um runs between
  the activation repeaters). The postlayer stage moves such runs up on
  the paths under 10 ps of setup only; layer adjustments at the global
  route would rerun the top from its tree stage.
- The resizer's slew repair before the tree lays `scan_en` as a chain of
  buffers; the posthold stage rebuilds it on the routed top as a repeater
  line with branches. The slice's enable stays a chain (+2.43 ns at SS).
- The posthold stage times the nets of its netlist table on a lumped
  placement estimate without wire resistance (352.3 ps of slew at
  `u_slice_7/cmd_tile_up` there, none over 320 ps at sign-off).
- The top's first detailed route in a session that follows a failed one
  (DRT-1231) stalled on the same markers; the cause inside the router was
  not traced. The routed repair now routes the top once.
- The bench's reset checks accept either outcome for a STATUS clearing
  write right after reset, and do not model events from beats taken at
  edges a and a + 1.
- The top's tree builder sizes its leaves by sink count and reach on
  placement estimates, and leaves route as signal nets on M2 and M3 (Top
  floorplan record, section 23); the routed session `posthold_clock`
  finishes the tree on the extraction.
- OpenSTA read a new net's load slew at 52.5 ps or 25.0 ps by the order of
  the queries after `read_spef` and `set_load`; the routed ECO asks for the
  new nets' pin slews first (`flow/routed_eco.tcl`). The cause inside the
  tool was not traced.
- The postroute stage (SS and FF in one session) and the final stage's
  report read the SDC before the extraction, so the final report's input
  figures differ from the sign-off's (-5.2 ps at the input ports on
  295b675, against +6.8 ps).
- The top's detailed route does not repeat exactly at a fixed thread count,
  so a rebuilt top differs from the last one in detail.
- `flow/posthold.tcl` repeats the cell and net snapshots and the locked
  legalization of `flow/postroute.tcl`, and `flow/postlayer.tcl` the
  whole-level route of both (found by the `duplicates` command).
- The four level steps were run by hand, not in one `make signoff`.
- Release 1.0 is not declared, and no `--release` run was made.
- `scripts/feed_points.tcl` wrote the bump feed points of the M9 mesh and
  last ran at commit a9a10fd; it is outside the build and CI.
- Mutants survive: at the top 1 of 30 (2 more proved equivalent) and 4
  of 20 in control logic on 295b675, at the slice 2 of 30 and 3 of 20
  (one equivalent in each) on 93df7b3. `runs/bench_mutants.rst` gives the
  reasons for the survivors of earlier runs; this run's list
  (`build/signoff/<level>/mutants/mutants.csv`) was not compared with it.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the
reference model's self-test, `signoff run --only` lock, design, bench,
coverage and mutants at the top and lock, design and bench for the
slice, the slice flow through global placement with the floorplan check,
`signoff run --early` on the placed slice and on the synthesized top,
the four-state reset simulation, and the project's checks on bad inputs
that must fail (floorplan keep-out, supply layers, final keep-out, slice utilization at placement
and after routing, clock tree slew, spare gate distance, four-state, scan
shift and IR sum). It ends with a line that counts the passed and failed
steps; logs are in `build/ci/`.

| Command | Result |
|---|---|
| `make slice` | slice synthesized, placed and reported |
| `make slice-final` | slice routed to GDS, with its LEF and one Liberty view a corner |
| `make top` | top synthesized and placed from the slice's views |
| `make build/kvp_top/final.gds` | top through its clock trees and routing to GDS |
| `make -j4 signoff` | both revisions of both levels to GDS, `signoff run` at each as soon as its layout is built (`SIGNOFF_JOBS` cores each, all when unset; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), then, in three lanes, flat timing (on runs of the parasitics check alone, since a whole run removes its SPEFs), scan shift, four-state, final floorplan checks, clock tree slew, ECO provisions, port paths, the top's IR with the slices spread and the IR sum, each with its bad input |
| `make ir-spread` | the top's static drop on both rails of each revision with each slice's current drawn on its straps where its cells and macros are, on the inputs of the top's sign-off run (`build/ir_spread/<revision>/`) |
| `make clock-slew` | the slew at every pin of both levels' clock trees in every mode and at SS, TT and FF, against the 60 ps clock slew limit |
| `make port-paths` | the enables of the port registers at SS and setup at SS and hold at FF of every input bus, placed and routed, one corner a session (`make port-paths-fault` must fail on late weight inputs) |
| `make crossing-arrivals` | the arrivals of `clk` and `ctrl_clk` at the crossing registers of the routed top at SS and FF, a report without a bar |
| `make eco-provisions` | the routed slice's ECO provisions: free site area in the strips beside the latent banks, setup slack at SS through `u_quant_round`, and the count and distance of the spare gates |
| `make pictures` | `runs/<level>_final.png` (wires of M3 to M7 over the placed cells, macros and, at the top, the keep-out) and `runs/<level>_final_placement.png` (the same without wires) of both levels from `build/<level>/final.def` |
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
the project's own stands in: the top's IR drop, whose solver draws each
slice's current at the middle of its supply straps, with
`scripts/ir_spread.sh` in its place (0.63% and 0.55% on the M7 grid of
295b675). It also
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
| `scripts/` | the project's own checks: floorplan and final targets, scan shift, four-state reset, flat timing, port paths, clock slew, the top's IR with the slices spread, IR sum; and diagnostics: the clock path trace of a crossing pair (`clock_path_trace.tcl`, `clock_path_compare.py`, `clock_net_layers.py`) |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
