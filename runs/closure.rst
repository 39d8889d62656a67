Closure: floorplan, grid and clock tree after the first full pass
=================================================================

Runs O and P left six failing classes (structure, routing, IR drop, setup,
slew and port-register skew). The fixes that change the floorplan, the grid
or the tree were put into one floorplan run, judged at global route before
any detailed routing. The RTL is unchanged (frozen at eff795e).

Run Q: the floorplan run, stopped at global route
-------------------------------------------------

Commit cd2ca0c and fbbe211, 12 threads, from synthesis. What changed against
runs O and P:

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Reason
   * - Macro gap
     - 2.16 um between any two macros (``MACRO_GAP``), in flow/scripts/macro_place.tcl
     - The stacked SRAMs abutted. The lowest M4 pin of a 128x64 lies 48 nm
       above its edge, within the M4 end-of-line and corner spacing of the
       blockage of the SRAM below, and the router left a marker at each of
       the 6 such pins. One 2.16 um grid step keeps the pins on tracks,
       covers both 1.08 um halos and leaves no row between the macros.
   * - Floorplan check
     - scripts/check_floorplan.tcl fails on two macros closer than the gap
     - Run N's floorplan fails it on 10 pairs (the stacks, and the low and
       high halves of the instruction store that abut side by side); the
       layout fault ``macro_stacked`` must be rejected by it in CI.
   * - Power grid
     - M5 and M6 straps at 2.7 um, M7 and M8 at 10.8 um (were 5.4 and 21.6)
     - The drop built up in the M5 and M6 straps and peaked at the SRAMs,
       whose M4 supply bars only the M5 straps pick up (3.40% on VDD at the
       5.51 um wide entry table, which saw one strap of each rail). The grid
       trial on run N read 4.00% with the old grid and 1.02% with this one in
       the flow's analysis. Signals used 16% of M5 and 33% of M6 at global
       route, so the tracks that the straps take could be spared; a
       uniform change was kept because the drop map was high over the whole
       instruction store, not only at the entry table.
   * - Clock tree leaves
     - at most 20 sinks and 25 um per cluster (the builder chose 30 and 50)
     - The 512 header output registers hung on 28 leaves whose far ends
       were up to 68 ps after the port registers' mean arrival (run P).
   * - Slew repair
     - 20% below the limit at global route and in the ECO (was 10% in the
       ECO, none set at global route)
     - The ECO's reroute raised 8 pins to 353.6 ps against 320 ps (run P).
   * - ECO setup margin
     - 20 ps (was 5 ps)
     - The reroute after the repair moved the worst path by 17.8 ps in run P.

Floorplan check on the new placement: every item passes, the macro rows lie
2.16 um apart (instruction store rows at y = 99.36 and 123.12 um, mask table
at 28.08 and 51.84 um). Global route: no overflow, M5 18.0% and M6 36.2% used
(15.9% and 32.7% in run O, on fewer tracks now that the straps take more).

Global route's own repair could not close setup. Its report (grt_timing.rpt):

.. code-block:: text

   slow setup wns -60.0 tns -1461.2
   slow hold wns 23.8 tns 0.0
   fast setup wns 218.3 tns 0.0
   fast hold wns -28.2 tns -65.8

Against run L's -2.5 ps at the same stage, this was no state to route. A
fresh global route of the database, timed on its parasitics, grouped the
failing endpoints as:

.. code-block:: text

   u_metadata.gen_select      39 worst   -98.7
   u_modify0.write_result     12 worst   -88.3
   u_modify1.write_result     11 worst   -58.1
   u_fetch.taken               1 worst    -6.2

Every one starts at a mask-table SRAM. The worst path launches from
``u_mask_table.u_mask_b0_hi`` at 523.4 ps, of which 132.1 ps is the wire from
its own clock buffer (``sram_clkbuf_10``) to the SRAM's clock pin; the
capturing registers see the clock at about 330 ps. The clock tree hook put
each SRAM's buffer where the nearest register leaf buffer stood, 7 to 69 um
from the pin (mask table 45 to 69 um), so the buffer drove the whole wire
into the SRAM's clock pin. Under the placement estimate the same path had
+36 ps, so the miss lay in that wire, not in the logic.

