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

The picture is the routed top of the whole run of commit b9d9bfd
(851.472 x 281.340 um), which still had the M8 and M9 mesh: the eight
slices as outlines, the spine's wires on M3 to M7, the weight and activation
inputs crossing the slice rows on M7, and the sensor keep-out in red. The
routed slice is in `runs/kvp_slice_final.png`.

## Status

The design is **not signed off**. Three faults were mended since the last
whole run, and the top has not yet been signed off with them:

- the register port accepted STATUS and PAGE_MAP accesses while those
  registers were in reset (Interface, section 7.4), which the RTL now
  prevents with a fourth reset stage, covered by the bench test
  `csr_reset_window`;
- the top's power grid and supply pins used M8 and M9, and now end on M7
  (Specification, section 11), with the floorplan check counting supply
  pins and wires again;
- `scan_en` was timed in no mode, and is now a data input of the `shift`
  mode with the 5 ns scan budget (Specification, section 7.1).

One `make -j4 signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` ran from an
empty build folder on 2026-12-29 on the flow, RTL and constraints of commit
93df7b3 (`runs/m7_grid_run.rst`). It signed off both slice revisions:

- `kvp_slice` SIGNOFF PASS with 28 checks (`--record`): setup +9.2 ps and
  hold +6.46 ps at the worst mode and corner, worst slew 270 ps (limit
  320 ps), IR drop 0.65% on VDD and 0.57% on VSS, utilization 51.94%. The
  `shift` mode now times `scan_en`: its worst setup slack is +2.43 ns at
  SS, into a clock gate's test enable.
- `kvp_slice_eco` SIGNOFF PASS with 29 checks: setup +9.2 ps, hold
  +6.6 ps, 196 cells added and none moved.

The top's routed repair then stopped on 57 routing markers beside cells
that it had placed, which a route of the whole level kept. The stage now
moves those cells and routes their nets again (commits 23172b4 and
4b6f9fe). On the rerun the moved cells' route came back to the same 57
markers, so that change does not remove them and their cause is still
open (`runs/m7_grid_run.rst`, section 6).
The top's layout on the M7 grid, its sign-off at both revisions, flat
timing, the IR stand-in and sum, clock slew, scan shift of the top, the
final checks and port paths are therefore not yet run on the current
design. The top's figures below the line in the target table are those of
the last whole run (commit b9d9bfd, `runs/whole_run.rst`), on the M8 and M9
mesh and the previous RTL, and do not describe the current design.

The table gives the outlines.

