# Issue unit

The issue unit is the execution core of a VLIW packet-header microengine for a
400G SmartNIC. It runs one 128-bit bundle per cycle at 875 MHz over a header
window of 112 bytes held in flops, with two contexts that alternate between
loading and executing, three extract/compare slots, two modify slots, a byte
interlock and 16 metadata registers. It is one flat block on ASAP7 with 13 SRAM
macros (twelve `fakeram7_128x64` and one `fakeram7_64x21`; no 256x128 view is
used) and about 50,000 logic cells.

![Routed block after the ECO, run P](runs/final.png)

The specification is in doc/ (reStructuredText): the plan with its floorplan
and clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Status

The design is **not signed off**. `make signoff` has run in one go from a
clean checkout (run O, commit c8aad3a, 2 h 53 min on 8 threads): it reached
GDS and a complete sign-off run in both modes at SS, TT and FF on extracted
parasitics, with the verdict SIGNOFF OPEN (every failing item stands in
signoff/pending) and every own check passing. In the same tree, brought to
commit f9dd837, `make signoff` then rebuilt from the routed database with the
ECO stage, which it now includes, to GDS (run P; the stages before it had the
same inputs and were not rerun), and `make signoff SIGNOFF_FLAGS=--record` at
commit dfdfb9f, whose only change is the pending rows, ran the sign-off on
that layout. The figures below are run P's. Run P's verdict was SIGNOFF FAIL (21 checks
passed): the ECO's buffers on the input ports scan_in[1] and scan_in[8] left
a netlist fault that no pending row covered (check structure: two undriven
buffer inputs and two nets with two drivers, since the netlist writes a port
and the net of its name as one wire). flow/scripts/eco.tcl is fixed, but the
fix has not been taken through routing and sign-off, and the rows for the
fault were added after the run. Open beside it: setup misses by 10.3 ps on
4 endpoints, 8 pins break the slew limit at SS, 29 port registers lie too far
from the mean clock arrival, static drop is over 3%, and the router leaves 6
markers between stacked SRAMs. Each stands in signoff/pending with its figure
and cause. Hold, capacitance, port buffers and clock-pin slew, which run O
missed, pass.

**RTL freeze**: the RTL is frozen at commit eff795e, the last commit that
changed rtl/. The outline that 46% starting utilization gives, and that the
layout uses: a bounding box of 220.32 x 146.88 um with a 73.44 x 73.44 um
notch at its northeast corner; the L's core is 25,712 um2, filled 46.5% at
the floorplan and 50.5% by the final cells and macros of run P (fillers and
taps aside). A later RTL change needs a reason from a report, a review or a
failing test.

