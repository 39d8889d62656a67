Recovery: the hold buffers on the scan paths
============================================

Release 1.1 takes out most of the hold buffers that release 1.0 put on the
scan paths, with the RTL frozen, the outline and pins unchanged, and only the
flow changed. This record gives the diagnosis on release 1.0's databases, the
derivation of how many scan hops must still take a buffer, the fixes, and
the run that carries them.

Diagnosis on release 1.0
------------------------

The databases are run U's (a clean rebuild of run T whose final DEF and
netlist are run T's files): after the tree (``4_cts.odb``), after global
route (``5_1_grt.odb``), before the ECO (``5_3_fillcell.odb`` with its
extraction ``5_4_eco.spef``) and final (``6_final.odb`` with
``6_final.spef``). ``make hold-survey`` (``flow/scripts/hold_survey.tcl``)
lists every hold buffer (an instance the repair named ``hold<N>``) and every
scan hop: the path from a scan flop's QN, or a scan_in port, to the next scan
flop's SI, through any buffers. A hold buffer that lies on a scan hop fixes
that hop; the others fix functional paths. ``scripts/hold_survey.py``
summarizes the hops. With ``SURVEY_STRIP=1`` the survey takes every hold
buffer out of the netlist in its own session before timing, which gives the
slack that the repair after the tree started from.

The hold slack is taken as the flow's repair reads it: the functional SDC
with ``scan_en`` and ``test_mode`` left free, so that the SI checks of shift
mode are timed, propagated clocks, at the fast corner (FF, 0.77 V, 0 C) with
the block's derates. Shift mode's own SDC (both controls held at 1) could not
be used for this: read in an OpenROAD session, it left every path launched
behind a clock gate untimed (``report_checks`` finds no path from such a
flop), while the sign-off's own shift-mode timing reports those paths. The
clock arrival is the sign-off's measure (``::clock_arrival::latencies``,
midway between early and late).

Where the hold buffers are
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage (run U)
     - Hold buffers
     - On scan hops
     - On functional paths
     - Cells
   * - After the tree (repair, 15 ps margin, placement estimate)
     - 9,106
     - 5,940
     - 3,166
     - BUFx2 only
   * - After global route (repair, 15 ps margin)
     - 10,537
     - 6,813
     - 3,724
     - BUFx2 only
   * - Final (ECO repair, 20 ps margin, extraction)
     - 13,375
     - 8,957
     - 4,418
     - 10,537 BUFx2, 2,838 HB4xp67

Release 1.0's documents called all 9,106 buffers of the tree stage "hold
buffers on scan paths"; 5,940 of them are, and the final layout has 8,957
on scan hops. The figure that release 1.1 is judged against is the final
layout's, 8,957.

The tree and global-route stages repair with ``BUFx2`` alone: the
platform's dont-use list (``*xp*_ASAP7*``) drops the kit's ``HB1xp67`` to
``HB4xp67`` hold cells. The ECO's repair runs in a session of the flow's
``run`` step, which does not apply the dont-use list, and there the repair
chose ``HB4xp67`` for all 2,838 buffers it inserted (its log's count, "42",
is a counter that wrapped; the database holds 2,838 new ``hold<N>``
instances). Those cells passed every check of release 1.0's sign-off.

Scan hops by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~