Fix (flow/scripts/cts_repair.tcl): the SRAM's buffer now stands 2.7 um in
front of its clock pin, outside the halo, and the long wire runs from the
branch buffer into the buffer's input. Run R restarts from the clock tree.

Run R: the floorplan run from the clock tree, with the SRAM buffers at their pins
--------------------------------------------------------------------------------

Commit 306ec31 (the flow scripts of run Q with the fix above), from run Q's
placed design. Global route: no overflow (M2 44.9%, M3 41.1%, M4 38.8%,
M5 18.5%, M6 38.4%, M7 2.8% used). Its repair reached setup +9.5 ps with
182 cells resized and 31 buffers, and then hold (1,431 buffers):

.. code-block:: text

   slow setup wns 7.5 tns 0.0
   slow hold wns 22.6 tns 0.0
   fast setup wns 217.6 tns 0.0
   fast hold wns 14.9 tns 0.0

.. list-table:: Global route, run Q against run R
   :header-rows: 1

   * - Figure
     - Run Q
     - Run R
   * - Setup WNS at SS (ps)
     - -60.0
     - +7.5
   * - Setup TNS at SS (ps)
     - -1,461.2
     - 0
   * - Hold WNS at FF (ps)
     - -28.2
     - +14.9
   * - Overflow
     - 0
     - 0

The flow's own drop analysis on the globally routed database (default
switching activity, the SRAM power of the specification,
``flow/scripts/grid_trial.tcl`` with the grid as built) read 6.44 mV (1.02%)
on VDD at the entry table and 8.89 mV (1.41%) on VSS, at a hold buffer under
the instruction store (90.4, 98.3 um). The grid trial on run N's layout had
read 4.00% with the old grid in the same analysis. These figures compare
grids with one another; the sign-off command's drop is the one judged.

With setup met and no overflow, run R went on to detailed routing.

Detailed route (12 threads, 1 h 20 min) ended with no marker. The passes
left 28,437, 8,348, 7,469, 269, 15, 1 and 0 markers. Runs M to P had ended
every route with the same 6 M4 spacing markers between stacked SRAMs; with
the 2.16 um gap there are none.

The ECO on the routed database (5_4_eco.rpt):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extraction of the routed wires (40 s)
     - setup -13.0 ps (SS), hold -6.4 ps (FF, both modes merged with
       ``scan_en`` free); 112 slew violations
   * - port buffers
     - 2: ``scan_in[8]``, ``scan_out[3]``
   * - clock leaf buffers
     - 1 (one register over 60 ps of clock-pin slew, against 91 in run P)
   * - slew repair, 20% below the limit
     - 65 buffers, 2 cells resized
   * - setup repair, 20 ps over
     - 23 cells resized (9 up, 14 to SLVT), 15 pin swaps
   * - hold repair, 20 ps over
     - 145 hold buffers
   * - estimates after repair
     - setup +20.4 ps (SS), hold +20.0 ps (FF), no slew violation
   * - detailed route of every net within its guides (1 h 8 min)
     - 28,371, 8,165, 7,191, 306, 14, 1 and 0 markers
   * - own extraction of the routed result
     - setup +13.5 ps (SS), hold -3.7 ps (FF, modes merged), no slew
       violation
   * - threshold swaps
     - none needed (no path within 5 ps of a miss)

The reroute moved the worst setup path by 6.9 ps and hold at FF by 23.7 ps
on the merged modes; each mode alone keeps 14.5 ps of hold at FF (below).
Run R was started before the threshold-swap stage existed, so its rerouted
database was copied to 5_4_eco_route.odb by hand and ``make gds`` ran the
stage, fill, the final report and GDS from it.

ECO convergence
---------------

Run P's ECO repaired setup to +7.5 ps on its estimates, and routing every net
again moved the worst path to -10.3 ps extracted. Two ways were tried:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Route only the changed nets and the nets of every cell in the same row
       within 0.5 um of an added, resized or moved cell, beside the kept
       wires of the rest (run N's repaired database: 558 changed cells, 1,318
       cells touched, 2,458 nets to route, 4 threads)
     - Stopped after 1 h 50 min in the router's third pass (575 markers after
       the second) on the DRT-1231 of run N, at the same pin:
       ``u_header_buffer.u_output.out_data[16]$_DFF_P_/SI does not have access
       point``. Removing the wires around the new cells does not give that pin
       an access point, so keeping wires was dropped.
   * - A fourth ECO stage (``flow/scripts/eco_vt.tcl``) on the rerouted
       database and its extraction: the cells of every path within 5 ps of a
       miss go from LVT to SLVT, whose layouts are the same, so no wire moves
     - On run P's final database and SPEF: 5 paths, 27 cells swapped in one
       round, setup at SS from -10.3 to +7.8 ps, hold unchanged (SS +13.0 ps,
       FF -1.3 ps with both modes merged).