| Target | Specification | Measured (run P unless named) | Source |
|---|---|---|---|
| Clock | 875 MHz (1142.8 ps) at SS, both modes, SS/TT/FF | setup WNS -10.3 ps at SS in func (4 endpoints, TNS -25.7 ps); +166.6 TT, +239.9 FF; shift +260.1 or more | sign-off run |
| Hold | slack not negative at every corner | +4.9 ps at FF, +10.3 TT, +15.4 SS, in both modes | sign-off run |
| Throughput | 54.7 Mpps (16-bundle program) | 54.69 Mpps (`FIGURE mpps`) | sign-off run |
| Size | about 50,000 cells | 50,106 logic cells, 57,543 with buffers (synthesis); 66,276 placed after the ECO | sign-off run; own-slvt |
| Starting utilization of the L | 46% | 46.5% at floorplan, 50.5% final | `make signoff` (own-floorplan) |
| Outline | 3:2 box, NE third-by-half notch | 220.32 x 146.88 um, notch 73.44 x 73.44 um | flow/outline.mk |
| SLVT share | at most 25% of cells | 5.6% (3,698 of 66,276) | `make signoff` (own-slvt) |
| Scan | 8 chains on core_clk, 1 on cfg_clk | 8 x 770 or 771, 1 x 122; all 6,284 scan flops shift on the final netlist | `make signoff` (own-scan-shift) |
| No 256x128 view | none in the netlist or GDS | none (GDS: 182 cells, macros fakeram7_128x64 and fakeram7_64x21) | `make signoff` (own-macros) |
| Four-state reset | no control output unknown after reset | 210 samples, 0 unknown, on the final netlist | `make signoff` (own-xcheck) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control | sign-off run |
| Coverage | 90% of lines and branches | 100% of lines (378), 100% of branches (213) | sign-off run (also in CI) |
| Routing | no overflow, signals on M1 to M7 | global route: no overflow (run L); detailed route: 6 M4 spacing markers between stacked SRAMs, 0 opens, 0 shorts | sign-off run |
| DRC, LVS | clean | DRC: the kit's deck passes (258 rules); LVS: 0 opens, 0 shorts over 67,191 nets | sign-off run |
| Netlist structure | no undriven pin, no net with two drivers | 2 undriven buffer inputs, 2 nets with two drivers (the ECO's input port buffers) | sign-off run |
| Electrical | Liberty's slew and capacitance limits; a buffer at each port | 8 pins over the slew limit at SS (worst 353.6 ps); TT, FF, capacitance and port buffers pass | sign-off run |
| Clock-pin slew | 60 ps at TT (the sign-off command's ASAP7 bar) | 45.0 ps, 0 of 6,289 clock pins over | sign-off run |
| Port registers near the mean arrival | 5% of the period (57.1 ps) | 29 of 1,321 over at SS (68.0 ps), 19 at TT (59.0 ps); FF 53.0 ps | sign-off run |
| IR drop | 3% per rail | VDD 3.40%, VSS 3.06% | sign-off run |

The clock-pin slew is not limited in the project's SDC, so the project has no
own clock-slew measurement; the sign-off command's bar stands alone.

Open, beyond the misses above:

- The ECO routes every net again within its guides. Routing only the changed
  nets beside the kept wires stopped on DRT-1231 (a pin of an untouched net
  without an access point beside the new cells); the full route moved the
  parasitics of paths the repair had not touched, so setup went from +7.5 ps
  on estimates to -10.3 ps extracted. A second ECO round on run P's database
  has not been run.
- The grid needs M5 and M6 straps at a 2.7 um pitch with M7 and M8 at
  10.8 um (the grid trial on run N cut the flow's drop estimate from 4.00% to
  1.02%), and the stacked SRAMs need a gap between them (the plan gives them
  a halo; they abut, and the lowest pin of each upper SRAM lies 48 nm from
  the SRAM below). Both need a new floorplan run, which has not been made.
- `make views` has been run on run N's layout (the fast view's clock-to-output
  at hdr_out_data[0] is 265.6 ps against 448.6 ps in the slow one), not yet on
  run P's.
- The locked limits give 100,000 cells where the requirements say about
  50,000 (pending row limits_cells).

Run records are in runs/ (`runs/index.rst`, `runs/back_end.rst`, excerpts in
runs/excerpts/), with the figures that `signoff run --record` wrote in
runs/signoff.csv.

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
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | Back end to GDS (flow/backend.mk). `make eco` is the ECO on the routed database in three saved stages (extraction, repair, routing); `ECO=0` passes the routed database on unchanged |
| `make signoff` | GDS, then the sign-off command on it (`signoff run signoff/issue_unit.toml`, both modes and corners) and the own checks on the final netlist and layout: scan shift and its cut-chain fault, four-state reset simulation, floorplan and utilization of the L, SLVT share, no 256x128 view in the netlist or GDS. Each step runs even after a failure; ends on `N passed, N failed`. The sign-off step passes only on `SIGNOFF PASS`. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. |
| `make final-image` | The layout picture runs/final.png from the final database |
| `make views` | Hand-off views in build/views: GDS, LEF abstract, Liberty views for the slow and fast corners (one session each), netlist, SPEF, SDC |
| `make grid-trial` | The power grid rebuilt on the final database in each variant of flow/scripts/grid_trial.tcl, with the flow's drop analysis on each |

build/ is ignored by git and may be a link to a cache folder.