At the tree, with the hold buffers taken out (``4_cts.odb``,
``SURVEY_STRIP=1``). Branches: ``free`` is core_clk through buffers alone,
``gated`` is behind one of the RTL's clock gates, ``cfg`` is cfg_clk; no
scan flop hangs on an SRAM's clock buffer. Slack and arrival difference
(capture minus launch) at FF, as 0th / 10th / 50th / 90th / 100th
percentiles.

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - Leaf
     - Hops
     - With a buffer
     - Buffers
     - Length (um, 50th / 100th)
     - Slack before repair (ps)
     - Arrival difference (ps)
   * - gated, gated
     - other
     - 3,732
     - 2,952
     - 5,144
     - 3.7 / 87.2
     - -103.7 / -30.4 / 8.7 / 23.4 / 118.5
     - -103.8 / -23.1 / 0.0 / 23.4 / 104.1
   * - gated, gated
     - same
     - 1,037
     - 29
     - 29
     - 2.1 / 14.2
     - 14.4 / 15.8 / 19.3 / 27.3 / 45.9
     - -1.8 / -0.2 / 0.0 / 0.2 / 2.6
   * - free, free
     - other
     - 632
     - 274
     - 299
     - 3.8 / 55.6
     - -20.0 / 0.1 / 13.6 / 31.4 / 58.0
     - -28.8 / -9.2 / 0.0 / 9.5 / 29.1
   * - free, free
     - same
     - 564
     - 1
     - 1
     - 2.1 / 10.6
     - 15.1 / 16.8 / 22.1 / 36.6 / 49.4
     - -1.1 / -0.2 / 0.0 / 0.2 / 1.0
   * - gated, free
     - other
     - 95
     - 92
     - 252
     - 4.6 / 64.6
     - -42.8 / -28.2 / -15.2 / 11.3 / 59.8
     - -48.6 / -26.9 / 1.6 / 15.6 / 31.7
   * - free, gated
     - other
     - 94
     - 77
     - 169
     - 5.1 / 71.9
     - -61.9 / -32.9 / -10.8 / 14.2 / 38.6
     - -31.7 / -16.5 / -1.7 / 29.1 / 48.9
   * - cfg, cfg
     - other
     - 80
     - 27
     - 27
     - 3.2 / 38.1
     - 2.8 / 9.3 / 16.0 / 27.6 / 51.5
     - -9.4 / -3.2 / 0.0 / 3.1 / 10.8
   * - cfg, cfg
     - same
     - 41
     - 0
     - 0
     - 1.8 / 6.3
     - 16.0 / 16.6 / 30.0 / 40.6 / 44.1
     - -0.6 / -0.1 / 0.0 / 0.1 / 0.5
   * - scan_in port
     - 
     - 9
     - 6
     - 19
     - 131.2 / 239.5
     - -92.7 to 50.4
     - 

Hold buffers per hop at the tree: none on 2,826 hops, one on 2,275, two on
481, three on 336, four on 192, five on 119 and six or more on 55; on the
final layout: none on 1,438, one on 2,914, two on 891, three on 468, four on
269, five on 123, six or more on 181.

The cause
~~~~~~~~~

- The chains are stitched after global placement in a snake over 10.8 um
  bands, before the tree exists. Only 1,642 of the 6,284 hops stay on their
  clock leaf (the tree has 549 leaves of scan flops); the other 4,642 join
  two leaves, most often in different gated subtrees. Those hops take 5,864
  of the 5,940 scan buffers of the tree stage.
- A hop between leaves loses hold twice. Its capture leaf may be clocked
  later than its launch leaf: between gated leaves the difference spans
  -104 to +104 ps at FF. And where the two clock paths part near the root,
  the derates (5% early on the launch path, 5% late on the capture path)
  leave pessimism that the common path does not remove: with launch and
  capture clocked at the same mean time, 10% of all hops still had less
  than -8.8 ps.
- A hop on its own leaf has 14.4 ps or more at FF before any repair (below).
  The tree stage's 15 ps margin buffered 30 of the 1,642 such hops; the
  ECO's 20 ps margin then buffered 795 more of them (569 gated, 226 free),
  and 2,838 buffers in all.

How many hops must still take a buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the kit's Liberty at FF (``asap7sc7p5t_SEQ_LVT_FF``), for ``SDFHx1``
(6,112 of the 6,284 scan flops):

- clock to QN, falling, at a 10 to 20 ps clock slew and 1.44 fF: 30.8 to
  32.6 ps; with the 5% early derate 29.2 to 31.0 ps (rising: 32.6 to 34.3
  ps);
- SI hold time, at a 10 ps SI slew and a 10 to 20 ps clock slew: at most
  6.8 ps (SI falling with D low), -3.1 to 3.5 ps in the other cases;
- the clock uncertainty for hold: 8 ps.