The stage is now part of ``make eco``. The repair before the reroute also
keeps 20 ps of hold (was 10 ps), since the reroute took 11 ps of hold at FF in
run P.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on run R's layout, after the pending
list was brought to a partial run of the layout checks (structure, slack,
clocks, electrical, IR, routing) on the same layout, in which every row but
port skew had nothing left under it:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.070517 ns (at most 0.05714), u_header_buffer.stage_data[1]$_DFF_P_/CLK at 0.2756, mean 0.3461; 21 of 1319 port registers over
           fail port_skew/func/TT/core_clk: 0.062605 ns (at most 0.05714), u_header_buffer.u_output.out_data[510]$_DFF_P_/CLK at 0.3267, mean 0.2641; 2 of 1319 port registers over
           fail port_skew/func/FF/core_clk: 0.060987 ns (at most 0.05714), u_header_buffer.u_output.out_data[510]$_DFF_P_/CLK at 0.2791, mean 0.2181; 1 of 1319 port registers over
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF OPEN issue_unit (not signed off): 27 passed; open: clocks

.. list-table:: Runs P and R by the sign-off command
   :header-rows: 1

   * - Figure
     - Run P
     - Run R
   * - Setup WNS, func SS / TT / FF (ps)
     - -10.3 / +166.6 / +239.9
     - +8.4 / +153.1 / +228.4
   * - Hold WNS, func SS / TT / FF (ps)
     - +15.4 / +10.3 / +4.9
     - +33.5 / +25.6 / +14.5
   * - Slew at SS, pins over 320 ps
     - 8 (353.6 ps)
     - 0 (288.2 ps)
   * - Static drop, VDD / VSS
     - 3.40% / 3.06%
     - 1.03% / 0.74%
   * - Router markers
     - 6
     - 0
   * - Structure
     - 2 undriven pins, 2 nets with two drivers
     - clean
   * - Port-register skew, SS / TT / FF (ps, at most 57.1)
     - 68.0 / 59.0 / 53.0
     - 70.5 / 62.6 / 61.0
   * - Clock-pin slew at TT (ps)
     - 45.0
     - 42.1
   * - Placed cells, cell area
     - 66,276, 8,466 um2
     - 69,927, 8,786 um2
   * - Wire, power at TT
     - 620,127 um, 68.9 mW
     - 627,666 um, 68.9 mW

Port-register skew is the one open item. The smaller leaves cut the spread
of the header output registers, but the mean moved, and at SS the header
input stage registers (``u_header_buffer.stage_data``, behind the gate of
``stage_clock``) now arrive 70.5 ps before the mean of the port registers,
while ``out_data[510]`` stays the latest at TT and FF. Balancing the gated
subtrees of the port registers to the mean, by query in the clock tree
script, is the next step; it needs a run from the clock tree.

The plan's three timing risks, by ``make risk-paths`` on the final layout
(the flow's own timing at the slow corner without the sign-off's derates, in
which the worst path of the block reads +11.6 ps against the sign-off's
+8.4 ps):

.. list-table::
   :header-rows: 1

   * - Risk
     - Worst setup slack at SS (ps)
     - Path
   * - 4:1 bank select in the fetch read cycle
     - +622.2
     - ``u_fetch.u_inst_b0_lo`` read data to ``u_issue_register.issue_execute[61]``
   * - stall fan-out from the interlock
     - +189.3
     - ``u_issue_register.read_mask[98]`` to ``u_issue_register.issue_control[103]``
   * - crossbar across both arms, read side
     - +391.9
     - header window register to ``u_read_crossbar.values[0]``
   * - crossbar across both arms, write side
     - +108.1
     - ``u_modify1.write_offset[1]`` to a header window register

