# Issue unit

The issue unit is the execution core of a VLIW packet-header microengine for a
400G SmartNIC. It runs one 128-bit bundle per cycle at 875 MHz over a header
window of 112 bytes held in flops, with two contexts that alternate between
loading and executing, three extract/compare slots, two modify slots, a byte
interlock and 16 metadata registers. It is one flat block on ASAP7 with 13 SRAM
macros (twelve `fakeram7_128x64` and one `fakeram7_64x21`; no 256x128 view is
used) and about 50,000 logic cells.

![Placed block, run F](runs/placed.png)

The specification is in doc/ (reStructuredText): the plan with its floorplan
and clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Status

The design is **not signed off**, and the RTL is not frozen. It is placed on
its L floorplan at 875 MHz with scan flops, clock gates, OCV and uncertainty
in, and its RTL and bench pass the sign-off command's function checks. The
clock tree is built and global route has no overflow, but timing there misses
(setup -262 ps at SS, hold -195 ps at FF) because the registers behind clock
gates are clocked about 225 ps after the free-running ones. Detailed routing,
GDS and the full sign-off run are open; signoff/pending lists every open item
with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 875 MHz (1142.8 ps) at SS | placed setup WNS +56.1 ps, TNS 0, ideal clocks | run F, commit 285e178 |
| Throughput | 54.7 Mpps (16-bundle program) | 54.69 Mpps (`FIGURE mpps`) | bench, commit d0348f2 |
| Size | about 50,000 cells | 50,119 logic cells (57,556 with buffers) | trial synthesis, commit eff795e |
| Starting utilization of the L | 46% | 46.5% at floorplan, 46.1% placed | run F |
| Outline | 3:2 box, NE third-by-half notch | 220.32 x 146.88 um, notch 73.44 x 73.44 um | run F |
| SLVT share | at most 25% of cells | 6.1% | run F |
| Scan | 8 chains on core_clk, 1 on cfg_clk | 8 x 770 or 771, 1 x 122 | run F |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `make signoff-function`, commit d0348f2 |
| Coverage | 90% of lines and branches | 378 of 378 lines, 213 of 213 branches | `make signoff-function`, commit d0348f2 |
| Routing | no overflow, signals on M1 to M7 | global route: no overflow, M7 at 1.5% | run J, commit 7f199e6 |
| Setup and hold after the tree | slack not negative at SS and FF | global route, estimated wires: setup -262.1 ps (SS), hold -195.0 ps (FF) | run J, commit 7f199e6 |
| Scan shift | every chain shifts | 9 chains, 6,284 flops | `make scan-shift` on run G |
| IR drop 3%, DRC, LVS, port budgets after the tree | as the limits give | not measured yet | |

Run records are in runs/ (`runs/index.rst`). Open items stand in
signoff/pending with their figures.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with its built-in
slang front end), Verilator 5, Icarus Verilog and KLayout, with the ASAP7
platform of the flow. Only `SIGNOFF PASS` from `signoff run
signoff/issue_unit.toml` is a sign-off.

## Use

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: sign-off lock, design, bench, mutants and coverage; the four-state reset simulation and its fault; the flow through global placement with its checks and the early sign-off run; every layout check against its fault. Ends on `N passed, N failed`. |
| `make signoff-bench` | Sign-off lock, design and bench only (about a minute) |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saved under build/flow/ and rerun only when the content of its inputs changes |
| `make outline` | Recomputes flow/outline.mk from the synthesized area (fixed at RTL freeze) |
| `make xcheck` | Four-state reset simulation of the RTL in Icarus |
| `make scan-shift` | Scan shift simulation through every chain of the placed database |
| `make cts`, `make route`, `make final`, `make gds`, `make signoff` | Back end to GDS and the full sign-off run (flow/backend.mk) |

`make signoff` runs only the sign-off command so far. The project's own scripts
(scan shift, four-state reset simulation, floorplan and SLVT checks) are
separate targets and are not yet chained into it. build/ is ignored by git
and may be a link to a cache folder.
