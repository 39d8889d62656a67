Release 1.0.3 (documents)
=========================

Release 1.0.3 corrects the fall of ``cfg_ack`` in the Handshake section of
the interface document and in the release notes of 1.0.2. The RTL, the
constraints, the testbench and the flow are those of release 1.0.1, so no
flow, view or sign-off run was made for it, and the layout, the views and the
verdict of release 1.0.1 stand.

Cause and fix
-------------

Release 1.0.2 said that ``cfg_ack`` falls no earlier than the third
``cfg_clk`` edge after it rose, for every transfer. The ``cfg_clk`` side of
the register port leaves its done state when the registered request and the
synchronized core acknowledge are both low. After an access in the core, that
acknowledge stays high until the core has closed its half, which holds
``cfg_ack`` up to the third edge. A write to an even store word is
acknowledged from the staging register at edge E and never reaches the core,
so only the registered request holds ``cfg_ack``. A host that lowers
``cfg_req`` in the cycle in which ``cfg_ack`` rises sees it fall at E+2, the
second edge after the rise. The sentence now limits the third-edge bound to
transfers that reach the core, and the 1.0.2 line of the release notes says
the same.

What was checked
----------------

The done state's exit and the staging path were read in ``config_port.sv``
at the RTL freeze. A scratch Verilator testbench with ideal clocks, which is
not committed, drove ``config_port`` alone, lowered ``cfg_req`` just after the
edge at which ``cfg_ack`` rose, and printed the ``cfg_clk`` edges from the
rise to the fall. It checks nothing by itself. ``core_clk`` ran at 1142 ps
and ``cfg_clk`` at 4.572, 4.6, 4.9, 7.0, 10.0, 10.154 and 20.0 ns, every
transfer at every period:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Rise, edges after ``cfg_req`` registered high
     - Fall, edges after the rise
   * - even mask-table write (0x0818), even store write (0x0010)
     - 1
     - 2
   * - odd mask-table write (0x0819), odd store write (0x0011), STATUS read,
       CONTROL write, entry write (0x0C02)
     - 4 or 5, by the clocks' phase
     - 3

Every ``cfg_clk`` period here is at least four ``core_clk``
periods, the ratio that the crossing assumes (integration notes, Clocks and
the register port).

Checks at the release commit
----------------------------

``make test``, the command that CI runs, was run in a clean clone of the
release commit 91cec07 (tag ``v1.0.3``) next to the working checkout, so that
the lock is compared, with an empty build/ and an empty HOME, and at the same
time in a clean clone of main's merge commit 21e5b29. Both gave ``7 passed,
0 failed``: the sign-off's lock, design, bench, coverage and mutants checks
(5 passed, mutants 96.7% of all and 100% in control), the four-state reset
simulation and its fault, the survivor proofs and their faults, the flow
through global placement with the early sign-off run, and the layout checks
against their faults. The two runs took about 33 minutes side by side.

.. code-block:: text

   PASS signoff-function (238 s)
   PASS xcheck (1 s)
   PASS xcheck-fault (1 s)
   PASS proofs (137 s)
   PASS proofs-fault (13 s)
   PASS ci-place (1241 s)
   PASS check-faults (342 s)
   7 passed, 0 failed

What was not run
----------------

No flow stage, ``make views``, ``make signoff`` or ``signoff run --release``
was run for this release, because no file that they read changed. The
testbench was not extended. The scratch testbench ran with ideal clocks and
without the core's other users of the stores, and only for the transfers in
the table.