A hop whose flops are clocked together therefore has about 29.2 - 6.8 - 8 =
14.4 ps at the lightest load, and more with the QN net's functional load.
The measured same-leaf hops agree: 14.1 ps at the 0th percentile, 14.9 at
the 1st, 20.6 at the 50th (``5_3_fillcell`` with its extraction). Within one
leaf the arrivals of two flops differ by at most 3.5 ps at FF, at the 1st
and 99th percentiles by 0.5 ps.

The margin each purpose needs: the top needs 10 ps at FF; the reroute after
the ECO moved the data side of scan hops that kept their buffers by -1.9 ps
at the 1st percentile and -5.9 ps at the 0.1th (between the two
extractions of run U, taking out the change of the clock arrivals); so the
ECO repairs to 15 ps. A hop that stays on its leaf needs a buffer when its
slack at the arrival spread is below 15 ps: with 14.4 ps at the lightest
load and 0.5 to 3.5 ps of spread, every lightly loaded hop is at risk, and
the measured share of same-leaf hops below 15 ps is 3.1% (51 of 1,642).
Once the chains follow the tree, a chain of 6,284 flops over 549 leaves
changes leaf at least 540 times (549 less the nine chain starts). A hop
that changes to a sibling leaf keeps the clock path to the parent common
and loses the derates over the last level only (the leaf buffer's 40 to 50
ps, 4 to 5 ps of pessimism), which leaves it 10 to 15 ps, so at the 15 ps
margin it may take one buffer; the bound counts one for each. With the nine
scan_in hops (a port to a flop clocked up to 50 ps after the mean arrival,
two to four buffers each):

    3.1% of 5,735 hops on their own leaf + 540 leaf changes + 9 x 3
    = 178 + 540 + 27, at most about 745 buffers

The floor is therefore at most about 750 buffers, below the target of
1,800 (80% down from 8,957 is 1,791), so the target stays at 1,800.

The fixes
---------

Every fix that the diagnosis justified went into one run from the
floorplan; the floorplan and placement stages are release 1.0's (their
inputs did not change, and run W rebuilt them).

