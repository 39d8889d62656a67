Release notes
=============

Release 1.0.3
-------------

Release 1.0.3 is release 1.0.2 with one sentence of the interface document
corrected. The design, and every file that the flow, ``make views`` or the
sign-off reads, are unchanged, so the layout, the views and the sign-off
verdict of release 1.0.1 stand. Build the block from this tag, ``v1.0.2`` or
``v1.0.1``, which give the same layout.

.. list-table::
   :header-rows: 0

   * - Release commit
     - 91cec07 (tag ``v1.0.3``), on top of release 1.0.2 (7b9249b), and
       merged into main after it
   * - Files changed since release 1.0.2
     - ``doc/interface.rst`` (Handshake), ``doc/integration.rst``,
       ``README.md``, the release notes, the run index, the records Release
       1.0.3 and Release 1.0.2 (the result of ``make test`` at 1.0.2)
   * - Sign-off
     - not run again. Release 1.0.1's verdict stands (``SIGNOFF PASS`` at
       f234895 and with the release bars at bede79e)
   * - Checks at the release commit
     - ``make test``, as in CI, in a clean clone: 7 passed, 0 failed (record
       Release 1.0.3)

The design behaves as before. The interface document (Handshake) limits the
third-edge bound on the fall of ``cfg_ack`` to transfers that reach the core,
because after a write to an even store word ``cfg_ack`` can fall at the
second ``cfg_clk`` edge after it rose. A host or testbench that waits for the
fall, as the handshake asks, is not affected.

Release 1.0.2
-------------

Release 1.0.2 is release 1.0.1's routed block and views with a corrected
interface document and integration notes. The RTL, the constraints, the
testbench and every file that the flow, ``make views`` or the sign-off reads
are unchanged, so the layout, the views and the sign-off verdict of release
1.0.1 stand. Build the block from this tag or from ``v1.0.1``, which give the
same layout.

.. list-table::
   :header-rows: 0

   * - Release commit
     - 7b9249b (tag ``v1.0.2``), on top of 0a6829e, whose flow inputs are
       those of release 1.0.1 (bede79e), and merged into main after it
   * - Files changed since 0a6829e
     - ``doc/interface.rst``, ``doc/integration.rst``, the reason of one
       surviving mutant in ``doc/specification.rst``, ``README.md``,
       ``runs/proofs.rst``, the rule of one test in ``runs/mutants.rst``, a
       comment in ``formal/capture.sv``, the release notes, the run index and
       the record Release 1.0.2
   * - Sign-off
     - not run again. Release 1.0.1's verdict stands (``SIGNOFF PASS`` at
       f234895 and with the release bars at bede79e)
   * - Checks at the release commit
     - ``make test``, as in CI, in a clean clone: 7 passed, 0 failed (record
       Release 1.0.2)

The design behaves as before. The interface document now states these rules,
which a host or a testbench written from it has to follow:

- A core reset that falls just after the core's acknowledge can let
  ``cfg_ack`` rise, up to three ``cfg_clk`` and three ``core_clk`` cycles
  after ``core_rst_n`` falls, for an access made only before the reset. After
  a core reset the host writes CONTROL again or reads it back (integration
  notes, Resets).
- ``cfg_rdata`` is unchanged after a write to an even store word, and zero
  after a write that reaches the core.
- A window with no valid entry can be handed to the output before the
  context loaded ahead of it. Beats still leave in load order.
- ``hdr_in_valid`` acts in the cycle it arrives, like the two readies.
- ``cfg_ack`` rises at the third ``cfg_clk`` edge after the core's
  acknowledge, and, for a transfer that reaches the core, falls no earlier
  than the third edge after it rose (interface, Handshake).
- A request held through a core reset is acknowledged within twelve
  ``cfg_clk`` cycles after ``core_rst_n`` rises.
- Each reset is held low for 40 ns and at least four ``cfg_clk`` cycles.
- The core reset clears the count behind ignored branches, status bit 1 is
  set at the end of the ignored branch's issue cycle, and a context is empty
  from the cycle after its last beat is copied.
- The register-port reset clears the register that samples ``cfg_req``. The
  host may lower ``cfg_req`` during that reset, and the half that an odd
  store word access caught by it writes is undefined until the host writes
  both words again.

Release 1.0.1
-------------