The worst path of the block (+8.4 ps at SS) runs from ``hdr_out_ready`` to
the enable of the header output staging gate, and none of the three risks
comes near it. Excerpts: ``runs/excerpts/run_R_eco.txt`` and
``runs/excerpts/run_R_signoff.txt``; runs/final.png is this run's layout.

Run S: the port registers' clock balanced in the ECO
----------------------------------------------------

Commit 356d01d, 12 threads, in the work tree, from run R's routed database
and its extraction: only the ECO's repair stage and the stages after it ran
again.

Diagnosis. ``make port-skew`` (flow/scripts/port_skew.tcl, a report) times
the port registers against the mean arrival of all 6,289 registers as the
sign-off's SDC helper measures it, midway between early and late. On run R's
final database with its SPEF it gave 70.5 ps at SS and 61.0 ps at FF, the
sign-off's figures to the tenth. By clock net:

.. code-block:: text

   slow: clknet_leaf_9_u_header_buffer.stage_clock             20 registers -70.5 to -69.6 ps
         clknet_leaf_26_u_header_buffer.u_output.output_clock  15 registers +54.0 to +64.2 ps
         clknet_leaf_25_u_header_buffer.stage_clock             3 registers -50.0 to -49.4 ps
         clknet_leaf_24_u_header_buffer.stage_clock            19 registers -47.1 to -45.0 ps

The header output's leaf 26 is late because its leaf buffer stands 75 um
from the branch buffer that drives it: the branch wire (213 um over 13 loads,
M4 and M5) gives that input 47 ps of wire delay and a 160 ps slew, and the
leaf buffer then takes 51 ps. The header input stage's leaves are early
because their gate's subtree is shallower than the free-running tree.

Where to fix it. On the tree's database (run R's 4_cts), the placement
estimate put eight of the stage registers' leaves 35 to 41 ps late at SS and
eleven 51 to 60 ps late at FF instead of early (the report lists the twelve
farthest clock nets). On the routed database, the same
estimate in place of the extraction put no port register more than 14.7 ps
late, leaf 26 included. The estimate sees neither cause. The extraction of
the routed database before the ECO and run R's final extraction agreed on
the worst figures to within 1.4 ps (70.4 against 70.5 ps at SS, 62.8
against 64.2 ps for leaf 26, 60.0 against 61.0 ps at FF), since the reroute
keeps each unchanged net's guide. So the balancing went into the ECO, on the
extraction.

Fix (flow/scripts/port_skew_lib.tcl, run by eco.tcl before the port
buffers). The clock net whose port registers lie farthest from the mean is
edited: an early leaf gets a delay stage (a BUFx4f or BUFx12 beside its
driver takes over its loads), a late leaf's driver is hung one level up or
given a repeater. Each candidate is judged by the estimate's change, added
to the extracted offsets, and taken only if no port register ends further
out than before and no clock pin of the group is over 50 ps. The rounds stop
when every port register is predicted within 35 ps. Nets that the ECO
changes now keep the placement estimate: spef_drop_nets.py leaves them out
of the extraction that is read again, where they had stale parasitics.

.. code-block:: text

   port skew before balancing: worst 70.4 ps over 1309 port registers
   round 1  stage_clock leaf 9      delay stage BUFx4f      62.7 ps predicted
   round 2  output_clock leaf 26    hung one level up       52.4 ps
   round 3  stage_clock leaf 25     delay stage BUFx4f      48.8 ps
   round 4  stage_clock leaf 24     delay stage BUFx4f      43.4 ps
   round 5  stage_clock leaf 26     delay stage BUFx12      43.1 ps
   round 6  stage_clock leaf 22     delay stage BUFx12      42.9 ps
   round 7  leaf 22's new net       second stage BUFx4f     36.8 ps
   rounds 8 to 10  stage_clock leaves 1, 27, 0, BUFx4f      34.4 ps

Result, by the sign-off command (``make signoff SIGNOFF_FLAGS=--record``):
every check passed except clocks, whose only failure was the pending row of
run R with nothing left under it. The row is removed.

