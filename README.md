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

![Routed slice](runs/kvp_slice_final.png)

The picture is the routed projection slice at its 52% outline (202.662 x
113.130 um, wires over placed cells and macro outlines), from the build recorded in
`runs/slice_outline.rst`, made with the slice flow of commit 8738f98, which
the later commits leave unchanged. The top's
revised floorplan, placed and with its clock tree built, is in
`runs/kvp_top_place.png` (slices, spine cells and the sensor keep-out in
red); the top has not been routed on this floorplan yet.

## Status

The design is **not signed off**. Figures below come from the flow and
sign-off runs of commits d8c3f90 to 4f9e542, as each record says; the
slice's figures come from the flow of commit 8738f98, and the ECO slice's
from the ECO stage of commit 227726c.

The slice was shrunk to the specification's 52% utilization: die 202.662 x
113.130 um (22,927 um2, goal 23,000 um2), core 201.582 x 112.050 um, 51.9%
used on the final layout. Its whole `signoff run` passes 27 checks and
fails one: seven loads of one net in `u_upsum` reach 326 ps of slew at FF
against 320 ps (`runs/slice_outline.rst` section 3). Setup slack is +10.5 ps
and hold slack +6.05 ps, which keeps the margin by which flat timing reads
a block's hold worse. Spare gates (46, tied off) stand beside
`kvp_quant_round`, whose stage has 123.1 ps of setup slack at SS.

The ECO revision's slice (half-to-even rounding) is built by
`make eco-slice` on the slice's fourth build, whose repair on the global
route keeps 30% of slew margin (Slice at 52% utilization record, section 5):
196 cells added, 26 spare gates used in place, none moved, and the changed nets
routed again on the whole slice. Its changed paths keep +39.5 ps of setup at
SS (+126.4 ps before the ECO). Its whole `signoff run` passed 28 checks and
failed only on the electrical pending row, which no longer covered a miss
and is removed. Every slew and capacitance item passed, and the electrical
check run alone after the removal passes (Slice rounding ECO record,
section 7).

The top's register bands are gone: every top register stands in the spine,
the port pins stand over the slices on M7, and the result pins over one
south slice beside the reduction's output. The outline from the new slice
is 851.472 x 281.340 um (239,553 um2, goal 245,000 um2). After the clock
tree the top meets setup at SS (+16.5 ps) and hold at FF (+1.6 ps) on
estimated wires, with its port registers within 36.5 ps of the register mean
(bar 44.45 ps). Its global route did not converge in five runs. The cause is the global
router's M7 capacity over a slice, about three nets a gcell once 15% of M7
was kept back, so the weight lanes near their pins filled their columns and
spilled sideways. With no M7 kept back, a short global route of the fifth
run's tree database ends with no overflow (`runs/top_floorplan.rst`
sections 2 to 6). The flow now keeps no M7 back, and its make run with that
setting passed global route with no overflow (setup -45.7 ps at SS and hold
-31.9 ps at FF before any repair on routed wires, section 7 of that
record). It was in detailed routing when this pass ended, so the top is not
routed, repaired or signed off on this floorplan yet.
The previous floorplan's routed top and its sign-off figures
(`runs/top_signoff.rst` section 3) no longer describe the design.

The table gives each target against the measured figure and the run that
gave it.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Down-projection rate | 8,192 cycles per token | 8,192 | bench `workload` |
| Up-projection rate | 1,024 cycles per vector | 1,024 | bench `workload` |
| Shared up-projection rate | 256 cycles per vector | 256 | bench `workload` |
| First result latency | 48 cycles | 44 | bench `latency` |
| Line and branch coverage | 90% | 100% and 100% (slice run) | slice outline (3) |
| Mutants caught | 85% and 70% | 86.7% and 80% (8 survive, `runs/bench_mutants.rst`) | signoff mutants |
| Slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical (7 pins at FF); 27 checks pass | slice outline (3) |
| Slice setup and hold, every mode and corner | 0 ps | +10.5 ps setup, +6.05 ps hold | slice outline (3) |
| Slice slew at FF | 320 ps | 326.2 ps on 7 pins | slice outline (3) |
| Slice clock tree slew, every pin, mode and corner | 60 ps | 57.8 ps (SS), 44.5 ps (TT) | clock slew check, slice outline (3) |
| Slice utilization | 52%, within 2 points | 51.9% | final check |
| Slice die area | 23,000 um2 | 22,927 um2 (202.662 x 113.130 um) | slice outline (1) |
| Slice IR drop | 1.5% | 0.65% VDD, 0.57% VSS | slice outline (3) |
| Slice DRC, LVS, routing | clean | pass | slice outline (3) |
| ECO provisions | 100 ps on the rounding stage, free rows, spares | 123.1 ps, 354.6 um2 free, 46 spares | ECO provisions check |
| ECO slice sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical, on its pending row alone, now removed; 28 checks pass | slice rounding ECO (7) |
| ECO cells added or moved | 250 | 196 added, 0 moved, 26 spares used | slice rounding ECO (3) |
| ECO changed paths, setup at SS | 0 ps | +39.5 ps | slice rounding ECO (5) |
| Top outline | about 3:1, 245,000 um2 | 851.472 x 281.340 um, 239,553 um2, 3.03:1 | top floorplan (1) |
| Top setup and hold after the tree | 0 ps | +16.5 ps (SS), +1.6 ps (FF), estimated wires | top floorplan (5) |
| Top port registers off the mean | 44.45 ps | 36.5 ps (SS), 15.7 ps (FF), estimated wires | top floorplan (5) |
| Top clocks at the crossing, SS and FF | matched | ctrl_clk 8.3 and 11.1 ps after clk | top floorplan (3) |
| Top global-route overflow | zero | 0 (sixth run, 320 s) | top floorplan (7) |
| Top setup and hold after global route | 0 ps | -45.7 ps (SS), -31.9 ps (FF), no repair on routed wires yet | top floorplan (7) |
| Top sign-off, IR, flat timing, levels | SIGNOFF PASS | not run on this floorplan | |
| Scan shift through every chain | all bits | not run on this floorplan | |

## Open items

- The top is not routed in detail on the revised floorplan. Its global
  route passes with no overflow since the M7 adjustment was found
  (`runs/top_floorplan.rst` sections 6 and 7); detailed route, the postroute
  repair on extracted wires and the top's sign-off are still to come. The top's postroute repair stage
  has not run yet.
- The slice's electrical miss: one `BUFx24` net in `u_upsum` with 62 loads
  whose routed wire holds 7.4 kOhm; the routed repair does not mend it.
- Flat timing, the levels check, the top's IR drop, scan shift at the top
  and the IR sum of both levels wait for the routed top.
- `make signoff` has not run whole from a clean checkout, and `make
  flat-timing` in its current form has not run whole.
- The ECO revision: the patch (`eco/round_half_even.patch`, applied by
  `make eco-rtl` to a copy of the RTL), the bench on either revision with
  the model's expected data, the `rounding_ties` test with its fault target
  (`make rounding-ties-fault`), the ECO sign-off configurations and the
  ECO stage on the routed slice (`make eco-slice`) are in. On the slice's
  fourth build the ECO slice's sign-off failed only on its electrical
  pending row, which is removed; a whole run after the removal is still to
  come (Slice rounding ECO record, section 7).
  The ECO top, the hand-off views of both revisions and release 1.0 are
  not done.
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
