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
commit 6b2a96c, rebuilt alike on the flow of commit 7d699b7). The top's
first detailed route of its current floorplan is in
`runs/kvp_top_final.png` (M3 to M5 and M7), and its global-route
congestion in `runs/kvp_top_groute_congestion.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit f617675;
two changes followed, each with its reason in its commit: the slices'
scan segments are wired in the top RTL (commits 07d1d6b and 5960e5d),
because the top's equiv and rtl checks found the stitched slice scan
inputs apart from the RTL.

The slice is signed off: its whole `signoff run` ends in SIGNOFF PASS
with 27 checks passed, on the flow of commit 6b2a96c and again on a
rebuild from synthesis on a new machine; that rebuild, and the flow of
commit 7d699b7, gave the same DEF, netlist, LEF and Liberty views byte
for byte
(`runs/slice_signoff.rst`, sections 5 and 6). Its hold margin at FF is
+0.75 ps, which leaves nothing for the few ps by which flat timing reads
a block's hold worse.

The top now routes, but does not meet timing. Three changes cleared its
global route: a spare M8 without tracks, since the global router had
closed M7 over every slice (the slice abstract obstructs the layers up to
the one below it); blockages that keep placement out of the 2 um west
strip; and the result pins split about the middle channel, where the
whole result bus had turned west in the 5 um south band. Global route
then ended with no overflow and detailed route with no violation in 29
minutes (`runs/top_route.rst`, sections 6 to 8). The top is not repaired
on its global route, since that repair reroutes the congested gcells
after every buffer and ran for over an hour; on the extracted wires its
setup misses by 375.7 ps and its hold by 150.6 ps, mostly on the result
ports, whose inverter and repeaters stand in the spine while the port
registers stand in the band beside the pins, and 1,256 pins miss their
slew or capacitance limit, mostly on the weight lanes. The top's whole
`signoff run` on that layout ends in SIGNOFF FAIL, but every check that
failed did so only on its own stale pending row: equiv, rtl, LVS, DRC,
routing and power pass, and slack, electrical, clocks, IR drop and levels
stay open (`runs/top_signoff.rst`, section 3). The top's make build
reproduces that layout byte for byte.

The table gives each target against the measured figure and the run that
gave it. Slice figures come from its whole sign-off runs
(`runs/slice_signoff.rst` sections 5 and 6); top figures from
`runs/top_route.rst` sections 7 and 8 and the whole top run of
`runs/top_signoff.rst` section 3, all on the flow of commit 7d699b7;
bench, coverage and mutant figures from those runs and from `make ci`.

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
| Top outline | about 3:1 | 884.52 x 288.63 um die, 883.44 x 287.55 um core (3.07:1) | top route (8), floorplan check |
| Top setup and hold after the clock tree | 0 ps | -61.2 ps setup (SS, one endpoint), +3.5 ps hold (FF), estimated wires | top route (7) |
| Top setup and hold after routing | 0 ps | -375.7 ps setup (SS), -150.6 ps hold (FF), the flow's extraction, no repair after the tree | top route (8) |
| Top global-route overflow | zero | 0 (133,504 in the first pass) | top route (7) |
| Top detailed route | no violation | 0 violations after 7 iterations | top route (8) |
| Top port registers off the mean | 44.45 ps | 62.3 ps after the tree, 116.2 ps routed (the flow's extraction) | top route (7) and (8) |
| Top clocks at the crossing, SS and FF | matched | ctrl_clk 6.5 and 11.6 ps after clk, estimated wires | top route (7), `runs/excerpts/kvp_top_cts_clocks.txt` |
| Keep-out, 30 x 30 um at 35% width, mid-height | no cells, no M1 to M4 | met on the routed top: 0 cells, 0 M1 to M4 shapes | final check |
| SLVT share | at most 28% of cells | 0.2% slice, 1.2% top | final check |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: open slack, electrical, clocks, ir, levels; the rest pass | top sign-off |
| Top setup and hold, sign-off | 0 ps | -279.9 ps setup (SS), -155.0 ps hold (SS), -150.6 ps hold (FF) | top sign-off |
| Top DRC, LVS, routing | clean | pass (DRC on 517 of 2,581 windows) | top sign-off |
| Top IR drop | 1.5% | 1.99% VDD, 1.61% VSS | top sign-off |
| Static IR drop, both levels | 3% in all | 2.40% VDD, 2.02% VSS | IR sum |
| Flat timing, both levels, every mode and corner | 0 ps | -304.4 ps setup (SS), -155.0 ps hold (SS), -150.6 ps hold (FF), both modes, SS, TT and FF | flat timing |
| Scan shift through every chain | all bits | pass: slice 2 chains (4,698 shift cycles, 79 s), top 4 chains on the routed top's netlist with the slice's (28,914 shift cycles, 301 s) | scan shift |

## Open items

- The top misses timing: no repair runs after its clock tree, since the
  repair on the global route takes over an hour at this size, and the
  routed top has no repair on its extracted wires yet. The result ports'
  inverters and repeaters stand in the spine while their registers and
  pins stand in the south band (`runs/top_route.rst` section 8).
- The top's port registers sit up to 117.8 ps off the register mean
  after routing (bar 44.45 ps); the south band's strip tree puts its far
  registers 62 ps late already on the estimate.
- One setup path, `u_sched/request_in_restart` to `u_sched/sts_set[0]`,
  misses by 61 ps after the tree: the register is placed 435 um from the
  logic that feeds it, beside its load at the spine's west end (`runs/top_route.rst` section 7).
- The top's IR drop reaches 1.99% in the north band (bar 1.5% a level;
  2.40% over both levels against 3%).
- Flat timing fails in every mode and corner (setup -304.4 ps at SS,
  hold -155.0 ps, `runs/top_signoff.rst` section 3).
- The top's levels check needs a slice run and a top run on one build.
- `make flat-timing` in its current form (parasitics-only runs) has not
  run whole; the flat figures above come from the same scripts on copied
  SPEFs (`runs/top_signoff.rst` section 3).
- The slice holds about twice the planned cells (51,510 against 25,000)
  and the block about 438,000 against 214,000 (`runs/trial_synthesis.rst`).
- The ECO revision (half-to-even rounding) is built on the routed slice by
  `make eco-slice`, with 196 cells added and none moved, and its changed
  paths meet timing at +38.7 ps (the slice rounding ECO record in `runs/`).
  Its frozen check cannot read the base's netlist, whose spare tie cells
  and nets share names, until the slice is rebuilt on the flow that names
  them apart. The ECO top has not been built, since no routed top stands
  on the current slice.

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
| `make signoff` | both levels to GDS, `signoff run` at each, then flat timing (on runs of the parasitics check alone, since a whole run removes its SPEFs), scan shift, four-state, final floorplan checks and the IR sum, each with its bad input |
| `make feed-points` | the top's supply feed points for sign-off, from its power grid |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | the four-state reset simulation of the top's control outputs |
| `make ci` | the landing checks |
| `make eco-rtl` | the ECO revision's RTL, the rounding patch applied to a copy under `build/eco/rtl` |
| `make eco-slice` | the rounding ECO on the routed slice, to GDS and views under `build/kvp_slice_eco` |
| `make eco-top` | the ECO revision of the top: the base's layout over the ECO slice |
| `make rounding-ties-fault` | the tie cases of the bench run against the other revision's results, which must fail |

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
