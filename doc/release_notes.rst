Release notes
=============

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