- **Chains ordered again along the tree** (``flow/scripts/scan_reorder.tcl``
  and ``scan_order.py``, in the tree stage's hook ``cts_repair.tcl``, after
  the SRAMs' clock buffers and before any repair). The chains stitched after
  global placement are read from their scan_in ports; each scan flop's path
  in the built tree (the buffers and clock gates from the port to its leaf)
  and its arrival at FF go to ``scan_order.py``, which walks each clock's tree
  depth first: a leaf's flops nearest first from the previous flop, then the
  sibling leaves, then the parent's siblings, each node's subtrees taken
  latest mean arrival first. The sequence is cut into 8 chains on core_clk
  (770 or 771 flops) and 1 on cfg_clk (122), on the same scan ports and
  their port buffers; only SI pins and the scan_out buffers' inputs move. A
  first try ordered the flops by arrival alone (nearest flop among those
  within 3 ps of the latest left, run V's first tree): it inserted 5,797 hold
  buffers, 2,449 on scan hops, because 2,251 of its hops joined leaves of
  different gated subtrees at equal arrival and lost the derates' pessimism
  over their separate clock paths (10th percentile -3.9 ps before repair).
- **Hold margins by purpose.** The tree and global-route stages keep 15 ps
  (the estimate's movement to the extraction on same-leaf hops: -0.9 ps at
  the 10th percentile, -3.8 ps at the 1st). The ECO, on the extraction,
  repairs to 15 ps (10 ps for the top plus the reroute's measured movement,
  -5.9 ps at the 0.1th percentile) instead of 20 ps, and to 22 ps on the clock
  pins of registers whose arrival its own clock edits moved by more than 1 ps
  (a pin-based hold uncertainty for that repair only), since those new clock
  wires are priced by the estimate until they are routed: 1.0's reroute moved
  hops into such leaves by up to 29 ps, and 1.0's worst hold path at FF (12.4
  ps, ``u_output.out_data[11]``) ends on one. Tried alone on run U's routed
  database (the ECO's repair step only), the new margins inserted 1,203 hold
  buffers instead of 2,838, and left 7,456 on scan hops: the margin alone is
  not the fix.
- **A repeater for far SRAM clock buffers** (``cts_repair.tcl``). With the
  chains reordered and nothing else changed, global route came out at -40.0
  ps of setup at SS (run V, second global route; 1.0: +7.5 ps). The worst
  path runs from the mask table's SRAM ``u_mask_b0_hi`` into the metadata
  select, and its launch was 67.6 ps later than in 1.0: the branch net
  ``clknet_3_4_0_core_clk_regs`` runs from its driver at (125, 42) um to the
  four mask-table SRAMs' own clock buffers, 53 to 84 um away, and its wire
  to the farthest took 103.6 ps with a 310.8 ps slew instead of 50.6 ps and
  153.6 ps in 1.0. The net's global route had moved from M6 and M7 to M4 and
  M5 (guides: M5 57 um, M6 9 um; 1.0: M5 34 um, M6 34 um, M7 25 um). Such a
  wire's delay follows the router's layer choice. Three ways were tried on
  release 1.0's placement with the new chains, by global route and timing
  before repair: a hook that sets the clock layers to M4 to M7 again gave
  the same routes (they were already in force); clock nets on M5 to M7 made
  it worse (worst setup -346.7 ps against -239.1 ps); clock nets on M2 to M7
  made it better (-135.7 ps), but it moves every clock net to the signal
  layers, and its effect on the tree's skew and on detailed routing was not
  judged; and a repeater for
  each branch net's far SRAM buffers, halfway between the driver and their
  centroid, gave -176.8 ps (a repeater for each far buffer: -227.5 ps). The
  last is the fix: SRAM buffers more than 40 um from their branch driver
  share a repeater, the tree's leaf buffer cell, on a net of their own (four
  repeaters, for 10 of the 13 SRAMs).
- **Delay cells.** Not changed: the tree and global-route stages keep the
  platform's dont-use list (``BUFx2`` for hold), and the ECO keeps using
  ``HB4xp67``, which passed release 1.0's sign-off.

Run V: the tree and global route, judged before routing
-------------------------------------------------------

Run V is the working checkout's back end from release 1.0's placement
(``3_place.odb`` is the same file as run U's), at 12 threads, taken to
global route three times. The hold buffers are the survey's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run U (release 1.0)
     - V1: chains by arrival
     - V2: chains along the tree (c19bdc4)
     - V3: and the SRAM repeaters (1b5175e)
   * - Tree: hold buffers (scan / functional)
     - 9,106 (5,940 / 3,166)
     - 5,797 (2,449 / 3,348)
     - 3,716 (277 / 3,439)
     - 3,822 (275 / 3,547)
   * - Global route: hold buffers added
     - 1,431
     - not run
     - 1,116
     - 413
   * - Global route: hold buffers (scan / functional)
     - 10,537 (6,813 / 3,724)
     - 
     - 
     - 4,235 (360 / 3,875)
   * - Global route: setup WNS at SS, hold WNS at FF (ps)
     - +7.5, +14.9
     - 
     - -40.0, -2.7
     - +7.2, +12.4
   * - Global route: overflow, wire length
     - 0, 741,001 um
     - 
     - 0, 741,048 um
     - 0, 742,589 um

V1 ordered each clock's flops by arrival alone (the nearest flop among those
within 3 ps of the latest one left), with a version of ``scan_order.py`` that
was never committed (c19bdc4 replaced it); it was judged at the tree and not
taken further. V2's global route is the one the SRAM repeaters answer. V3 is the
flow that run W rebuilt from a clean clone.

Run W: the clean rebuild at 1b5175e, SIGNOFF FAIL
-------------------------------------------------

A clean clone of commit 1b5175e, made next to the working checkout so that
the lock is compared, with build/ an empty link to a cache folder, ran
``make signoff SIGNOFF_FLAGS=--record`` at the flow's 12 threads: from
synthesis at 07:34 to GDS at 10:11, then the sign-off command and the own
checks. (Two earlier starts of the same clone, at c19bdc4 and 6239dd5, were
stopped before routing: the first for run V2's global route, the second
because it was started in the same process group as a working run and was
stopped with it.)

.. list-table::
   :header-rows: 1

   * - Stage
     - Run U (release 1.0)
     - Run W
   * - Tree: hold buffers (scan / functional)
     - 9,106 (5,940 / 3,166)
     - 3,822 (275 / 3,547)
   * - Global route: hold buffers; setup at SS, hold at FF (flow's estimate)
     - 10,537; +7.5, +14.9 ps
     - 4,235; +7.2, +12.4 ps
   * - ECO: port registers from the mean, before and predicted after
     - (run S) 70.5 and 35 ps
     - 69.7 and 34.2 ps, in six rounds
   * - ECO: hold repair
     - 20 ps on every path; 2,838 HB4xp67
     - 15 ps, and 22 ps on 228 register clock pins behind its clock edits;
       927 HB4xp67
   * - ECO: setup at SS, hold at FF on its estimate
     - 
     - +24.1, +15.0 ps
   * - Final: hold buffers (scan / functional / all)
     - 8,957 / 4,418 / 13,375
     - 624 / 4,538 / 5,162
   * - Final: port registers from the mean, flow's report on the extraction
     - 52.7 ps at SS (sign-off)
     - 34.8 ps at SS, 32.9 ps at FF (``make port-skew``)

The ECO's balancing predicted 34.2 ps for the worst port register, and the
extraction of the routed block gave 34.8 ps at SS (release 1.0's prediction
missed by about 65 ps on one leaf). The reroute of the ECO converged to 0
router markers.

The sign-off failed on function: ``equiv`` and ``rtl`` found 1 of 804
outputs (``hdr_out_data[454]``), 7 of 6,289 registers and 12 of 918 SRAM
inputs (``wd_in[55]`` of all twelve 128x64 macros) different from the
synthesized netlist and the RTL, and ``gatesim`` failed 12 of its 24 runs;
``power`` and ``ir`` failed with them. The other 23 checks passed, among
them slack (36 of 36), electrical, clocks, routing, DRC and LVS, but on a
netlist that is wrong at those nets they count for nothing.

The cause was the reorder's handling of the chains' ends. On seven of the
nine chains the placement had put a buffer between the last flop and its
scan_out port, and that buffer's net also fed logic (for chain 7 the last
flop was ``u_config_port.store_data[55]``, whose buffered net also carries
write data bit 55 to every SRAM). The reorder moved that buffer's input to
the new last flop, so the logic on the buffer's net followed the scan path.
bdc25c8 moves such functional loads to the buffer's input net first, and the
reorder now compares, for every input pin that is not an SI and every output
port but scan_out, the first non-buffer driver behind it before and after
restitching, and stops the flow (FLW 1413) on any difference. On release
1.0's tree (run U's ``4_cts.odb``) ``make scan-order-check`` passes (8
functional loads moved off the scan_out paths, 147,521 unchanged), and
``make scan-order-fault``, the old handling, is stopped on 7 loads, the
registers that run W's equivalence check named.

