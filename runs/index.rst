Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in mode ``func``, with the flow's placement
parasitics and ideal clocks unless a row says otherwise. Hold is the worst hold
slack. Area is standard cells plus macros: from Liberty at synthesis for runs
B to G, from the database at the stage reached for runs H onward. From run M
on, timing is the sign-off command's, on extracted parasitics, in both modes
at SS, TT and FF; WNS and TNS are setup at SS, hold the worst of any corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - B
     - 672970c (WINDOW_BYTES 128)
     - synthesis
     -
     -
     -
     -
     -
     - 11,913
     - trial_synthesis.rst
   * - C
     - 672970c
     - global placement, stopped
     -
     -
     -
     -
     -
     - 11,913
     - placement.rst
   * - D
     - 672970c
     - detailed placement
     - -151.2
     - -1,303
     - +4.7
     -
     -
     - 11,913
     - placement.rst
   * - E
     - eff795e (WINDOW_BYTES 112)
     - detailed placement, stale outline
     -
     -
     -
     -
     -
     - 11,162
     - placement.rst
   * - F, G
     - 285e178
     - detailed placement
     - +56.1
     - 0
     - +8.9
     - 0.194 (placer)
     -
     - 11,162
     - placement.rst
   * - H
     - 7f199e6
     - clock tree
     - -7.9 (both corners)
     - -7.9
     - -106.4
     -
     -
     - 12,905
     - clock_tree.rst
   * - J
     - 7f199e6
     - global route
     - -262.1
     - -16,694
     - -195.0 (FF)
     - 0
     -
     - 12,905
     - clock_tree.rst
   * - K
     - c4e081d
     - clock tree (a buffer for each SRAM)
     - -11.1 (both corners)
     - -11.1
     - +13.1
     -
     -
     - 12,775
     - back_end.rst
   * - L
     - c4e081d
     - global route, repaired
     - -2.5
     - -2.5
     - -22.2 (FF)
     - 0
     -
     - 12,917
     - back_end.rst
   * - M
     - 7f199e6 (run J routed)
     - GDS, sign-off run (extracted)
     - -283.8
     - -14,506
     - -194.2 (FF)
     - 0
     - 6 (router), 0 (kit rules)
     - 12,793
     - back_end.rst
   * - N
     - c4e081d
     - GDS, sign-off run (extracted); ECO trial stopped
     - -23.5
     - -24.5
     - -20.6 (FF)
     - 0
     - 6 (router), 0 (kit rules)
     - 12,804
     - back_end.rst
   * - O
     - c8aad3a (clean checkout)
     - make signoff in one go: GDS, sign-off run (extracted)
     - -23.5
     - -24.5
     - -20.6 (FF)
     - 0
     - 6 (router), 0 (kit rules)
     - 12,804
     - back_end.rst
   * - P
     - f9dd837 and dfdfb9f (run O's tree)
     - ECO on run O's routed database, GDS, sign-off run (extracted)
     - -10.3
     - -25.7
     - +4.9 (FF)
     - 0
     - 6 (router), 0 (kit rules)
     - 12,862
     - back_end.rst
   * - Q
     - cd2ca0c, fbbe211
     - global route, stopped (macro gap, new grid, smaller clock leaves)
     - -60.0
     - -1,461
     - -28.2 (FF)
     - 0
     -
     - 13,001
     - closure.rst
   * - R
     - 306ec31 to 68f2ac8 (run Q's placement)
     - ECO, GDS, sign-off run (extracted): SIGNOFF OPEN on port skew
     - +8.4
     - 0
     - +14.5 (FF)
     - 0
     - 0 (router), 0 (kit rules)
     - 13,182
     - closure.rst
   * - S
     - 356d01d (run R's routed database)
     - ECO with port-register balancing, GDS, sign-off run (extracted): only the stale pending row failed; port skew 52.7 ps at SS
     - +4.7
     - 0
     - +12.4 (FF)
     - 0
     - 0 (router), 0 (kit rules)
     - 13,187
     - closure.rst
   * - T
     - 92fde68, clean clone from synthesis
     - GDS and sign-off run (extracted): SIGNOFF PASS, every own check passed; identical to run S
     - +4.7
     - 0
     - +12.4 (FF)
     - 0
     - 0 (router), 0 (kit rules)
     - 13,187
     - closure.rst
   * - U
     - 766da90, clean clone from synthesis; sign-off at f234895
     - GDS and sign-off run (extracted): SIGNOFF PASS with the release 1.0.1 testbench, every own check passed; identical to run T
     - +4.7
     - 0
     - +12.4 (FF)
     - 0
     - 0 (router), 0 (kit rules)
     - 13,187
     - release_1.0.1.rst
   * - V
     - c19bdc4, then 1b5175e (release 1.0's placement)
     - global route, three times: chains ordered by arrival (tree only), along the tree (-40.0 ps at global route, a far SRAM clock wire), and with the SRAM repeaters
     - +7.2 (V3)
     - 0
     - +12.4 (FF, V3)
     - 0
     -
     -
     - recovery.rst
   * - W
     - 1b5175e, clean clone from synthesis
     - GDS and sign-off run (extracted): SIGNOFF FAIL on function (equiv, rtl, gatesim; power and ir with them): the reorder rehooked a buffer that also drove logic on seven chain ends; 624 hold buffers on scan hops (release 1.0: 8,957); port registers 34.8 ps from the mean at SS (flow's report)
     - +7.2 (global route)
     -
     - +12.4 (FF, global route)
     - 0
     - 0 (router)
     -
     - recovery.rst
   * - X
     - bdc25c8, clean clone from synthesis
     - ECO repair (tree check passed; global route -11.5 ps at SS, +14.9 ps hold at FF); stopped before the ECO's reroute
     -
     -
     -
     -
     -
     -
     - recovery.rst
   * - X1
     - run X resumed at 2cf007c (documents only)
     - GDS and sign-off run (extracted): SIGNOFF FAIL on slack alone (27 passed; own checks 6 of 6): setup at SS from ``hdr_out_ready`` into the staging clock gate, hold at FF into the mask table's chip enables after the full reroute
     - -2.9
     - -5.0
     - -12.1 (FF)
     - 0
     - 0 (router), 0 (kit rules)
     - 12,575
     - recovery.rst; excerpts/run_X1_signoff.txt
   * - X2
     - run X resumed at 39a7030 (ECO fix step)
     - GDS and sign-off run (extracted): SIGNOFF PASS (28 passed; own checks 7 of 7); 644 hold buffers on scan hops (release 1.0: 8,957), 62,158 placed cells; setup +3.0 ps at SS, below release 1.0's +4.7
     - +3.0
     - 0
     - +11.1 (FF)
     - 0
     - 0 (router), 0 (kit rules)
     - 12,575
     - recovery.rst; excerpts/run_X2_signoff.txt
   * - X3
     - run X resumed at 06ca5b7 (setup margin 17 ps in the ECO fix step)
     - GDS and sign-off run (extracted): SIGNOFF PASS (28 passed; own checks 7 of 7); setup +0.1 ps at SS: the larger margin gained nothing once routed, and the margin went back to 10 ps
     - +0.1
     - 0
     - +11.1 (FF)
     - 0
     - 0 (router), 0 (kit rules)
     - 12,575
     - recovery.rst; excerpts/run_X3_signoff.txt

Release 1.0 is run T's layout. On run T's clone, ``make views`` built every
view and passed its LEF check, and ``signoff run signoff/issue_unit.toml
--release`` gave SIGNOFF PASS (``runs/excerpts/release_1.0_signoff.txt``;
views in ``views.rst``, release notes in the release notes document).

Release 1.0.1 is the same layout. Run U rebuilt it and passed the sign-off
with the release's testbench, and ``make views`` built the late and early
views from run T's database (records Release 1.0.1, Hand-off views and
Mutants of nine draws).

Releases 1.0.2 and 1.0.3 are the same layout again. They change only
documents, so no run was made for them (records Release 1.0.2 and Release
1.0.3).

Runs V to X3 belong to release 1.1, which is not made: run W's layout failed
the sign-off on function; run X, with the fix, passed the sign-off once the
ECO had its last step (X2), with 644 hold buffers on scan hops against 8,957,
but with +3.0 ps of setup at SS against release 1.0's +4.7 ps, and a larger
margin in that step (X3) did worse (record Recovery). Release 1.0.1's layout
stays the released one.
