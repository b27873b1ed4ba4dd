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

The design is **not signed off**. The figures come from the flow of commit
3cff881 and the records named here:

- the slice's fourth build, made by `make` with the flow of commit e9d86f4,
  and its whole sign-off run (Slice outline record, section 5);
- the top's tenth run, made by `make` from the tree stage on: its whole
  sign-off run with `--record` on the posthold layout, and a run of every
  check but DRC, bench, coverage, mutants, goals and record on the final
  layout after the flavour swaps (Top floorplan record, section 16);
- the ECO slice, made by `make eco-slice`, and its whole sign-off run at
  commit 8610045 (Slice rounding ECO record).

| Level | Die (um) | Core (um) | Area (um2) | Utilization |
|---|---|---|---|---|
| `kvp_slice` | 202.662 x 113.130 | (0.540, 0.540) to (202.122, 112.590) | 22,927 (goal 23,000) | 51.93% |
| `kvp_top` | 851.472 x 281.340 | (0.540, 0.540) to (850.932, 280.800) | 239,553 (goal 245,000) | 79.5% with the slices |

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
final layout over that slice, meets slack in a run of its layout and timing
checks; it has no whole sign-off run.

The top's tenth run adds two scripted ECO stages on the routed top. The
posthold stage (`flow/posthold.tcl`) reads hold at FF in a session with FF
alone and works in a session with SS alone, since the SDC's port budgets
count from the register nearest each corner's own mean arrival, as the
sign-off does. It repairs slew and load within 320 ps, the slices' inputs
included; takes surplus hold buffers out of inputs short of setup; puts the
kit's hold buffers in front of the input registers short of 15 ps of FF
hold, beside the registers, within each input's setup at SS; and routes only
the changed nets again globally, so that the port nets keep their M7 runs.
On the flow's extraction it took the inputs' FF hold from -23.4 ps (81
endpoints under zero) to +11.7 ps (none), with 416 delay cells and 229 slew
buffers. Its whole detailed route moved a few long input nets, and the
postswap stage (`flow/postswap.tcl`) mends what was left with 36 threshold
flavour swaps, which change no wire.

The whole sign-off run (`--record`) on the posthold layout gave:

- slack: setup -26.1 ps at SS on 3 weight inputs (`wt_tdata[308]`,
  `[246]` and `[214]`), whose long nets the whole detailed route had moved,
  and hold -1.2 ps at FF in both modes on 2 register paths inside `u_csr`.
  Every input met hold at SS, TT and FF (the eighth run: 265 endpoints
  under zero at FF, -31.7 ps).
- ir: 2.99% on VDD and 3.42% on VSS (bar 1.5%), at the middle of a slice,
  where the check draws each slice's whole current.
- electrical: no pin over a limit; the check failed only on its pending
  row, which no longer covered a miss and is removed.
- DRC passes on the 499 windows that the run drew of the die's 2,494, and
  LVS, routing, clocks (port registers within 44.45 ps of the mean), sdc,
  constrained, exceptions, lock, design, size, equivalence, RTL,
  structure, crossings, gate-level simulation, bench, coverage, mutants,
  placement, macros, grid, power, corners, parasitics, levels and goals
  pass: 26 checks. The run ended SIGNOFF FAIL (electrical, on its row)
  with ir and slack open, and wrote its figures to `runs/signoff.csv`.

The run of every layout and timing check but DRC on the final layout, after
the flavour swaps (bench, coverage and mutants judge the unchanged RTL and
passed in the whole run), gave:

- slack: met in both modes at SS, TT and FF. Worst setup +8.0 ps (`func`,
  SS), worst hold +0.4 ps (`func`, FF, `act_token[6]` into
  `u_act_bcast/in_token[6]`). The check failed only on its pending row,
  which no longer covered a miss and is removed.
- electrical: no pin over a limit.
- ir: 2.99% on VDD and 3.42% on VSS, as in the whole run.
- lock, design, size, equivalence, RTL, structure, crossings, gate-level
  simulation, placement, macros, grid, LVS, power, corners, parasitics,
  exceptions, clocks, constrained, sdc, routing and levels pass (22). The run
  ended SIGNOFF FAIL on slack's pending row, with ir open.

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
| Top global-route overflow, routing violations | zero | 0 and 0 | top floorplan (16) |
| Top setup, every mode and corner | 0 ps | +8.0 ps (func, SS) | top floorplan (16), sign-off run after the swaps |
| Top hold, every mode and corner | 0 ps | +0.4 ps (func and shift, FF) | top floorplan (16), sign-off run after the swaps |
| Top port registers off the mean | 44.45 ps | within the bar (clocks check passes) | top floorplan (16) |
| Top slew | 320 ps | no pin over (electrical passes) | top floorplan (16) |
| Top clock tree slew | 60 ps | 56.1 ps (SS), no pin over | clock slew check, tenth run |
| Top IR drop | 1.5% | 2.99% VDD, 3.42% VSS | top floorplan (16), whole run |
| Top DRC | clean | clean on 499 of 2,494 windows | top floorplan (16), whole run on the posthold layout |
| Top LVS | clean | passes | top floorplan (16) |
| ECO top setup and hold | 0 ps | +8.0 ps and +0.4 ps | top floorplan (16), ECO top run after the swaps |
| Flat timing, every mode and corner | 0 ps | func SS -5.5 ps setup; FF -4.7 ps hold in both modes; no slew pin | top floorplan (16) |
| Scan shift through every chain | all bits | 4 chains, 28,914 shift cycles, 0 wrong bits | scan shift check, tenth run |
| IR sum of both levels | 3% | 3.64% VDD, 3.99% VSS | IR sum (top tenth run, slice fourth build) |

## Open items

- IR at the top: sign-off draws each slice's 62.51 mW at one node at its
  middle, so nearly all of a slice's current enters through the M7 strap
  column over that point. The mesh and the denser V6 cuts took the drop from
  20.5% to 2.99% on VDD and 3.42% on VSS (bar 1.5%); a grid trial with M7
  straps at 5.4 um over the slices read 2.41% but takes M7 tracks that the
  port nets cross on. The IR sum of both levels is 3.64% and 3.99% (bar 3%).
- Top slack is met on the sign-off's extraction, but the project's
  port-paths check, on the flow's extraction, still reads `wt_tdata[214]`
  at -0.3 ps at SS and fails; the worst sign-off hold, +0.4 ps on
  `act_token[6]`, keeps no margin. No whole sign-off run (with DRC) has been
  made on the final layout after the flavour swaps.
- A repair after the top's whole detailed route that adds or moves cells
  needs an incremental detailed route; both tries on the top stopped on pins
  without access points (DRT-1231) or stalled, so the flow's last repair is
  flavour swaps only.
- Flat timing on the tenth top fails in 3 of 6 runs: setup -5.5 ps at SS
  on a broadcast into `u_slice_7`, and hold -4.7 ps at FF on slice outputs
  into `u_reduce`, which the top reads through the slice's views as met.
  The slice's port budgets and the top's paths to its pins do not yet agree
  there.
- The `ctrl_clk` copy of the tree stands 23 ps after `clk` at the crossing
  registers at SS; the cause was not traced.
- The ECO top has no whole sign-off run: its run of the layout and timing
  checks but DRC, power and IR meets slack. The hand-off views of both
  revisions, one `make signoff` from a clean checkout and release 1.0 are
  not done.
- `repair_hold_inside_ports` in `flow/kvp_top/setup.tcl` is no longer
  called, since the posthold stage inserts its own delay cells; it is to be
  removed with the next change of that file.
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
