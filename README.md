# Issue unit

The issue unit is the execution core of a VLIW packet-header microengine for a
400G SmartNIC. It runs one 128-bit bundle per cycle at 875 MHz over a header
window of 112 bytes held in flops, with two contexts that alternate between
loading and executing, three extract/compare slots, two modify slots, a byte
interlock and 16 metadata registers. It is one flat block on ASAP7 with 13 SRAM
macros (twelve `fakeram7_128x64` and one `fakeram7_64x21`; no 256x128 view is
used) and about 50,000 logic cells.

![Routed block, run N](runs/final.png)

The specification is in doc/ (reStructuredText): the plan with its floorplan
and clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Status

The design is **not signed off**. It has been taken to GDS (run N: clock tree
and routing scripts of commit c4e081d, sign-off chain of the commit that
brings this README), and `make signoff` ran the sign-off command on that GDS
in both modes at SS, TT and FF on extracted parasitics, and the project's own
checks on the final netlist and layout. The first sign-off run ended SIGNOFF
FAIL on the misses below and on pending rows, written before the layout
existed, that nothing failed under any more. With signoff/pending rewritten
to the misses, a second full run (same GDS) ended SIGNOFF FAIL on one item
that no row covered, five scan ports without a port buffer; with that row
added, the check `electrical` run alone was OPEN. Every miss stands in
signoff/pending with its figure, and no check is signed off as a whole
design. The own checks all passed.

**RTL freeze**: the RTL is frozen at commit eff795e, the last commit that
changed rtl/. The outline that 46% starting utilization gives, and that the
layout uses: a bounding box of 220.32 x 146.88 um with a 73.44 x 73.44 um
notch at its northeast corner; the L's core is 25,712 um2, filled 46.5% at
the floorplan and 50.2% by the final cells and macros (run N, fillers and
taps aside). A later RTL change needs a reason from a report, a review or a
failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 875 MHz (1142.8 ps) at SS, both modes, SS/TT/FF | setup WNS -23.5 ps at SS in func (2 endpoints, TNS -24.5 ps); +152.9 TT, +224.2 FF; shift +264.1 or more | sign-off run, run N |
| Hold | slack not negative at every corner | -20.6 ps at FF in func and shift (14 endpoints, TNS -179 ps); +2.4 SS, +1.4 TT | sign-off run, run N |
| Throughput | 54.7 Mpps (16-bundle program) | 54.69 Mpps (`FIGURE mpps`) | sign-off run, run N |
| Size | about 50,000 cells | 50,106 logic cells, 57,543 with buffers (synthesis); 65,723 placed | sign-off run, run N |
| Starting utilization of the L | 46% | 46.5% at floorplan, 50.2% final | `make signoff` (own-floorplan), run N |
| Outline | 3:2 box, NE third-by-half notch | 220.32 x 146.88 um, notch 73.44 x 73.44 um | flow/outline.mk |
| SLVT share | at most 25% of cells | 5.6% (3,699 of 65,723) | `make signoff` (own-slvt), run N |
| Scan | 8 chains on core_clk, 1 on cfg_clk | 8 x 770 or 771, 1 x 122; all 6,284 scan flops shift on the final netlist | `make signoff` (own-scan-shift), run N |
| No 256x128 view | none in the netlist or GDS | none (GDS: 181 cells, macros fakeram7_128x64 and fakeram7_64x21) | `make signoff` (own-macros), run N |
| Four-state reset | no control output unknown after reset | 210 samples, 0 unknown, on the final netlist | `make signoff` (own-xcheck), run N |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off run, run N |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off run, run N (also in CI) |
| Routing | no overflow, signals on M1 to M7 | global route: no overflow; detailed route: 6 M4 spacing markers by the SRAM pins | runs L and N |
| DRC, LVS | clean | DRC: 0 (kit deck); LVS: clean | sign-off run, run N |
| Electrical | Liberty's slew and capacitance limits; a buffer at each port | 76 pins over the slew limit at SS (worst 383 ps), 1 pin over the capacitance limit, 5 scan ports without a buffer | sign-off run, run N |
| Clock-pin slew | 60 ps at TT (the sign-off command's ASAP7 bar) | 184.0 ps, 91 of 6,289 clock pins | sign-off run, run N |
| Port registers near the mean arrival | 5% of the period | 30 of 1,321 over, worst 68.9 ps (FF) | sign-off run, run N |
| IR drop | 3% per rail | VDD 3.40%, VSS 3.06% | sign-off run, run N |

The clock-pin slew is not limited in the project's SDC, so the project has no
own clock-slew measurement; the sign-off command's bar stands alone.

Open, beyond the misses above: the ECO stage (`make eco ECO=1`,
flow/scripts/eco.tcl) repairs the routed database (run N: setup +0.6 ps,
hold +5.1 ps on estimates), but routing its changed nets was stopped when the
router reported over a million markers in its first pass, so it is off by
default and the final layout carries no ECO. `make signoff` has not yet been
run in one go from a clean checkout; run N was built stage by stage with the
same targets (about 4 hours on 8 threads, half of it in detailed routing).

Run records are in runs/ (`runs/index.rst`, `runs/back_end.rst`), with the
figures that `signoff run --record` wrote in runs/signoff.csv.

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
| `make cts`, `make route`, `make final`, `make gds` | Back end to GDS (flow/backend.mk); `make eco ECO=1` adds the timing ECO trial |
| `make signoff` | GDS, then the sign-off command on it (`signoff run signoff/issue_unit.toml`, both modes and corners) and the own checks on the final netlist and layout: scan shift and its cut-chain fault, four-state reset simulation, floorplan and utilization of the L, SLVT share, no 256x128 view in the netlist or GDS. Each step runs even after a failure; ends on `N passed, N failed`. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. |
| `make final-image` | The layout picture runs/final.png from the final database |
| `make views` | Liberty views of the block, one session a corner |

build/ is ignored by git and may be a link to a cache folder.