.. list-table:: Runs R and S by the sign-off command
   :header-rows: 1

   * - Figure
     - Run R
     - Run S
   * - Port-register skew, SS / TT / FF (ps, at most 57.1)
     - 70.5 / 62.6 / 61.0
     - 52.7 / 39.2 / 32.3
   * - Setup, func, SS / TT / FF (ps)
     - +8.4 / +153.1 / +228.4
     - +4.7 / +154.3 / +226.1
   * - Setup, shift, SS / TT / FF (ps)
     - +244.9 / +444.9 / +553.6
     - +242.2 / +446.7 / +552.2
   * - Hold, both modes, SS / TT / FF (ps)
     - +33.5 / +25.6 / +14.5
     - +31.5 / +22.8 / +12.4
   * - Static drop, VDD / VSS
     - 1.03% / 0.74%
     - 1.03% (7.24 mV) / 0.74% (5.16 mV)
   * - Clock-pin slew at TT (ps, at most 60)
     - 42.1
     - 37.3
   * - Worst slew at SS (ps, at most 320); capacitance (fF, at most 23.04)
     - 288.2; 22.1
     - 288.2; 21.97
   * - Router markers; DRC and LVS
     - 0; clean
     - 0; clean
   * - Placed cells, cell area
     - 69,927, 8,786 um2
     - 69,977, 8,792 um2
   * - Wire, power at TT
     - 627,666 um, 68.9 mW
     - 627,755 um, 68.9 mW

The prediction was wrong in one place. Hanging leaf 26 one level up was
predicted to bring its registers within 14 ps of the mean; extracted, they
came 52.7 ps early at SS (out_data[506]). The estimate prices the branch
wire that the edit removes at a fraction of its extracted delay, so it
under-counted the gain by about 65 ps. The result is within the limit with
4.4 ps to spare at SS, and the rest of the port registers lie within 33 ps.
A repeater on the branch instead of the skip, or a second round of the ECO
on the rerouted extraction, would leave more margin; neither was run.

Setup at SS fell from +8.4 to +4.7 ps: the worst path now runs from
``u_modify1.write_offset[1]`` to the enable of a header window gate (the
flow's timing at SS, +6.6 ps), where the ECO's setup repair ended at
+22.2 ps on its estimate. The own checks of ``make signoff`` all passed.

.. list-table:: The plan's three timing risks on run S's layout (make risk-paths, the flow's timing at SS without derates)
   :header-rows: 1

   * - Risk
     - Worst setup slack at SS (ps)
   * - 4:1 bank select in the fetch read cycle
     - +621.4
   * - stall fan-out from the interlock
     - +186.2
   * - crossbar across both arms, read side
     - +388.2
   * - crossbar across both arms, write side
     - +110.4

Excerpts: ``runs/excerpts/run_S_eco.txt`` (the ECO's report with every
candidate, the port-skew report and the risk paths) and
``runs/excerpts/run_S_signoff.txt``; runs/final.png is this run's layout.

Run T: the clean rebuild, SIGNOFF PASS
--------------------------------------

Commit 92fde68 (run S's flow, with run R's pending row removed and run S's
figures in runs/signoff.csv), cloned next to the working checkout so that the
locked limits are compared, with build/ an empty link to a cache folder, and
one ``make signoff`` from synthesis at 12 threads: 2 h 48 min to the end of
the own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS issue_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff-run (864 s)
   ...
   7 passed, 0 failed

The rebuild is run S's layout: global route ended at the same slack with
the same 1,431 hold buffers as run R's, the ECO's report (every balancing
candidate included) is the same line for line but for the checkout's path,
the final DEF and netlist are identical files, the SPEF is the same but for
its date line, and the GDS differs in 1,080 bytes, which were not traced
(GDS records carry dates); all 118 figures of the sign-off's report equal run S's
but the RTL simulation's wall time. The record check compared the run with
run S's recorded figures and passed. The checks not applicable are the
configuration's (nothing frozen, no antenna rules in the kit, no rebuilt
view, no hardened macro, no planted fault), and the sign-off's notes stand as
they were in run S: the DRC deck ran on 69 of the die's 345 windows, the
equivalence check compared with ``scan_en`` at 0, LVS traced wires to pins
without device extraction, and every figure through an SRAM is an estimate.

Excerpt: ``runs/excerpts/run_T_signoff.txt``. The layout is run S's, and so
is runs/final.png.
