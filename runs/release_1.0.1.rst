Release 1.0.1 (run U)
=====================

Release 1.0.1 changes the testbench and the hand-off views and nothing that
the flow reads, so its layout is release 1.0's. Run U checked that on a clean
rebuild and ran the sign-off with the new testbench on it.

Rebuild
-------

A clean clone of commit 766da90 was made next to the working checkout, so
that the lock is compared, with build/ an empty link to a cache folder.
Between 92fde68 (run T) and 766da90 only README.md, doc/ and runs/ changed.
``make signoff`` built the block from synthesis to GDS at the flow's 12
threads. Its sign-off step was then stopped, because the testbench had
changed since 766da90, and the clone was moved to commit f234895, the build
commit of this release. ``make signoff`` there rebuilt no stage, since the
content of every stage's inputs was unchanged, and ran the sign-off command
and the own checks.

The router took the same course as in run T, iteration for iteration
(detailed route of the ECO: 37,369, 8,669, 7,405, 314, 7, 1, 1 and 0
violations in both). The final files against run T's, by SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - Against run T
   * - ``6_final.def``, ``6_final.v``, ``6_final.sdc``, ``1_2_yosys.v``
     - the same file
   * - ``6_final.spef``
     - the same but for its ``*DATE`` line
   * - ``6_final.gds``
     - the same once the time stamps of its 180 library and structure
       records are cleared (1,440 bytes differ, all in those records)
   * - ``6_final.odb``
     - 106,338 of 141,639,502 bytes differ, in the order of internal
       records; the DEF written from it is the same file

Sign-off
--------

``make signoff`` at f234895 gave ``SIGNOFF PASS`` (29 passed; frozen,
antenna, rebuilt, levels and faults not applicable) and 7 of 7 own checks
(``runs/excerpts/run_U_signoff.txt``)::

   PASS  bench        16 of 16 items passed, 152 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 998 s
           note: survivor 11 (all): rtl/modify_slot.sv:28: bit 7 of a constant inverted in ...
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS issue_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff-run (1007 s)
   7 passed, 0 failed

All 118 figures of its report equal run T's but one, the RTL simulation's
wall time (4.6 s in run T, 6.9 s here), which grew with the testbench. The
sign-off step took 1,007 s against run T's 864 s. Gatesim is the largest
part of the change, with the longer ``test=interlock``, ``test=bytes`` and
``test=reset`` on the final netlist.

Views
-----

``make views`` ran in the same clone at f234895 on a copy of run T's final
database (``6_final.odb``, ``.gds``, ``.v``, ``.spef``, ``.sdc``, the same
files as release 1.0's by SHA-256) in 22 min 50 s at ``NUM_CORES=4``. Every
view was built, the comparison passed at each corner, both fault rules
failed their bad copies as required, and the LEF check passed and rejected
the moved pin::

   PASS 0 arcs optimistic by more than 0.5 ps in slow_late, slow_early, 0 errors
   PASS 0 arcs optimistic by more than 0.5 ps in typical_late, typical_early, 0 errors
   PASS 0 arcs optimistic by more than 0.5 ps in fast_late, fast_early, 0 errors
   FAIL lowered: hdr_out_valid late rise at 5 fF is optimistic by 9.97 ps (view 637.71 ps)
   FAIL 0 arcs optimistic by more than 0.5 ps in pin_dropped, 37 errors

The six late and early views are the same files as those of the run in the
working checkout (record Hand-off views, section Views of release 1.0.1).

Release run
-----------

After the release commit bede79e was tagged ``v1.0.1``, run U's clone was
moved to it, and ``signoff run signoff/issue_unit.toml --release -j 12``
ran on run T's own back end (``-D backend=``), the database of release 1.0.
It gave ``SIGNOFF PASS`` with the release bars (report: verdict PASS,
release true, nothing left unrun; ``runs/excerpts/release_1.0.1_signoff.txt``)::

   PASS  gatesim      24 of 24 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 716 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS issue_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run T's, but the RTL simulation's wall time (7.7 s).

Not run
-------

``make views`` was not run on run U's own database, whose DEF, netlist and
SDC are run T's. The views were not read by a top-level flow or by the
sign-off command. The sign-off's DRC sampled its usual 69 of 345 windows.