Release 1.0.1 is release 1.0's routed block with new timing views and a
stronger testbench. The RTL, the constraints and every file that the flow
reads are unchanged, so the layout is release 1.0's. The Liberty views of
1.0 were nominal and optimistic at the ports, and other draws of the
sign-off's mutants showed the testbench weaker than the default draw did
(design review, findings V1 and V2).

.. list-table::
   :header-rows: 0

   * - Release commit
     - bede79e (tag ``v1.0.1``), which differs from f234895 only in
       README.md, doc/ and runs/ (runs/signoff.csv and runs/final.png
       unchanged)
   * - Layout
     - release 1.0's (run T). Run U rebuilt it from a clean clone of commit
       766da90, whose flow inputs are those of 92fde68, with an empty
       build/: the final DEF, netlist and SDC are the same files as run T's,
       the SPEF differs only in its ``*DATE`` line and the GDS only in the
       time stamps of its library and structure records. The ``.odb`` files
       differ in the order of internal records.
   * - Files changed since 1.0
     - ``tb/issue_unit_tb.sv``, ``tb/issue_tb_pkg.sv`` (testbench);
       ``flow/views.mk``, ``flow/scripts/views.tcl``,
       ``flow/scripts/views_arcs.tcl``, ``scripts/views_liberty.py`` (views,
       read only by ``make views``); ``.gitignore``; and the documents and
       records in doc/ and runs/
   * - Sign-off at the build commit (``make signoff``)
     - commit f234895, run U's clone: ``SIGNOFF PASS``, 29 checks passed, 5
       not applicable (nothing frozen, no antenna rules in the kit, no rebuilt
       view, no hardened macro, no planted fault), lock and record compared;
       every own check passed (7 passed, 0 failed). All 118 figures equal run
       T's but the RTL simulation's wall time (record Release 1.0.1).
   * - Sign-off at the release commit
     - ``signoff run signoff/issue_unit.toml --release`` on run T's own
       database, in run U's clone at bede79e: ``SIGNOFF PASS`` with the
       release bars (verdict PASS, release true, nothing left unrun), 29
       passed; excerpt ``runs/excerpts/release_1.0.1_signoff.txt``
   * - Pending rows (signoff/pending)
     - none

Every figure of release 1.0 below stands, because the layout is the same.

Timing views
~~~~~~~~~~~~

Each corner now has a late and an early Liberty view (``issue_unit_slow_late.lib``
and ``issue_unit_slow_early.lib``, and the same for ``typical`` and
``fast``), written from the nominal view with every table moved by the
measured difference to the routed netlist with the block's derates. The top
reads the late view for max and the early view for min analysis
(integration notes, Timing views). ``make views`` compares every port at
every corner and fails on an arc more than 0.5 ps optimistic; it rejects an
SS late view whose ``hdr_out_valid`` table was lowered by 10 ps.