Run W's build folder was emptied by the start of run X before its sign-off
report was read, so its slack, power, drop and wire-length figures were not
kept; the figures above are those read from its logs and its own surveys
before that.

Run X: the clean rebuild at bdc25c8
-----------------------------------

A clean clone of commit bdc25c8, made the same way, started ``make signoff
SIGNOFF_FLAGS=--record`` at 10:26. Its tree stage passed the new check (7
functional loads moved off the scan_out paths, 147,518 unchanged) and left
3,826 hold buffers, 275 on scan hops. Its global route (10:53) inserted 701
hold buffers and came out at -11.5 ps of setup at SS (three endpoints,
-14.0 ps in all) and +14.9 ps of hold at FF. The worst path is again the
mask table's read into the metadata select: ``u_mask_b0_lo`` is clocked at
474.0 ps at SS through the new repeater (83.1 ps with its input wire) and its
own buffer (56.4 ps), against 444.8 ps for ``u_mask_b0_hi`` in release 1.0.
Only the seven moved loads differ between runs W and X before global route,
so run W's +7.2 ps and run X's -11.5 ps are the spread of the global route
on this path; run W's ECO repaired -16.9 ps on the extraction to +24.1 ps on
its estimate. The repeater shortened the SRAMs' branch wire but left their
clock 30 ps later than release 1.0's. A probe on run V3's tree (the working
checkout, global route and timing before repair, at 3 threads while run X
routed) hung the four repeaters one level up, on the nets of
``clkbuf_1_0_0_core_clk_regs`` and ``clkbuf_1_1_0_core_clk_regs``, as the
ECO's port-register balancing does for late leaves: ``u_mask_b0_lo`` was
clocked at 395.5 ps instead of 469.1 ps, and the worst setup before repair
went from -158.6 ps to -129.1 ps (total -6,466 ps to -4,062 ps). It was not
taken through the repair or into the flow: the SRAMs would then be clocked
about 50 ps before release 1.0's, which moves setup into the SRAMs and hold
out of them, and this session had no time for a run that judges that.

