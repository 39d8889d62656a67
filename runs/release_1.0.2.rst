Release 1.0.2 (documents)
=========================

Release 1.0.2 corrects the interface document and the integration notes. The
RTL, the constraints, the testbench and the flow are those of release 1.0.1,
so no flow, view or sign-off run was made for it, and the layout, the views
and the verdict of release 1.0.1 stand.

What was checked
----------------

Each new or corrected sentence of the interface document was checked against
the RTL at its freeze by reading ``config_port.sv``, ``fetch.sv`` and
``header_buffer.sv``. The register-port rules were also run in a scratch
Verilator testbench with ideal clocks (``core_clk`` 1142.8 ps, ``cfg_clk``
10 ns), which is not committed. It prints times and outcomes and checks
nothing by itself.

.. list-table::
   :header-rows: 1

   * - Case
     - Seen
   * - CONTROL = 1 written, ``core_rst_n`` low for 40 ns from 0 or 2 ns
       after the core's acknowledge
     - the request is dropped and made again after the reset, CONTROL
       reads 1 afterwards
   * - the same, ``core_rst_n`` falling 4, 14 or 24 ns after the
       acknowledge
     - ``cfg_ack`` rises 25.2 ns after the core's acknowledge, after
       ``core_rst_n`` fell. No access is made after the reset, CONTROL reads
       0 and ``hdr_in_ready`` stays 0
   * - STATUS read, ``cfg_req`` lowered as soon as ``cfg_ack`` rises
     - ``cfg_ack`` rises at the third ``cfg_clk`` edge after the core's
       acknowledge and falls at the third edge after it rose
   * - CONTROL write raised while the core is in reset
     - ``cfg_ack`` 5.5 ``cfg_clk`` cycles after ``core_rst_n`` rises, for
       requests raised 0, 3 and 7 ns into the reset

The first two rows are the window that the row "``core_rst_n`` during a
transfer" of the interface document now states: the acknowledge is already
in its synchronizer when the reset falls, and the ``cfg_clk`` side learns of
the reset only through the core's reset synchronizer and its own core-reset
flag synchronizer. A CONTROL write acknowledged in that window was made only
before the reset, so the integration notes now ask the host to write CONTROL
again, or read it back, once a core reset has ended.

Checks at the release commit
----------------------------

``make test``, the command that CI runs, was run in a clean clone of the
release commit 7b9249b (tag ``v1.0.2``) next to the working checkout, so that
the lock is compared, with an empty build/, and again in a clean clone of
main's merge commit 99b0a95. Both gave ``7 passed, 0 failed``: the sign-off's
lock, design, bench, coverage and mutants checks (5 passed), the four-state
reset simulation and its fault, the survivor proofs and their faults, the
flow through global placement with the early sign-off run, and the layout
checks against their faults.

What was not run
----------------

No flow stage, ``make views``, ``make signoff`` or ``signoff run --release``
was run for this release, because no file that they read changed. The
testbench was not extended, and the scratch testbench checked only the
register-port cases above, at one pair of clock periods with ideal clocks.
