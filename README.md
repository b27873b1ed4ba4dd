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

The picture is the routed top of its eighth run (851.472 x 281.340 um): the
eight slices as outlines, the spine's wires on M3 to M7 and the sensor
keep-out in red. The routed slice is in `runs/kvp_slice_final.png`.

## Status

The design is **not signed off**. The slice's figures come from its fourth
build, made by `make` with the flow of commit e9d86f4, and from its whole
sign-off run (Slice outline record, section 5). The top's sign-off figures
come from its eighth run: `make` with the flow of commit 7b76068 through the
routed repair, then the final stage by hand on the routed repair's database
(Top floorplan record, sections 13 and 14). Its sign-off run left out DRC,
and the bench, coverage and mutant checks of the unchanged RTL, which
`make ci` runs on every commit. The ninth run (section 15) did not improve
on it and was not signed off. The ECO slice's figures come from
`make eco-slice` on the slice build (Slice rounding ECO record) and its
whole sign-off run at commit 8610045.

| Level | Die (um) | Core (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| `kvp_slice` | 202.662 x 113.130 | (0.540, 0.540) to (202.122, 112.590) | 22,927 (goal 23,000) | 51.93% |
| `kvp_top` | 851.472 x 281.340 | (0.540, 0.540) to (850.932, 280.800) | 239,553 (goal 245,000) | 79.4% with the slices |

The slice passes sign-off: SIGNOFF PASS with 29 checks, setup slack +8.9 ps
and hold slack +5.98 ps at the worst mode and corner, worst slew 288 ps
against 320 ps, and IR drop 0.65%. The `kvp_quant_round` stage has 126.4 ps
of setup slack at SS, with 46 tied-off spare gates beside it and 354.6 um2
of free rows beside the latent banks.

The ECO revision's slice (half-to-even rounding) is made by `make eco-slice`
on the routed slice: 196 cells added, 26 spare gates used in place, none
moved, and the changed nets routed again on the whole slice. Its changed
paths keep +39.5 ps of setup at SS. Its whole sign-off run ends SIGNOFF PASS
with 29 checks (setup +9.0 ps, hold +5.87 ps). The ECO top, the base top's
layout over that slice, was not signed off.

The top's eighth run adds a supply mesh on M8 and M9 with feed points on
16 um pads, starts each hung clock chain beside its feed buffer with a 50 um
repeater step, repairs hold after the tree on the parasitics of a global
route, and keeps 20% of slew margin in the routed repair. It routed with no
global-route overflow and no detailed-route violation. Against the seventh
run, hold at FF went from -51.2 ps on 685 endpoints to -31.7 ps on 265, all
on the `wt_tdata` inputs. The clock tree slew, final floorplan and scan
shift checks and LVS pass, and the port-paths check fails on the same
inputs. Its sign-off run gave these results:

- slack: setup -20.2 ps at SS on 6 endpoints and hold -25.9 ps at SS,
  -27.0 ps at TT and -31.7 ps at FF on 265 endpoints, every one a
  `wt_tdata` input.
- electrical: 1 pin over the slew limit at SS, `max_cap16363/Y` at 379.8 ps.
- ir: 3.22% on VDD and 3.63% on VSS (bar 1.5%), at the middle of a slice,
  where the check draws each slice's whole current.
- clocks, sdc, constrained, exceptions, equivalence, RTL, structure,
  crossings, gate-level simulation, placement, macros, grid, LVS, power,
  corners and parasitics pass. The port registers now stand within the
  44.45 ps bar of the register mean. Routing and levels pass too. The run
  ended SIGNOFF FAIL: clocks failed only on its pending row, removed since;
  goals on the bench figures of the checks that were left out; and record
  on the seventh run's cell area and hold in `runs/signoff.csv`.

Flat timing counts the top's ports from the reference register of the
top's own run. Its setup miss of -170.5 ps inside `u_slice_0` was a fault of
the script, which read each slice's parasitics twice, and is fixed. On the
eighth top in `func` it now reads setup -58.2 ps at SS on the slice input
`cmd_tile_row[2]`, whose edge arrives at 1.1 ns over an 867 um broadcast net
that the slice's Liberty view does not limit, 284 pins over their slew limit
on such nets, and hold -25.9 ps at SS and -31.7 ps at FF on the `wt_tdata`
inputs. Shift mode and TT were not run with the corrected script. The IR sum
is 3.87% on VDD and 4.20% on VSS against 3%.

The ninth run brought three flow changes on the eighth run's routed
repair: the kit's 320 ps slew limit on the slices' inputs, hold repair with
the port nets kept whole so that delay cells stay on the spine, and a whole
route of the repaired top. On the flow's extraction it met setup (-12.1 ps
after its hold repair) and hold (+0.2 ps) before routing, but every whole
global route after a repair that adds cells at the spine's edges took weight
inputs off M7 into the channels, for -465.2 ps of setup at SS. The next run
should route the port nets first and keep them (Top floorplan record,
section 15).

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
| Top global-route overflow, routing violations | zero | 0 and 0 | top floorplan (13) |
| Top setup, every mode and corner | 0 ps | -20.2 ps (SS, 6 endpoints) | top floorplan (14) |
| Top hold, every mode and corner | 0 ps | -25.9 ps (SS), -27.0 ps (TT), -31.7 ps (FF, 265 endpoints) | top floorplan (14) |
| Top port registers off the mean | 44.45 ps | within the bar (clocks check passes) | top floorplan (14) |
| Top slew | 320 ps | 379.8 ps on 1 pin (SS) | top floorplan (14) |
| Top clock tree slew | 60 ps | 56.5 ps (SS), no pin over | clock slew check |
| Top IR drop | 1.5% | 3.22% VDD, 3.63% VSS | top floorplan (14) |
| Top DRC | clean | not run on this top | |
| Flat timing, every mode and corner | 0 ps | func: -58.2 ps setup (SS), -31.7 ps hold (FF), 284 slew pins; shift and TT not run | top floorplan (15) |
| Scan shift through every chain | all bits | 4 chains, 28,914 shift cycles, 0 wrong bits | scan shift check |
| IR sum of both levels | 3% | 3.87% VDD, 4.20% VSS | IR sum (top 8th run, slice 4th build) |