Detailed routing ended at 0 router markers, and the ECO's repair
(12:10) started from -6.8 ps of setup at SS and -5.0 ps of hold at FF on the
extraction (run W: -16.9 and -7.0), balanced the port registers in seven
rounds to a predicted 33.3 ps, repaired hold to 15 ps with 7 ps more on 233
register clock pins, and ended at +20.0 ps of setup and +15.0 ps of hold on
its estimate, with 2,007 nets to route again. Run X was stopped there, at
12:11, before the ECO's reroute, to land between runs.

Run X resumed: the first sign-off, SIGNOFF FAIL on slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was brought to commit 2cf007c, which changed only documents,
and ``make signoff SIGNOFF_FLAGS=--record`` resumed at 12:35 from its saved
ECO database: the flow's stages keep checksums of their inputs or depend on
their scripts, and none had changed, so only the ECO's reroute and the later
stages ran. The reroute reached 0 markers in its seventh pass. On its
extraction the flow read -6.1 ps of setup at SS and -12.1 ps of hold at FF
(run U: +6.6 and -1.6), and the threshold swaps took setup to -2.1 ps. The
sign-off (14:03, ``runs/excerpts/run_X1_signoff.txt``) failed on slack alone,
with the other 27 checks and the six own checks passing:

- setup at SS in func: -2.85 ps, ``hdr_out_ready`` into the enable of the
  header output's staging clock gate (2 endpoints);
- hold at FF in both modes: -12.1 ps, ``issue_control[117]`` into the chip
  enable of the mask table's ``u_mask_b0_lo`` (and -11.3 ps into
  ``u_mask_b0_hi``).

Two causes, both read from the paths:

- The full reroute moves every net, clock nets too. The mask table's SRAMs
  are clocked through the SRAM repeater (59.2 ps at FF, driving four SRAM
  buffers over long wires), 88 ps after the launching register, and their
  chip-enable hold went from the ECO's estimate of +15.0 ps to -12.1 ps once
  routed. Release 1.0's ECO had 20 ps of margin there; the new 15 ps margin
  was set from the scan hops' measured movement, and these SRAM inputs moved
  further.
- The flow's sessions read the constraints before any extraction and with
  both corners loaded, so ``at_mean_arrival`` picked another reference
  register for the ports than the sign-off, which picks one corner at a time
  on its extraction. For ``hdr_out_ready`` the flow's register
  (``u_header_buffer.u_output.out_data[192]``) was clocked 10.2 ps earlier at
  SS than the sign-off's (``u_issue_register.execute_fields[95]``), and the
  flow read +7.4 ps where the sign-off read -2.85 ps. The gate's enable came
  over a 31 fF wire from a NAND2x2 at a 252 ps slew, with 58.9 ps of wire and
  a 58.7 ps setup time at the gate.

The ECO's last step
~~~~~~~~~~~~~~~~~~~

A fifth ECO step (``flow/scripts/eco_fix.tcl``, after the threshold swaps)
repairs the endpoints left under 10 ps of setup at SS and 12 ps of hold at
FF on the rerouted database's extraction, and routes only the nets whose
pins changed, so every other wire and its extraction stay as they were:

- a pick phase writes the flow's constraints with every port's max delay
  timed from the register nearest the slow corner's mean and every min delay
  from the one nearest the fast corner's, picked on the extraction as the
  sign-off does; on run X's database the flow then read -2.9 ps on the
  staging gate, as the sign-off did, and +11.5 ps of hold on
  ``cfg_addr[12]`` (sign-off: +11.4);