| Level | Die (um) | Core (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| `kvp_slice` | 202.662 x 113.130 | (0.540, 0.540) to (202.122, 112.590) | 22,927 (goal 23,000) | 51.94% (sign-off, commit 93df7b3) |
| `kvp_top` | 851.472 x 281.340 | (0.540, 0.540) to (850.932, 280.800) | 239,553 (goal 245,000) | 79.5% with the slices (b9d9bfd) |

The `kvp_quant_round` stage had 126.4 ps of setup slack at SS on the
whole run of b9d9bfd, with 46 tied-off spare gates beside it and 354.6 um2
of free rows beside the latent banks; the slice of 93df7b3 was not measured
again.

The ECO revision's slice (half-to-even rounding) is made by `make eco-slice`
on the routed slice: 196 cells added, 26 spare gates used in place, none
moved, and the changed nets routed again on the whole slice. The ECO top is
the base top's final layout over that slice (`make eco-top`). On the whole
run of b9d9bfd both top revisions ended SIGNOFF OPEN with only ir open, at
setup +5.0 ps and hold +3.3 ps.

The table gives each target against the measured figure and the run that
gave it. "93df7b3" is the run of this status, "b9d9bfd" the previous whole
run.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Down-projection rate | 8,192 cycles per token | 8,192 | bench `workload`, 93df7b3 |
| Up-projection rate | 1,024 cycles per vector | 1,024 | bench `workload`, 93df7b3 |
| Shared up-projection rate | 256 cycles per vector | 256 | bench `workload`, 93df7b3 |
| First result latency | 48 cycles | 44 | bench `latency`, 93df7b3 |
| Line and branch coverage | 90% | 100% and 100% | slice sign-off, 93df7b3 |
| Mutants caught | 85% and 70% | 90% and 80% (survivors in `runs/bench_mutants.rst`) | slice and top function runs, 93df7b3 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with `--record` | 93df7b3 |
| Slice setup and hold, every mode and corner | 0 ps | +9.2 ps setup, +6.46 ps hold | 93df7b3 |
| Slice `scan_en` setup in `shift` | 0 ps | +2.43 ns (SS) | 93df7b3 |
| Slice slew | 320 ps | 270 ps (FF) | 93df7b3 |
| Slice IR drop | 1.5% | 0.65% VDD, 0.57% VSS | 93df7b3 |
| Slice utilization | 52%, within 2 points | 51.94% | slice sign-off, 93df7b3 |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 93df7b3 |
| ECO cells added or moved | 250 | 196 added, 0 moved | ECO slice sign-off, 93df7b3 |
| ECO provisions | 100 ps on the rounding stage, free rows, spares | 126.4 ps, 354.6 um2 free, 46 spares | b9d9bfd |
| Top outline | about 3:1, 245,000 um2 | 851.472 x 281.340 um, 3.03:1 | top floorplan (1) |
| Top supply layers | M7 | supply pins and wires up to M7 | `make check-floorplan`, pdn stage of 93df7b3 |
| Top sign-off | SIGNOFF PASS | not run on 93df7b3; SIGNOFF OPEN with only ir on b9d9bfd | b9d9bfd |
| Top setup and hold, every mode and corner | 0 ps | not run on 93df7b3; +5.0 ps and +3.3 ps on b9d9bfd | b9d9bfd |
| Top IR drop | 1.5% | not run on the M7 grid; 2.99% VDD and 3.42% VSS (stand-in 1.14% and 1.45%) on the M9 mesh | b9d9bfd |
| ECO top sign-off | SIGNOFF PASS | not run on 93df7b3 | |
| Flat timing, every mode and corner | 0 ps | not run on 93df7b3 | |
| Scan shift through every chain | all bits | not run on 93df7b3 | |
| IR sum of both levels | 3% | not run on 93df7b3 | |

## Open items

- The top at both revisions on the current design: layout, sign-off and
  the project's checks of the top (above). Its sign-off's IR check drew
  each slice's current at the middle of its M6 straps on the M9 mesh and
  stayed open under a `tool:` row there; on the M7 grid it has not run.
- The `shift` mode's `scan_en` setup is not repaired by the flow: the flow
  repairs its hold with `scan_en` freed and leaves its setup to the
  sign-off, where the slice reads +2.43 ns at SS. The resizer's slew
  repair lays the slice's enable as a chain of 20 buffers (about 2.4 ns).
- The bench's general reset checker (`tb/kvp_tb_checker.sv`,
  `axi_reset_case` in `tb/kvp_tb.sv`) still classes register accesses by
  the previous window (a + 2 to b + 1) and is looser than Interface section
  7.4; `csr_reset_window` checks the new window. The new test offers no ID
  access and runs no stream traffic, so it checks STATUS writes by their
  response only.
- The top's tree builder sizes its leaves by sink count and reach on
  placement estimates, and leaves route as signal nets on M2 and M3 (Top
  floorplan record, section 23); the routed session `posthold_clock`
  finishes the tree on the extraction. The `ctrl_clk` copy of the `clk`
  path routes slower than its estimate (41.3 ps on the seventeenth run).
  Estimating clock wires at M4 or laying the copy out one way would remove
  the cause and reruns the top from its tree stage.
- OpenSTA read a new net's load slew at 52.5 ps or 25.0 ps by the order of
  the queries after `read_spef` and `set_load`; the routed ECO asks for the
  new nets' pin slews first (`flow/routed_eco.tcl`). The cause inside the
  tool was not traced.
- The postroute stage (SS and FF in one session) and the final stage's
  report read the SDC before the extraction, so the final report's input
  figures differ from the sign-off's.
- The top's detailed route does not repeat exactly at a fixed thread count,
  so a rebuilt top differs from the last one in detail.
- `flow/posthold.tcl` repeats the cell and net snapshots and the locked
  legalization of `flow/postroute.tcl` (found by the `duplicates` command).
- Release 1.0 is not declared, and no `--release` run was made.
- `scripts/feed_points.tcl` wrote the bump feed points of the M9 mesh and
  last ran at commit a9a10fd; it is outside the build and CI.
- Eight mutants survive; the reasons are in `runs/bench_mutants.rst`.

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
`scripts/ir_spread.sh` in its place (held on the M9 mesh of b9d9bfd, not
yet run on the M7 grid). It also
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
