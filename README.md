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

The picture is the signed-off projection slice (metals M3 to M5, flow of
commit 6b2a96c). The top's first pass, routed as it stood,
is in `runs/kvp_top_final.png`, and its global-route congestion in
`runs/kvp_top_groute_congestion.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit f617675;
two changes followed, each with its reason in its commit: the slices'
scan segments are wired in the top RTL (commits 07d1d6b and 5960e5d),
because the top's equiv and rtl checks found the stitched slice scan
inputs apart from the RTL.

The slice is signed off: its whole `signoff run` on the flow of commit
6b2a96c ends in SIGNOFF PASS with 27 checks passed, after a repair of the
routed database on its extracted wires removed the last slew miss
(`runs/slice_signoff.rst`, sections 4 and 5). Its hold margin at FF is
+0.75 ps, which leaves nothing for the few ps by which flat timing reads
a block's hold worse.

The top does not route yet. Its floorplan was changed so that no logic
stands in the channels, the weight pins stand over their slices and the
clocks enter in the spine; global-route overflow fell from 133,504 to
about 17,000 and the clock tree and hold repair now meet timing on the
placement estimate (+6.5 ps setup, +2.0 ps hold). The overflow that remained,
on M3 and M5 over the slices, came from the global router closing M7
over every slice, since the slice abstract obstructs the layers up to the
one below it; the top now routes globally up to a spare M8 without
tracks, and a global route of the tree database of commit f7cd1af fell
from about 17,000 to 114 overflow (`runs/top_route.rst`, section 6). No
top database of the current floorplan was routed in detail, so the top
has no whole sign-off run of it; the only top runs are those of the first
pass (`runs/top_signoff.rst`).

The table gives each target against the measured figure and the run that
gave it. Slice figures come from the whole sign-off run of
`runs/slice_signoff.rst` section 5 on the flow of commit 6b2a96c;
top figures from the builds of `runs/top_route.rst` sections 4 and 5
(commits 5960e5d and f7cd1af); bench, coverage and mutant figures from
that slice run and from `make ci`.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Down-projection rate | 8,192 cycles per token | 8,192 | bench `workload` |
| Up-projection rate | 1,024 cycles per vector | 1,024 | bench `workload` |
| Shared up-projection rate | 256 cycles per vector | 256 | bench `workload` |
| First result latency | 48 cycles | 44 | bench `latency` |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage |
| Mutants caught | 85% and 70% | passed | signoff mutants |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice sign-off |
| Slice setup and hold, every mode and corner | 0 ps | +9.9 ps setup (SS), +0.75 ps hold (FF) | slice sign-off |
| Slice clock pin slew at TT | 60 ps | 46.9 ps | slice sign-off |
| Slice port registers off the mean | 44.45 ps | 7.5 ps | slice sign-off |
| Slice DRC, LVS, routing | clean | clean, 0 router markers | slice sign-off |
| Slice IR drop | 1.5% | 0.41% (2.86 mV) | slice sign-off |
| Slice power, workload at TT | none | 62.48 mW (macros 35.84 mW) | slice sign-off |
| Slice utilization | 52% | 47.9% | slice sign-off |
| Slice outline | about 1.8:1 | 210.92 x 117.72 um die, 209.84 x 116.64 um core (1.80:1) | slice sign-off |
| Synthesized cells, slice | 25,000 planned, 75,000 allowed | 51,510 | slice sign-off |
| Top outline | about 3:1 | 884.52 x 288.63 um die, 883.44 x 287.55 um core (3.07:1) | top route (4) |
| Top setup and hold after the clock tree | 0 ps | +6.5 ps setup (SS), +2.0 ps hold (FF), estimated wires | top route (4) |
| Top setup and hold after global route | 0 ps | -404.4 ps setup, -47.9 ps hold, before repair | top route (4) |
| Top global-route overflow | zero | 16,629 on M2 to M4 (133,504 in the first pass) | top route (4) |
| Top clocks at the crossing, SS and FF | matched | ctrl_clk 11.5 and 14.4 ps after clk, estimated wires | top route (4), `runs/excerpts/kvp_top_cts_clocks.txt` |
| Keep-out, 30 x 30 um at 35% width, mid-height | no cells, no M1 to M4 | met on the first pass: 0 cells, 0 M1 to M4 shapes | final check |
| SLVT share | at most 28% of cells | 0.2% slice, 0.9% top (first pass) | final check |
| Static IR drop, both levels | 3% in all | slice 0.41%, top not measured | slice sign-off |
| Flat timing, both levels, every mode and corner | 0 ps | -752.1 ps setup, -129.3 ps hold (first pass) | flat timing |
| Scan shift through every chain | all bits | pass: slice 2 chains of the signed-off slice (4,698 shift cycles), top 4 chains on the scan-stage netlist of commit 5960e5d with the signed-off slice's netlist (28,914 shift cycles, 185 s) | scan shift |

## Open items

- The top has no detailed route, GDS or sign-off run of its current
  floorplan; the global route of section 6 of `runs/top_route.rst` was
  a probe outside the stages, and the in-stage repair on the global
  route has not run on it.
- The top's clock tree is about 786 ps deep at SS on the estimate, set
  by the slices' own 272 ps and the run to the far slices; port registers
  sit 40.7 ps off the register mean (bar 44.45 ps).
- The top's sign-off results in `signoff/pending` are those of the first
  pass. Flat timing and the IR sum of both levels need a routed top.
- The slice's views changed with its repair on extracted wires (commit
  6b2a96c), after the top builds of this record; the next `make` rebuilds
  the top from its floorplan.
- The slice holds about twice the planned cells (51,510 against 25,000)
  and the block about 438,000 against 214,000 (`runs/trial_synthesis.rst`).
- The ECO revision has not started.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the
reference model's self-test, `signoff run --only` lock, design, bench,
coverage and mutants at the top and lock, design and bench for the
slice, the slice flow through global placement with the floorplan check,
`signoff run --early` on the placed slice and on the synthesized top,
the four-state reset simulation, and the project's checks on bad inputs
that must fail (floorplan, final keep-out, four-state, scan shift and IR
sum). It ends with a line that counts the passed and failed steps; logs
are in `build/ci/`.

| Command | Result |
|---|---|
| `make slice` | slice synthesized, placed and reported |
| `make slice-final` | slice routed to GDS, with its LEF and one Liberty view a corner |
| `make top` | top synthesized and placed from the slice's views |
| `make build/kvp_top/final.gds` | top through its clock trees and routing to GDS |
| `make signoff` | both levels to GDS, `signoff run` at each, then flat timing, scan shift, four-state, final floorplan checks and the IR sum, each with its bad input |
| `make feed-points` | the top's supply feed points for sign-off, from its power grid |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | the four-state reset simulation of the top's control outputs |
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
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level stage scripts |
| `scripts/` | the project's own checks: floorplan and final targets, scan shift, four-state reset, flat timing, IR sum, feed points |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