Worst optimism of the views against the routed netlist with the block's
derates, in ps, over every port of ``hdr_in_*``, ``hdr_out_*``,
``meta_out_*``, ``cfg_*`` and ``scan_*``. Late covers the setup checks and
the late clock-to-output, early the hold checks and the early
clock-to-output. Release 1.0 is given at its operating point (5 fF, no input
transition) and over the measured range (input transitions to 160 ps, every
load of the tables' indexes). Release 1.0.1's worst pessimism is in
parentheses.

.. list-table::
   :header-rows: 1

   * - Corner
     - Analysis
     - 1.0, operating point
     - 1.0, measured range
     - 1.0.1
   * - SS
     - late
     - 35.5
     - 82.5
     - 0.01 (0.70)
   * - SS
     - early
     - 50.3
     - 53.6
     - 0.02 (0.60)
   * - TT
     - late
     - 25.8
     - 70.4
     - 0.00 (0.78)
   * - TT
     - early
     - 37.7
     - 39.0
     - 0.02 (0.66)
   * - FF
     - late
     - 20.3
     - 58.0
     - 0.00 (0.69)
   * - FF
     - early
     - 30.3
     - 30.7
     - 0.01 (0.58)

The comparison covers 47,048 arcs per view and corner. Output slews, which
the table leaves out, are within 0.05 ps optimism and 1.57 ps pessimism
(record Hand-off views, section Views of release 1.0.1).

Testbench
~~~~~~~~~

New checks in the existing twelve runs, written from the interface document,
catch every survivor of the other draws that a test can reach
(specification, section Verification; record Mutants of nine draws). The
workload's figures are unchanged. Caught of 30 over all modules and of 20 in
control logic (bars 85% and 70%):

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.0
     - 1.0.1
     - Survivors in 1.0.1
   * - default
     - 29, 20
     - 29, 20
     - 11
   * - seed 1
     - 26, 19
     - 29, 19
     - 13, 98
   * - seed 2
     - 29, 19
     - 29, 20
     - 12
   * - seed 3
     - 30, 19
     - 30, 19
     - 97
   * - seed 4
     - 26, 19
     - 30, 19
     - 109
   * - seed 5
     - 25, 18
     - 30, 19
     - 91
   * - seed 6
     - 28, 19
     - 30, 20
     - none
   * - seed 7
     - 29, 19
     - 30, 19
     - 90
   * - seed 8
     - 26, 20
     - 30, 20
     - none

No new test found a fault in the RTL. The survivors left cannot be told apart
by a test: two are the word-select bit that Verilator cuts, three were
proved equal to the design in a scratch proof, two rest on the interface's
rules (the minimum length of a core reset, and a ``cfg_clk`` at least four
times slower than ``core_clk``), and one changes ``cfg_rdata`` only while
``cfg_ack`` is low, which the interface leaves open.

After the tag, commit 6c8dcae added ``make proofs`` and ``make
proofs-fault`` (``formal/``, ``scripts/proofs.sh``, two patches in
``tests/faults/`` and the Makefile), which CI runs. They prove the three
scratch invariants again with both clocks free and prove the seed 3
survivor as well, which needs no minimum core-reset length and a
``cfg_clk`` only two times slower (record Proofs of the survivors). No file
that the flow or the sign-off reads changed, so the layout, the views and
the verdict of 1.0.1 stand.

From commit c19bdc4 on, the flow differs from release 1.0.1's, for release
1.1 (record Recovery): the scan chains are ordered again along the built
clock tree, the ECO repairs hold to 15 ps (22 ps behind its own clock
edits), SRAM clock buffers far from their branch share a repeater, the
reorder checks that no functional load changes its driver, and a last ECO
step repairs what the full reroute leaves under 10 ps of setup or 12 ps of
hold, routing only the nets it changed. Its best layout (run X2, commit
39a7030) passed the sign-off with 644 hold buffers on scan hops against
8,957, 62,158 placed cells against 69,977 and 68.83 mW against 68.90 mW,
but with +3.0 ps of setup at SS against this release's +4.7 ps, so release
1.0.1's layout, built from its tag, ``v1.0.2`` or ``v1.0.3``, stays the
released one. Main's head is not a release.

Known limits of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The views were written with no transition at the block's clock pins, and
  were not read by a top-level flow or by the sign-off command. Input
  transitions above 160 ps and loads past a table's last index were not
  compared.
- The resets' arc is the block's own bound to the reset synchronizers,
  written as a setup arc, which an ordinary setup check reads 306 ps
  pessimistic at SS.
- The remaining limits of release 1.0 stand: small margins, typical-only
  SRAM views, no overlap layer in the kit, and the hold buffers on scan
  paths: 8,957 of the layout's 13,375 hold buffers (release 1.0 gave 9,106,
  the tree stage's count of all hold buffers, of which 5,940 are on scan
  hops; record Recovery).

Release 1.0
-----------

Release 1.0 of the issue unit is the routed block with the views that
``make views`` builds from it, for the owner of the NIC top.

.. list-table::
   :header-rows: 0

   * - Release commit
     - 2a28543 (tag ``v1.0``)
   * - Built and signed off from
     - a clean clone of commit 92fde68 (run T), made next to the working
       checkout so that the lock is compared, with an empty build/. The
       release commit differs from it only in README.md, doc/ and the
       records in runs/; runs/signoff.csv, which the record check reads, and
       runs/final.png are unchanged.
   * - Sign-off (``make signoff``)
     - ``SIGNOFF PASS``: 29 checks passed, 5 not applicable (nothing frozen,
       no antenna rules in the kit, no rebuilt view, no hardened macro, no
       planted fault); every own check passed (7 passed, 0 failed)
   * - Release bars (``signoff run signoff/issue_unit.toml --release``)
     - ``SIGNOFF PASS`` with the release bars (report: verdict PASS, release
       true, nothing left unrun), on run T's clone after ``make views``;
       excerpt ``runs/excerpts/release_1.0_signoff.txt``
   * - Pending rows (signoff/pending)
     - none
   * - Sign-off command
     - 1.6d, both modes (func, shift) at SS, TT and FF, extracted
       parasitics, lock compared