- setup paths from ``scan_en`` and ``test_mode``, which the sign-off holds
  constant in both modes, are left out of the setup repair;
- an endpoint under the margin gets a buffer beside a weak driver (a logic
  cell whose load sees over 150 ps of slew), then sizing and threshold
  swaps without the resizer's buffering (which stopped on RSZ-0074 on the
  routed database in the first try), then hold repair;
- the new and resized cells are legalized with every other cell locked and a
  site of padding on each side;
- the router stopped twice on a pin without an access point (DRT-1231, an
  SE pin of ``u_metadata.u_output.staging_data[177]``); the step now runs
  again, up to four times, with the nets of each such cell routed again too.

The first tries of the step (commits ac2de35, 7adc8a2) stopped on these:
RSZ-0074 and then DRT-1231, a pin name with escapes taken out, and once a
trial session of the same step in the same results folder overwrote the
run's reduced SPEF file mid-run. Each try restarted from the saved database
of the threshold swaps; only the last (39a7030) made the layout below.

Run X's second sign-off: SIGNOFF PASS, setup short of release 1.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 39a7030 the step's first attempt stopped on DRT-1231 at the same
SE pin, and the second, with that cell's five nets routed again too,
routed in 26 minutes to 0 markers (the router's passes read 790, 519, 519,
5, 3, 3 and 0 markers). The step added or changed 11 cells: two buffers
beside weak drivers (on the staging gate's enable, and on a net of the
metadata select's path), three hold buffers and six cells resized or
swapped, and routed 65 nets again. On its extraction the flow read +3.0 ps of setup at SS and +11.1
ps of hold at FF. ``make signoff SIGNOFF_FLAGS=--record`` (16:35) gave
``SIGNOFF PASS``: 28 checks passed (the record check wrote the figures and
compared nothing), 6 not applicable, and all 7 own checks passed
(``runs/excerpts/run_X2_signoff.txt``). The hold survey of the final layout
is ``make hold-survey SURVEY_STAGE=6_final SURVEY_SPEF=6_final.spef``.

The layout picture of run X2 is ``runs/final_run_X2.png``
(``flow/scripts/layout_image.tcl`` on its final database). Before and after,
from each run's ``report.json`` and final hold survey, written by
``scripts/release_table.py`` (which stops with status 2, and no table, on a
report without ``power_mw`` or a survey without its scan-hop line; both were
tried):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run U)
     - Run X, second sign-off (39a7030)
   * - Sign-off verdict
     - PASS
     - PASS
   * - Placed cells
     - 69,977
     - 62,158
   * - Cell area (um2)
     - 8,791.7
     - 8,179.9
   * - Hold buffers, all
     - 13,375
     - 5,445
   * - Hold buffers on scan hops
     - 8,957
     - 644
   * - Hold buffers on functional paths
     - 4,418
     - 4,801
   * - Power at TT, sustained workload (mW)
     - 68.90
     - 68.83
   * - Power without the SRAMs (mW)
     - 11.77
     - 11.70
   * - Clock power (mW)
     - 3.07
     - 3.11
   * - Leakage (mW)
     - 1.81
     - 1.81
   * - Setup, func, SS / TT / FF (ps)
     - +4.7 / +154.3 / +226.1
     - +3.0 / +153.9 / +228.1
   * - Setup, shift, SS / TT / FF (ps)
     - +242.2 / +446.7 / +552.2
     - +275.4 / +466.9 / +574.1
   * - Hold, func, SS / TT / FF (ps)
     - +31.5 / +22.8 / +12.4
     - +34.3 / +22.1 / +11.1
   * - Hold, shift, SS / TT / FF (ps)
     - +31.5 / +22.8 / +12.4
     - +34.3 / +22.1 / +11.1
   * - Port-register skew of core_clk, SS / TT / FF (ps)
     - 52.7 / 39.2 / 32.3
     - 34.0 / 24.3 / 24.1
   * - Clock slew, worst (ps)
     - 37.3
     - 53.2
   * - Static drop on VDD (% of VDD)
     - 1.034 (7.24 mV)
     - 1.034 (7.24 mV)
   * - Wire length (um)
     - 627,755
     - 624,772
   * - Vias
     - 858,596
     - 833,586
   * - Router markers
     - 0
     - 0
   * - DRC violations
     - 0
     - 0


