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

![Placed top level](runs/kvp_top_place.png)

The picture is the placed top level (eight slices, spine and keep-out)
from `make top`.

## Status

The design is **not signed off**. Both levels are synthesized at full
size and placed at 889 ps. The slice has a clock tree and a global route
with no overflow (`make slice-groute`), at -52.7 ps of setup at SS and
-29.4 ps of hold at FF, all on its broadcast input ports
(`runs/slice_clock_tree.rst`). There is no detailed route or GDS yet, so
most sign-off checks cannot run and stand in `signoff/pending`. The
testbench, coverage and mutant checks pass on the RTL.

The table gives each target against the measured figure and the run that
gave it. Placement figures come from `make clean-flow flow` at commit
7b9746a, repeated by `make flow` at commit d13b062 with the same setup
figures; bench, coverage and mutant figures from `signoff run
signoff/kvp_top.toml --only bench,coverage,mutants` at commit 4ebe1ec.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Down-projection rate | 8,192 cycles per token | 8,192 | bench `workload` |
| Up-projection rate | 1,024 cycles per vector | 1,024 | bench `workload` |
| Shared up-projection rate | 256 cycles per vector | 256 | bench `workload` |
| First result latency | 48 cycles | 43 | bench `latency` |
| Line and branch coverage | 90% | 100% and 100% | signoff coverage |
| Mutants caught | 85% and 70% | 90% (27/30) and 80% (16/20) | signoff mutants |
| Slice setup after placement, SS | WNS of -45 ps or better | -12.9 ps | placement |
| Top setup after placement, SS | WNS of -45 ps or better | -15.4 ps | placement |
| Slice setup and hold after global route | 0 ps | -52.7 ps setup, -29.4 ps hold | slice clock tree, run 6 |
| Setup and hold at sign-off, every mode and corner | 0 ps | not run | open |
| Slice utilization | 52% | 47.8% | placement |
| Slice outline | about 1.8:1 | 210.2 x 117.5 um die, 209.1 x 116.4 um core (1.79:1) | placement |
| Top outline | about 3:1 | 881.5 x 288.1 um die, 880.4 x 287.0 um core (3.06:1) | placement |
| Channels between slices | at most 12 um | 11.93 um | placement |
| Keep-out, 30 x 30 um at 35% width, mid-height | no cells, no M1 to M4 | met | floorplan check |
| SLVT share | at most 28% of cells | 0.6% slice, 1.4% top | placement |
| Synthesized cells, slice | 25,000 planned, 75,000 allowed | 51,093 | trial synthesis |
| Synthesized cells, top's own | 14,000 planned, 42,000 allowed | 29,534 | trial synthesis |
| Static IR drop | 1.5% per level, 3% in all | not run | open |
| Slice global-route overflow | zero | zero | slice clock tree, run 6 |
| Top global-route overflow, DRC, LVS | zero | not run | open |

## Open items

- Clock trees, routing, GDS and every sign-off check that needs them.
  `signoff/pending` lists each with its figure.
- Scan chains are swapped in but not stitched, and the shift simulation
  and flat timing across the hierarchy are not written. The four-state
  reset simulation (`make four-state`) passes on the RTL.
- The slice holds about twice the planned cells (51,093 against 25,000)
  and the block about 438,000 against 214,000; `runs/trial_synthesis.rst`
  gives the breakdown.
- The worst placed paths need registers close to their loads: the
  broadcast operand control into each slice and the core reset into the
  page map (`runs/placement.rst`).
- The ECO revision has not started.

## Use

The test command is `make ci` (what `.ci/run` calls). It runs the
reference model's self-test, `signoff run --only` lock, design, bench,
coverage and mutants at the top and lock, design and bench for the
slice, the slice flow through global placement with the floorplan check,
`signoff run --early` on the placed slice and on the synthesized top,
the four-state reset simulation, and the floorplan and four-state checks
on bad inputs that must fail. It ends with a line that counts the passed
and failed steps; logs are in `build/ci/`.

| Command | Result |
|---|---|
| `make slice` | slice synthesized, placed and reported, with its LEF and Liberty views |
| `make top` | top synthesized and placed from the slice's views |
| `make slice-groute` | slice clock tree and global route |
| `make flow` | both levels through placement |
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
| `scripts/` | floorplan and scan target check |
| `designs/`, `signoff/` | sign-off descriptions, configurations, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