## Open items

- The top's `wt_tdata` inputs: hold at FF and setup at SS on the routed top
  (eighth run: -31.7 ps and -20.2 ps). The ninth run's posthold met both on
  the flow's extraction before routing, but its whole global route took 40
  port nets off M7. The port nets must be routed first and kept. The flow
  also reads FF hold about 25 ps better than the sign-off, since its sessions
  choose one reference register for SS and FF together.
- Broadcast nets from the spine to the slices' inputs: the slice's Liberty
  view gives its inputs no slew limit, and the eighth top brought up to
  1.1 ns to them. The posthold stage now repairs them to the kit's 320 ps,
  which a routed top has not kept yet.
- IR at the top: sign-off draws each slice's 62.51 mW at one node at its
  middle, so nearly all of a slice's current enters through the M7 strap
  column over that point. The mesh took the drop from 20.5% to 3.22% on VDD, and
  two further grid trials on the same model read 2.99% and 2.41%. The V6
  cut pitch of the first trial is commit d10313f, which no routed top has.
- The slew pin `max_cap16363/Y` (379.8 ps at SS), a buffer of the routed
  repair, which the posthold stage now repairs on the extracted wires.
- The `ctrl_clk` copy of the tree stands 23 ps after `clk` at the crossing
  registers at SS; the cause was not traced.
- DRC on the top, the ECO top's sign-off, the hand-off views of both
  revisions, one `make signoff` from a clean checkout (which now runs the
  sign-off of both revisions of both levels) and release 1.0 are not done.
- The build keys of the top do not match its cached layout, whose posthold
  and final stages were run by hand.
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
| `make signoff` | both revisions of both levels to GDS, `signoff run` at each, then flat timing (on runs of the parasitics check alone, since a whole run removes its SPEFs), scan shift, four-state, final floorplan checks, clock tree slew, ECO provisions and the IR sum, each with its bad input |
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