Against the targets of release 1.1:

- hold buffers on scan hops: 644, at most 1,800 (down 92.8% from 8,957); met;
- placed cells 62,158 against 69,977, cell area 8,179.9 um2 against 8,791.7;
  power 68.83 mW against 68.90 mW, and 11.70 mW against 11.77 mW without the
  SRAMs (the SRAMs' 57.13 mW is the same); all down, met;
- hold at FF +11.1 ps in both modes (at least +10), port registers 34.0 ps
  from the mean at SS, 24.3 at TT and 24.1 at FF (at most 52.7), no router
  marker, DRC and LVS clean, drop 1.034% on VDD (release 1.0's figure), SLVT
  share and scan shift passing: met;
- setup at SS in func **+3.0 ps against release 1.0's +4.7 ps: missed by 1.7
  ps**. The path is the mask table's read into the metadata select
  (``u_mask_b0_hi`` ``rd_out[5]`` to ``u_metadata.gen_select[1].value[31]``),
  the same path that global route and the first sign-off named; the fix
  step's sizing took it to +10.4 ps on its estimate, and the routed wires of
  the resized cells gave back 7.4 ps.

Other figures that moved: the worst clock-pin slew is 53.2 ps at TT (limit
60; release 1.0: 37.3), at ``u_header_buffer.u_output.out_data[510]``, a
header output register on the leaf that the ECO's port-register balancing
hung behind a new buffer; functional hold buffers went from 4,418 to 4,801;
wire length fell by 0.5% and vias by 2.9%. The ECO's balancing predicted the
port registers within 33.3 ps of the mean; the sign-off's extraction gives
34.0 ps at SS (release 1.0's prediction missed by about 65 ps on one leaf).

Run X3: a larger setup margin in the last step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 7.4 ps that the routed wires gave back looked like a measurable bias of
the repair's estimate, so commit 06ca5b7 set the step's setup margin to
17 ps (10 ps plus 7.4 ps) and kept the pins found without an access point
in the build folder, so that the step's first attempt routed the same five
nets again at once. The step resized or added 22 cells (four buffers beside
weak drivers, three hold buffers, fifteen cells resized or swapped) and
routed 104 nets again, reaching +17.3 ps on its estimate; routed (0 markers,
after 953, 541, 523 and 8), the same path read +0.1 ps at SS on the flow's
extraction. Its sign-off (``runs/excerpts/run_X3_signoff.txt``) gave
``SIGNOFF PASS`` with +0.1 ps of setup at SS in func (every other figure
within 0.3 ps or two cells of run X2's) and all 7 own checks passing. The estimate of the resized cells' nets is not a
fixed bias: the more the repair sizes on this path, the more the routed
wires give back, so the margin went back to 10 ps (run X2's flow) at the
head of main.

What is left
~~~~~~~~~~~~

Release 1.1 is not made: run X2, the best layout of main's flow, passed the
sign-off and met every target of the release but setup at SS, +3.0 ps
against release 1.0's +4.7 ps. Release 1.0.1 stays the release. The path
that binds is the mask table's read into the metadata select, and its
cause is the SRAMs' clock: the mask table's SRAMs are clocked through the
SRAM repeater about 30 ps later than in release 1.0 (at global route,
``u_mask_b0_lo`` at 474.0 ps at SS, against 444.8 ps for release 1.0's
worst-path SRAM ``u_mask_b0_hi``), which the sizing of the last ECO step does
not buy back on routed wires. The probe above that hung the repeaters one level up
clocked the mask SRAMs 74 ps earlier at the tree; that needs a run from the
tree, with the SRAMs' input hold and the read paths out of them judged at
global route, and was not run. Not done for this release, because no layout
qualified: ``make views``, the LEF comparison with release 1.0
(``make views-pins``), ``signoff run --release`` and the tag.
