Proofs of the survivors
=======================

Five mutants of the sign-off's draws survive because the design never
reaches a state in which they differ from it. We wrote each of those reasons
as an invariant and proved it in SymbiYosys (``abc pdr``) with ``make
proofs``, which CI runs. Four are proved on the flattened unit and one on the
register port alone. The fifth, the lost reset of ``write_valid`` (seed 5,
mutant 91), still rests on the argument in the verification table.

For release 1.0.1 the proofs of three survivors were scratch work that was
not committed. That model treated every register as loading on one global
clock, so the registers behind the clock gates loaded in every cycle and the
two clock domains stepped together. The committed proofs read the clock
gate's simulation model, take ``core_clk`` and ``cfg_clk`` as free inputs
(SymbiYosys ``multiclock``), and so cover every order of the two clocks'
edges.

Unit proof
----------

``formal/survivors.sv`` instantiates the flattened unit with twelve internal
signals brought out as ports by ``formal/prep.ys``. The SRAM outputs and five
data-dependent controls (the stall, the mask-table hold, the next run bit,
the compare flags and the instruction-store port access) are cut free, so
that they take any value in any step. The core reset is held for the first
five ``core_clk`` edges with ``test_mode`` at 0, and every input is free
after that, both resets and ``test_mode`` included.

.. list-table::
   :header-rows: 1

   * - Invariant
     - Survivor it covers
   * - A bundle in write-back belongs to a context that is not empty
       (``write_valid`` implies not ``contexts_empty``)
     - seed 2, 12: ``!write_valid`` stuck at 1 in ``idle``
   * - While fetch runs, the context whose turn it is is not ready
     - seed 1, 98: ``running`` stuck at 0 in ``idle_skip``
   * - Between the loads of context 0's first and second beats, no context-0
       bundle is in the issue register and context 0 is not handed to the
       output
     - seed 4, 109: ``staged_second`` stuck at 1 in context 0's high load
   * - A lookup is never due in two ``core_clk`` cycles in a row
     - none (the register-port proof assumes it)

The third invariant covers mutant 109 because the read crossbar reads a
context only for a bundle in the issue register and the output path only
for a handed context, so the high bytes that the mutant loads early are
written again by the second beat before anything reads them.

Register-port proof
-------------------

Mutant 97 of seed 3 loads ``access_data`` in every core cycle except the
capture cycle, from ``{wdata_q, staging}``. ``formal/capture.sv`` keeps that
register beside ``config_port`` and requires it to equal ``access_data`` in
every cycle of the access state, the only state in which the data is used.
Three conditions are assumed:

- a ``cfg_clk`` rising edge comes at least two ``core_clk`` rising edges
  after the one before (the interface gives 8.75);
- a lookup is never due in two core cycles in a row, which the unit proof
  asserts;
- after the start, the register-port reset stays low. The core reset stays
  free, with any length.

We tried each condition away in a scratch copy of the checker, which is not
committed. With one ``core_clk`` edge allowed between ``cfg_clk`` edges, and
with the lookup left free, the proof finds a counterexample: in the second an
entry access waits for many cycles while the host completes the transfer
and starts another. With the register-port reset free it finds one in which
the reset clears the staging register between the last core edge before the
capture and the capture itself. The design then writes zero as the even
word of an odd store write that the core has already seen, and the mutant
writes the old staged word. The interface leaves the half that such an
access writes undefined until the host writes both of its words again, so no
test from the interface can tell the two apart.

The 1.0.1 verification table put this survivor down to the minimum length
of a core reset and a clock ratio of four. The proof shows that the core
reset plays no part and that a ratio of two is enough.

Non-vacuity and faults
----------------------

Each proof comes with reach tasks, which assert that a state does not occur
and must fail with a trace to it. ``make proofs-fault`` runs each proof on a
copy of the RTL that breaks its invariant and requires a counterexample
(exit code 1, where a tool error gives 2): ``tests/faults/header_ready_kept.patch``
keeps a context ready after fetch starts it, and
``tests/faults/port_data_not_held.patch`` lets the register port take new
address and data while a transfer is open.

Results at commit 6c8dcae (``make proofs proofs-fault``, 83 s in all, the
tasks one after another). A frame is one step of the global clock, in which
either clock may change. PDR returns some trace, not the shortest, and the
frames moved by up to 8 between two runs of the same files; the outcome of
every task did not.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result
     - Time (s)
   * - ``prove`` (unit)
     - pass
     - pass
     - 37
   * - ``reach_write_back``: write-back with a context loaded
     - trace
     - frame 33
     - 4
   * - ``reach_run_turn0``, ``reach_run_turn1``: fetch running one context
       with the other ready
     - trace
     - frames 23 and 31
     - 3, 5
   * - ``reach_partial_issue``: a context-1 bundle issuing while context 0
       waits for its second beat
     - trace
     - frame 35
     - 6
   * - ``reach_partial_handed``: context 1 handed to the output in that time
     - trace
     - frame 27
     - 5
   * - ``reach_second_beat``: context 0's second beat after its first
     - trace
     - frame 15
     - 2
   * - ``prove_capture`` (register port)
     - pass
     - pass
     - 10
   * - ``reach_access_after_reset``: an access after a core reset that met a
       request
     - trace
     - frame 36
     - 1
   * - ``reach_blocked``: an entry access that waits a cycle for a lookup
     - trace
     - frame 35
     - 1
   * - ``reach_different``: the mutant's register apart from
       ``access_data``
     - trace
     - frame 16
     - 1
   * - fault, unit proof with the context kept ready
     - counterexample
     - counterexample
     - 3
   * - fault, register-port proof with data not held
     - counterexample
     - counterexample
     - 2

The unit proof took between 33 and 186 s in earlier runs of nearly the same
checker, the longest with other proofs running beside it.

``make test`` in a fresh clone of commit 091870c, with an empty build/ and
HOME, passed all seven steps in 18 min 55 s, ``proofs`` in 72 s and
``proofs-fault`` in 8 s.

Not covered
-----------

The proofs take the RTL, not a netlist, with ``scan_en`` at 0. The SRAMs
are free outputs, so the proofs cover any content but say nothing about the
macros' own timing. Mutant 91 of seed 5, mutant 90 of seed 7 and the two
word-select mutants that Verilator cuts (default 11, seed 1 13) are not
proved; their reasons are in the verification table.
