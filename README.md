# Issue unit

The issue unit is the execution core of a VLIW packet-header microengine for a
400G SmartNIC. It runs one 128-bit bundle per cycle at 875 MHz over a header
window of 112 bytes held in flops, with two contexts that alternate between
loading and executing, three extract/compare slots, two modify slots, a byte
interlock and 16 metadata registers. It is one flat block on ASAP7 with 13 SRAM
macros (twelve `fakeram7_128x64` and one `fakeram7_64x21`; no 256x128 view is
used) and about 50,000 logic cells.

![Routed block, runs S and T](runs/final.png)

## Targets and results

Figures are from run T unless a row names another: one `make signoff` in a
clean clone of commit 92fde68 with an empty build/, from synthesis to GDS and
the sign-off (the sign-off command 1.6d, both modes at SS, TT and FF,
extracted parasitics, lock compared). Run T rebuilt run S's layout (the
final DEF and netlist are identical files), and every sign-off figure is run
S's (runs/closure.rst). Release 1.0 is this layout
(doc/release_notes.rst). Release 1.0.1 is the same layout with a stronger
testbench and new timing views: run U rebuilt it from a clean clone (the
final DEF and netlist are run T's files) and passed the sign-off with the new
testbench at commit f234895, with every figure equal to run T's
(runs/release_1.0.1.rst). Releases 1.0.2 and 1.0.3 change only documents, so
every figure here is theirs too. The flow at the head of main has changed since
(release 1.1, below). A block built from it passed the sign-off (run X2) but
misses one of release 1.1's targets and is not released, and no figure in
this table comes from it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock | 875 MHz (1142.8 ps), both modes, SS, TT and FF | setup WNS +4.7 ps at SS in func, +154.3 TT, +226.1 FF; shift +242.2 or more | sign-off (slack) |
| Hold | not negative at any corner; 10 ps left at FF for the top | +12.4 ps at FF, +22.8 TT, +31.5 SS, in both modes | sign-off (slack) |
| Throughput | 54.7 Mpps (16-bundle program) | 54.69 Mpps (`FIGURE mpps`) | sign-off (bench, goals) |
| Issue timing on sustained traffic | per-packet issue and stall cycles as the model's at the original banking | 1,200 packets of the branch workload (taken branches into all four banks) match plan, model and counters: 4 to 22 issue and 4 to 19 stall cycles a packet, 16,048 and 11,621 in all; on the RTL and the final netlist | sign-off (bench, gatesim); runs/bench_sustained.rst |
| Size | about 50,000 cells | 50,106 logic cells, 57,543 with buffers (synthesis); 69,977 placed after the ECO | sign-off (size) |
| Outline | 3:2 box, NE third-by-half notch; die at most 32,361 um2 | 220.32 x 146.88 um (32,361 um2), notch 73.44 x 73.44 um | sign-off (goals); flow/outline.mk |
| Starting utilization of the L | 46% | 46.5% at the floorplan, 51.7% final (cells and macros, fillers and taps aside) | `make signoff` (own-floorplan) |
| SLVT share | at most 25% of cells | 5.2% (3,665 of 69,977) | `make signoff` (own-slvt) |
| Scan | 8 chains on core_clk, 1 on cfg_clk | 8 x 770 or 771, 1 x 122; all 6,284 scan flops shift on the final netlist, and a cut chain is caught | `make signoff` (own-scan-shift) |
| No 256x128 view (exit criterion 2) | none in the netlist or GDS | none: the final netlist and GDS (181 cells) hold only fakeram7_128x64 and fakeram7_64x21 | `make signoff` (own-macros); sign-off (macros) |
| Four-state reset | no control output unknown after reset | 210 samples, 0 unknown, on the final netlist | `make signoff` (own-xcheck) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control (run U); on the default draw and seeds 1 to 8 at least 29 of 30 and 19 of 20, with 8 survivors that no test written from the interface can catch, four of them proved equal to the design (runs/mutants.rst, runs/proofs.rst) | sign-off (mutants); `make proofs` |
| Coverage | 90% of lines and branches | 100% of 378 lines and of 213 branches | sign-off (coverage), also in CI |
| Routing | no overflow, signals on M1 to M7 | global route: no overflow; detailed route: 0 markers, 0 opens, 0 shorts; 627,755 um of wire | sign-off (routing); runs/closure.rst |
| DRC, LVS | clean | DRC: the kit's deck, 258 rules, on 69 of the die's 345 windows (the sign-off's draw), 0 violations; 70,556 markers in 14 rules that stock blocks break too are not judged. LVS: 0 opens, 0 shorts over 70,973 nets; ASAP7 has no LVS deck, so wires were traced to pins and no device was extracted | sign-off (drc, lvs) |
| Netlist structure | no undriven pin, no net with two drivers | none | sign-off (structure) |
| Electrical | Liberty's slew and capacitance limits; a buffer at each port | 0 pins over; worst slew 288.2 ps of 320 at SS, capacitance 21.97 of 23.04 fF | sign-off (electrical) |
| Clock-pin slew | 60 ps at TT (the sign-off command's ASAP7 bar) | 37.3 ps, 0 of 6,289 clock pins over | sign-off (clocks) |
| Port registers near the mean arrival | 5% of the period (57.1 ps) | 0 of 1,319 over: worst 52.7 ps at SS, 39.2 at TT, 32.3 at FF | sign-off (clocks) |
| IR drop | 3% per rail | VDD 1.03% (7.24 mV), VSS 0.74% (5.16 mV) | sign-off (ir) |
| Hand-off timing views | every arc at least as pessimistic as the block's own timing with its derates | late and early view per corner; at most 0.05 ps optimistic and 1.57 ps pessimistic over every port, 47,048 arcs per view and corner (release 1.0's views: up to 35.5 ps on setup and 50.3 ps on early clock-to-output at SS) | `make views` (comparison and its fault); runs/views.rst |
| Power | (reported) | 68.9 mW at TT on the sustained workload's activity | sign-off (power) |

Size is judged by the project's own count: the requirements' "about 50,000
cells" is an estimate of the logic, which the synthesized netlist meets with
50,106 logic cells (57,543 with buffers). The locked limits' `cells = 100000`
is a ceiling set at twice that, because synthesis settings alone move the count
by half, and the sign-off command's size check holds the placed cells to it.

## Status

The design is **signed off** at release 1.0.3 (tag `v1.0.3`, commit
91cec07, doc/release_notes.rst). Release 1.0.3 is release 1.0.1's layout,
views and sign-off with the interface document and integration notes
corrected in releases 1.0.2 (tag `v1.0.2`, commit 7b9249b) and 1.0.3, on
commit 0a6829e, whose flow inputs are release 1.0.1's. Nothing that the flow
or the sign-off reads changed. Release 1.0.1 is run T's layout with the
views that `make views` built from it at commit f234895, whose comparison
passed at every port and corner and rejected a view with one table lowered by
10 ps. Run U rebuilt that layout from a clean clone with an empty build/ (the
final DEF, netlist and SDC are the same files as run T's) and, at commit
f234895, `make signoff` gave `SIGNOFF PASS` (29 checks passed, lock and record
compared) with every own check passing: scan shift and its cut-chain fault,
four-state reset, floorplan, SLVT share and macros (7 passed, 0 failed).
signoff/pending is empty. Between release 1.0 and f234895 only the testbench,
the view scripts and the records changed. At the release commit bede79e (tag
`v1.0.1`), `signoff run signoff/issue_unit.toml --release` on run T's own
database gave `SIGNOFF PASS` with the release bars.

Release 1.1 is not made. It takes out the hold buffers on the scan paths
with the RTL frozen and only the flow changed (record Recovery,
runs/recovery.rst). The diagnosis on release 1.0's databases found 8,957 of
its 13,375 hold buffers on scan hops: the chains, stitched in a snake before
the tree existed, change clock leaf on 74% of their hops, and the ECO
repaired every path to 20 ps. The flow now orders the chains again along the
built tree before any hold repair, repairs hold to 15 ps in the ECO (22 ps
behind its own clock edits), gives SRAM clock buffers far from their branch a
shared repeater, checks that the reorder changes no functional load's driver,
and ends the ECO with a step that repairs what the full reroute leaves under
10 ps of setup or 12 ps of hold, with the ports timed from the sign-off's
reference register at each corner, and routes only the nets it changed.

Run X, a clean clone of bdc25c8 with an empty build/, resumed in the same
build folder at later commits that changed only the ECO's last stages:

- at 2cf007c (run X1): `SIGNOFF FAIL` on slack alone, -2.85 ps of setup at SS
  into the header output's staging clock gate and -12.1 ps of hold at FF into
  the mask table's chip enables;
- at 39a7030, with the ECO's last step (run X2): `SIGNOFF PASS` (28 passed,
  lock and record compared) and every own check passing (7 of 7). Hold
  buffers on scan hops 644 (release 1.0: 8,957; target at most 1,800),
  placed cells 62,158 (69,977), cell area 8,179.9 um2 (8,791.7), power 68.83
  mW (68.90; 11.70 mW without the SRAMs against 11.77), hold +11.1 ps at FF,
  port registers 34.0 ps from the mean at SS (52.7), no router marker, DRC and
  LVS clean, drop 1.034% as in release 1.0. **Setup at SS is +3.0 ps, short
  of release 1.0's +4.7 ps**, on the mask table's read into the metadata
  select, whose SRAM is clocked through the new repeater;
- at 06ca5b7, the same step with a 17 ps setup margin (run X3): +0.1 ps at
  SS on the flow's extraction, and `SIGNOFF PASS` with +0.1 ps of setup at
  SS in the sign-off: the routed wires of the cells it resized gave back what
  the larger margin bought.

So one target of release 1.1 is missed, and release 1.0.1's layout stays
the released one (releases 1.0.1, 1.0.2 and 1.0.3). No layout of main's flow
has been through `make views` or `signoff run --release`. The ECO step's
margin is back at 10 ps (run X2's flow).

Closed in the closure runs (runs Q to T, runs/closure.rst): a 2.16 um gap
between macros took out the 6 router markers between stacked SRAMs; M5 and
M6 straps every 2.7 um with M7 and M8 every 10.8 um cut the drop from 3.40%
to 1.03%; each SRAM's clock buffer stands at its clock pin, which removed up
to 132 ps of launch delay at the mask table; the ECO keeps 20 ps of setup
and hold over its estimates, swaps thresholds in a stage that moves no wire,
keeps each port on its net, and balances the port registers' clock leaves on
the routed database's extraction (70.5 ps down to 52.7 ps at SS).

Left open or waived, with their reasons:

- Margins are small: setup 4.7 ps at SS in func, hold 12.4 ps at FF (the
  top needs 10), port-register skew 52.7 ps against 57.1 at SS. The ECO
  predicted the far header output leaf within 14 ps of the mean after
  hanging its buffer one level up; extracted, it came 52.7 ps early, because
  the estimate prices the removed branch wire at a fraction of its delay
  (runs/closure.rst, run S).
- The Liberty views were timed with no transition at the clock pins, and
  input transitions above 160 ps and loads past a table's last index were
  not compared. The resets' arc is the block's own bound to the reset
  synchronizers, which an ordinary setup check reads 306 ps pessimistic at
  SS. No top-level flow has read the views (runs/views.rst; integration
  notes).
- The sign-off's own notes: its DRC deck ran on 69 of the die's 345 windows;
  equivalence is checked with `scan_en` at 0; ASAP7 has no LVS deck, so LVS
  traces wires to pins without device extraction; every figure through an
  SRAM rests on its typical-only view and is an estimate.
- Mutant 11 of the default draw survives (Verilator truncates the index it
  would change), as do seven of seeds 1 to 8: one for the same reason, four
  whose invariants `make proofs` proves (the register-port one with the
  register-port reset held low after the start, since the interface leaves
  the half that an odd store write caught by that reset writes undefined
  until the host writes both of its words again), one that rests on the
  interface's minimum core-reset length without a proof, and one that changes
  `cfg_rdata` only while `cfg_ack` is low, which the interface leaves open
  (runs/mutants.rst, runs/proofs.rst). The proofs are on the RTL with
  `scan_en` at 0.
- Release 1.0.1's layout has 13,375 hold buffers, 8,957 of them on scan hops
  (release 1.0's documents called the tree stage's 9,106 hold buffers, of
  which 5,940 are on scan hops, all "on scan paths"; record Recovery).
  Release 1.1's best layout (run X2) has 644 there, but its setup at SS is
  +3.0 ps against release 1.0's +4.7 ps, so it is not released.

The plan's three timing risks on run S's layout, by `make risk-paths` (the
flow's own timing at the slow corner, without the sign-off's derates, whose
worst path reads +6.6 ps there against +4.7 ps in the sign-off): bank select
in the fetch read cycle +621.4 ps, stall fan-out from the interlock +186.2
ps, read crossbar +388.2 ps and write crossbar +110.4 ps.

**RTL freeze**: the RTL is frozen at commit eff795e, the last commit that
changed rtl/. The outline is fixed at a 220.32 x 146.88 um box with a 73.44 x
73.44 um notch; the L's core is 25,712 um2. A later RTL change needs a reason
from a report, a review or a failing test.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with its built-in
slang front end), SymbiYosys with ABC, Verilator 5, Icarus Verilog and
KLayout, with the ASAP7 platform of the flow. Only `SIGNOFF PASS` from `signoff run
signoff/issue_unit.toml` is a sign-off.

## Use

| Command | What it does |
|---|---|
| `make test` | Everything CI runs: sign-off lock, design, bench, mutants and coverage; the four-state reset simulation and its fault; the survivor proofs and their faults; the flow through global placement with its checks and the early sign-off run; every layout check against its fault. Ends on `N passed, N failed`. |
| `make signoff-bench` | Sign-off lock, design and bench only (about a minute) |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saved under build/flow/ and rerun only when the content of its inputs changes |
| `make outline` | Recomputes flow/outline.mk from the synthesized area (fixed at RTL freeze) |
| `make xcheck` | Four-state reset simulation of the RTL in Icarus |
| `make proofs`, `make proofs-fault` | SymbiYosys proofs of the invariants behind the mutants that no test can catch, each with tasks that must reach the states it speaks of; the fault rule runs each proof on a copy of the RTL that breaks its invariant and requires a counterexample (about 1.5 minutes) |
| `make scan-shift` | Scan shift simulation through every chain of the placed database |
| `make cts`, `make route`, `make eco`, `make final`, `make gds` | Back end to GDS (flow/backend.mk). `make eco` is the ECO on the routed database in five saved stages (extraction; port-register clock balancing and repair; routing of every net; threshold swaps that move no wire; a last repair of what the reroute left under its margins, routing only the nets it changed, run again while its router finds a pin without an access point); `ECO=0` passes the routed database on unchanged |
| `make signoff` | GDS, then the sign-off command on it (`signoff run signoff/issue_unit.toml`, both modes, SS, TT and FF) and the own checks on the final netlist and layout: scan shift and its cut-chain fault, four-state reset simulation, floorplan and utilization of the L, SLVT share, no 256x128 view in the netlist or GDS. Each step runs even after a failure; ends on `N passed, N failed`. The sign-off step passes only on `SIGNOFF PASS`. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. |
| `make views` | Hand-off views in build/views from the final layout, without rebuilding it (run `make gds` first): GDS, netlist, LEF abstract (an L, on the overlap layer), a late and an early Liberty view and a SPEF for SS, TT and FF, and an SDC for each mode. Every port of the Liberty views is compared with the routed netlist, and the comparison must reject a view with one table lowered by 10 ps; the LEF is checked against the GDS, and the check must reject a LEF with one pin moved; the LEF's size, obstructions and pins must equal release 1.0's (`runs/excerpts/lef_release_1.0.txt`), and the comparison must reject a listing with one pin moved. About 23 minutes. |
| `make risk-paths` | Worst setup slack of the plan's three timing risks on the final layout, at each corner (a report) |
| `make hold-survey` | Hold buffers and scan hops of any stage's database (`SURVEY_STAGE`, `SURVEY_SPEF`; `SURVEY_STRIP=1` times the hops with the hold buffers taken out), and `scripts/hold_survey.py` to summarize them by clock branch and leaf (a report) |
| `make scan-order-check`, `make scan-order-fault` | The tree stage's scan reorder in a session of its own on a database with a built tree (`SCAN_CHECK_DB`), writing nothing: it must pass its own checks, and its variant that leaves functional loads on the scan_out paths must be stopped by the check that what every functional load sees is unchanged |
| `scripts/release_table.py` | Before-and-after table (reStructuredText) of two sign-off runs, from each run's `report.json` and final hold survey; exits 2 on a missing file, figure or summary line |
| `make port-skew` | Clock arrival of the port registers against the mean arrival, on any stage's database (`PORT_SKEW_STAGE`, `PORT_SKEW_SPEF`; a report) |
| `make final-image` | The layout picture runs/final.png from the final database |
| `make grid-trial` | The power grid rebuilt on the final database in each variant of flow/scripts/grid_trial.tcl, with the flow's drop analysis on each |

The specification is in doc/ (reStructuredText): the plan with its floorplan
and clocking (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`), and the release notes
(`doc/release_notes.rst`). Run records are in runs/
(`runs/index.rst`), with the figures that `signoff run --record` wrote in
runs/signoff.csv. build/ is ignored by git and may be a link to a cache folder.