Figures of run T
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack, func, SS / TT / FF (ps)
     - +4.7 / +154.3 / +226.1
   * - Setup slack, shift, SS / TT / FF (ps)
     - +242.2 / +446.7 / +552.2
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +31.5 / +22.8 / +12.4
   * - Port registers from the mean arrival, SS / TT / FF (ps, at most 57.1)
     - 52.7 / 39.2 / 32.3
   * - Clock-pin slew at TT (ps, at most 60)
     - 37.3
   * - ``core_clk`` mean insertion delay, SS / TT / FF (ps)
     - 346.2 / 263.9 / 217.7
   * - Static drop, VDD / VSS (at most 3%)
     - 1.03% (7.24 mV) / 0.74% (5.16 mV)
   * - Router markers; DRC; LVS opens and shorts
     - 0; 0 violations; 0 and 0
   * - Worst slew (ps, at most 320); capacitance (fF, at most 23.04)
     - 288.2; 21.97
   * - Throughput, 16-bundle program (Mpps; 875 MHz over 16 cycles, at least 54.68)
     - 54.69
   * - Branch workload, 1,200 packets: issue cycles a packet; stall cycles
     - 4 to 22 (16,048 in all); 4 to 19 (11,621 in all)
   * - Placed cells; cell and macro area (um2); outline (um2)
     - 69,977; 8,792 and 4,396; 32,361 (220.32 x 146.88, notch 73.44 x 73.44)
   * - SLVT share
     - 5.2% (3,665 of 69,977)
   * - Power at TT, sustained workload
     - 68.9 mW
   * - Macros
     - 12 x fakeram7_128x64, 1 x fakeram7_64x21; no 256x128 in the netlist
       or the GDS
   * - Mutants; coverage
     - 29 of 30 and 20 of 20 in control; 100% of lines and branches

Hand-off views
~~~~~~~~~~~~~~

``make views`` after ``make signoff`` builds them in build/views from run
T's final database; none is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout and netlist
     - ``issue_unit.gds``, ``issue_unit.v``
   * - Abstract (an L on the overlap layer, the notch free on every layer)
     - ``issue_unit.lef``
   * - Timing, one corner per session, nominal
     - ``issue_unit_slow.lib``, ``issue_unit_typical.lib``,
       ``issue_unit_fast.lib``
   * - Parasitics (one extraction under three names)
     - ``issue_unit_slow.spef``, ``issue_unit_typical.spef``,
       ``issue_unit_fast.spef``
   * - Constraints, numbers only
     - ``issue_unit_func.sdc``, ``issue_unit_shift.sdc``

``make views`` in run T's clone passed its LEF check (1,401 pin names and
1,445 shapes the same in the LEF and the GDS, the notch free) and rejected a
LEF with one pin moved. The Liberty views were compared with the routed
netlist's own timing at each corner (record Hand-off views, release 1.0).

Known limits of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The Liberty views are nominal: OpenSTA's ``write_timing_model`` sets the
  5% derates aside, and a clock-to-output arc keeps only its late table. At
  SS they are optimistic at the ports against the block's own timing (see the
  record Hand-off views). A top should keep that margin at the block's ports,
  or time the block from its netlist and SPEF.
- Margins are small: setup 4.7 ps at SS in func, hold 12.4 ps at FF, and
  the port-register skew 52.7 ps at SS against 57.1. The last one comes from
  the ECO's hanging of one header output leaf one level up, whose gain the
  estimate under-counted by about 65 ps (record Closure, run S).
- Every timing figure through an SRAM rests on the macros' typical-only
  Liberty view and is an estimate; so are power and drop, which take the
  specification's SRAM power.
- The kit's technology LEF has no overlap layer, so a top built with
  OpenROAD reads the block as its full rectangle.
- Mutant 11 of the sign-off's draw (a constant bit in ``modify_slot``'s word
  select) survives: Verilator truncates the index, so no test can show it.
- The repair after the tree inserts 9,106 hold buffers, on scan paths; they
  were left as they are.
