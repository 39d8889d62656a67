Mutants of nine draws
=====================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and ``--seed N`` gives another draw. With the default draw the
testbench caught 29 of 30 and 20 of 20, but seeds 2 to 5 left 2, 1, 5 and 7
survivors, and seed 5 missed the bar at 25 of 30 (85% is needed). Seeds 1, 6,
7 and 8, run on the same testbench, left 5, 3, 2 and 4 more. We took each
survivor as a sign of behaviour that the testbench did not check, wrote the
check from the specification and the interface document, and ran the default
draw and seeds 1 to 8 again. The RTL, the draw and the sign-off configuration
are unchanged, and no mutant is kept out of the draw.

Method
------

For each survivor we read the mutated line in ``mutants/mutants.csv``, worked
out which input sequence makes the mutant differ at a port, and added that
sequence to one of the twelve existing runs, judged against the reference
model in every cycle and against the rule of the interface document where one
is stated. Each new test was first run against the mutated netlist that the
check writes (``mutants/mutated.v``, with the mutant chosen by
``+signoff_mutant``) in a scratch build, and then by the check itself. Where no
legal input sequence can tell a mutant apart, we proved the invariant that
makes the mutated expression equal to the original with SymbiYosys (``abc
pdr``) in a scratch setup that is not committed: the RTL flattened, the
macros' outputs free, and the stall, mask-table hold, run bit, compare flags
and instruction-store port access cut free, so that the proof covers every
value that they can take. Each proof took under 10 s. To show that they are
not vacuous, a changed assertion over the same signals was run too and failed
within 13 cycles, so the states involved are reached.

New tests
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Rule checked
   * - every run
     - ``cfg_rdata`` at each acknowledge
     - Zero after a write that reaches the core, unchanged after a staged
       write, cleared by ``cfg_rst_n`` (section Address map)
   * - ``test=port``
     - Request held up to four ``cfg_clk`` cycles after ``cfg_ack``, at
       random, in the traffic phase
     - ``cfg_ack`` stays high until ``cfg_req`` has been seen low (section
       Handshake)
   * - ``test=port``
     - STATUS read while one output path still holds a beat and both contexts
       are empty
     - The idle bit needs both output paths empty
   * - ``test=interlock``
     - Reads beside pending writes: every bundle reads one byte in each of
       three groups, at each of the 8 places in a group, while the two
       bundles before it write other groups, then reads beside writes of the
       rest of their own group
     - No stall unless a read byte is written (section Timing of a bundle)
   * - ``test=interlock``
     - Single-byte writes, each byte read by the next bundle, with each read
       slot in turn
     - A dependent bundle directly behind its writer waits two cycles, with
       each byte written alone in its group of eight
   * - ``test=backpressure``
     - Windows in pairs and behind one held output, counted by the context
       that takes the next window: released, or with one path done, under each
       of the 8 combinations of ``hdr_in_valid``, ``hdr_out_ready`` and
       ``meta_out_ready``, in both contexts (48 bins, each hit)
     - ``hdr_in_ready`` (section Header input)
   * - ``test=reset``
     - CONTROL read with the core reset pin falling in each of 16 core cycles
       around its acknowledge
     - The read returns the value from before the reset only when its
       acknowledge reaches the ``cfg_clk`` side's synchronizer before the
       reset is applied, and is made again after the reset otherwise
       (section Accesses in flight)
   * - ``test=reset``
     - A program that runs through the second delay slot of the END before a
       core reset
     - The core reset empties the redirect register
   * - ``test=invalid``
     - STATUS read in each cycle from 3 before to 5 after an END that passes
       over an invalid context
     - Status bit 2 is set at the edge that ends the cycle in which the END's
       target is due
   * - ``test=bytes``
     - Each bit of the word the only one that differs from the immediate, in
       each compare slot, under the full mask and under alternate-bit masks
       that include or leave out that bit
     - Flag is ``((V ^ I) & M) == 0``
   * - ``test=bytes``
     - Byte sweep with each window also sent inverted, and again with the
       modify slots swapped
     - Every bit of every read and write lane carried both ways, each modify
       slot at every offset

The rule of the CONTROL read is worked out from the interface document. The
``cfg_clk`` side takes the acknowledge and the synchronized core-reset flag
through equal two-register synchronizers and ignores the acknowledge while the
flag is up. The read may therefore return the run bit from before the reset
only if the first ``cfg_clk`` edge after the acknowledge rises (at the end of
cycle A+1, for an access in cycle A) comes before the second ``core_clk`` edge
after the pin falls, when the reset is applied. Otherwise the access is made again after the reset and
returns 0. All 16 reads met this rule on the RTL. The test also fails unless
both outcomes and the one-cycle window in which the acknowledge is still up as
the reset is applied are each seen.

Results
-------

``signoff run signoff/issue_unit.toml --only lock,design,bench,mutants
[--seed N] -j 4``, each into its own folder. The bars are 85% of 30 over all
modules and 70% of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, caught of 30
     - Control, caught of 20
     - Survivors
     - Before (caught of 30, of 20)
   * - default
     - 29
     - 20
     - 11
     - 29, 20
   * - seed 1
     - 29
     - 19
     - 13, 98 (control)
     - 26, 19
   * - seed 2
     - 29
     - 20
     - 12
     - 29, 19
   * - seed 3
     - 30
     - 19
     - 97 (control)
     - 30, 19
   * - seed 4
     - 30
     - 19
     - 109 (control)
     - 26, 19
   * - seed 5
     - 30
     - 19
     - 91 (control)
     - 25, 18
   * - seed 6
     - 30
     - 20
     - none
     - 28, 19
   * - seed 7
     - 30
     - 19
     - 90 (control)
     - 29, 19
   * - seed 8
     - 30
     - 20
     - none
     - 26, 20

Every draw now passes both bars: at least 29 of 30 (96.7%) and 19 of 20
(95%). Mutants that the check proved equivalent or set aside by its rule were
replaced by others, as it does. The default draw shares at most two mutants
with any of seeds 1 to 8, so it is a draw of its own. Each mutants check took
155 to 240 s at ``-j 4``.

Survivors
---------

Numbers are those of ``mutants.csv`` of each draw. "Caught by" names the run
that the new mutants check recorded for it.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Caught by, or why it cannot be
   * - 2, 12
     - ``issue_unit.sv:406``, ``!write_valid`` stuck at 1 in ``idle``
     - Cannot be caught. A bundle in write-back belongs to a context that is
       not empty, because a context is handed over only at the end of the
       write-back of its last delay slot and emptied after that. So
       ``contexts_empty`` is 0 whenever ``write_valid`` is 1. Proved:
       ``write_valid -> !contexts_empty`` from reset.
   * - 2, 90 (control)
     - ``header_buffer.sv:159``, header term of ``gen_choice[6].release_here``
       (context 1) stuck at 1
     - ``test=backpressure``, windows in pairs
   * - 3, 97 (control)
     - ``config_port.sv:170``, capture condition of ``access_data`` inverted
     - Cannot be caught under the interface's conditions. ``access_data`` is
       then loaded in every cycle but the capture cycle, from ``wdata_q`` and
       the staging register. Both are held from the ``cfg_clk`` edge that
       raises the request to the core until the transfer ends, and only
       ``cfg_rst_n`` changes them sooner (it clears the staging register). The
       core captures two ``core_clk`` edges after that request edge and makes
       the access one or two cycles later, while the next ``cfg_clk`` edge
       comes at least four ``core_clk`` cycles later (8.75 in the testbench).
       So the mutant loads the same value that the capture would. During a
       core reset the capture condition holds in every cycle and the mutant
       keeps an older value, but a core reset of the specified length lets
       the ``cfg_clk`` side drop its request, so the synchronized request is
       low when the reset ends and the mutant loads again before the next
       capture. The reset sweeps of ``test=reset``, which drop each reset into a
       transfer every three core cycles, pass with it.
   * - 4, 4
     - ``config_port.sv:300``, bit 24 of the zero read data of a write
       inverted
     - every run, ``cfg_rdata`` after a write (the check's first run to fail
       was ``test=metadata``)
   * - 4, 8
     - ``issue_register.sv:83``, ``gen_slot[2].high_start[11]`` stuck at 1 in
       the start of byte 93
     - ``test=interlock``, reads beside pending writes
   * - 4, 9
     - ``issue_unit.sv:406``, ``meta_busy`` stuck at 0 in ``idle``
     - ``test=port``, idle bit with the metadata output full
   * - 4, 29
     - ``write_crossbar.sv:34``, ``enables1[3]`` stuck at 0 in
       ``gen_byte[5].hit1``
     - ``test=bytes``, byte sweep with the modify slots swapped
   * - 4, 109 (control)
     - ``header_buffer.sv:207``, ``staged_second`` stuck at 1 in
       ``gen_context[0].load_high``
     - Cannot be caught. Context 0's bytes 64 and up are then also loaded
       with the first beat and loaded again with the second. In between,
       context 0 has no bundle in the issue register and has not been handed
       to the output, so nothing reads those bytes. Proved: from the first
       beat's load to the second's, no context-0 bundle in the issue register
       and ``handed[0]`` low.
   * - 5, 12
     - ``sync_cell.sv:11``, ``u_core_reset_sync.first_stage`` stuck at 0
     - ``test=reset``, CONTROL read around a core reset
   * - 5, 16
     - ``compare_slot.sv:14``, bit 14 of ``value ^ immediate`` stuck at 0 in
       compare slot 2
     - ``test=bytes``, compare bits
   * - 5, 20
     - ``header_buffer.sv:220``, ``byte_write[100]`` stuck at 0 in the clock
       gate of context 1, bytes 96 to 103
     - ``test=interlock``, single-byte writes
   * - 5, 21
     - ``fetch.sv:284``, reset value of ``armed`` inverted
     - ``test=reset``, redirect through a core reset
   * - 5, 30
     - ``fetch.sv:103``, ``context_ready[other]`` stuck at 0 in ``end_skip``
     - ``test=invalid``, invalid-entry bit at an END
   * - 5, 91 (control)
     - ``issue_register.sv:151``, reset of ``write_valid`` lost
     - Cannot be caught with a reset of the specified length. At the first
       reset edge ``write_valid`` takes ``execute_valid`` instead of 0, and
       ``execute_valid`` is 0 from that edge, so ``write_valid`` is 0 from
       the second. The one stray write-back lands in a context that the reset
       empties, whose header bytes and 16 metadata registers are all written
       again by the next window before anything reads them. The core reset
       lasts at least 40 ns, 35 core cycles. A reset of one cycle would show
       it.
   * - 5, 99 (control)
     - ``write_crossbar.sv:34``, ``enables1[0]`` stuck at 0 in
       ``gen_byte[0].hit1``
     - ``test=bytes``, byte sweep with the modify slots swapped (also
       ``test=interlock``, reads beside pending writes)
   * - 1, 2
     - ``read_crossbar.sv:51``, bit 4 of byte 32 of read lane 11 stuck at 0
     - ``test=bytes``, inverted windows
   * - 1, 5
     - ``byte_interlock.sv:81``, ``execute_mask[104]`` stuck at 0
     - ``test=interlock``, single-byte writes
   * - 1, 9
     - ``issue_register.sv:109``, read mask of slot 0, byte 65 stuck at 0
     - ``test=interlock``, single-byte writes
   * - 1, 13
     - ``compare_slot.sv:13``, bit 7 of the mask word select's offset
       inverted in compare slot 2
     - Cannot be caught in Verilator, for the reason given for survivor 11 of
       the default draw (record: Branch workload in the testbench, section
       Mutants). The select offset is 8 bits wide, and Verilator cuts it to
       the 7 bits that a 128-bit row needs.
   * - 1, 98 (control)
     - ``fetch.sv:105``, ``running`` stuck at 0 in ``!running`` of
       ``idle_skip``
     - Cannot be caught. While fetch runs, the context whose turn it is is the
       one executing, and its ready bit was cleared when it started, so
       ``idle_skip`` is 0 either way. Proved: ``running ->
       !context_ready[turn]`` from reset.
   * - 6, 4
     - ``config_port.sv:155``, ``request_q`` stuck at 0 in the fall of
       ``cfg_ack``
     - ``test=port``, request held after the acknowledge
   * - 6, 11
     - ``compare_slot.sv:14``, ``mask[31]`` stuck at 1 in compare slot 2
     - ``test=bytes``, compare bits
   * - 6, 90 (control)
     - ``header_buffer.sv:158``, header term of ``gen_choice[2].release_here``
       stuck at 0
     - ``test=backpressure``, windows in pairs
   * - 7, 26
     - ``fetch.sv:103``, ``turn`` for ``other`` in ``end_skip``
     - ``test=invalid``, invalid-entry bit at an END
   * - 7, 90 (control)
     - ``config_port.sv:145``, ``cfg_rdata`` loaded in every cycle of a
       transfer to the core, not only at its acknowledge
     - Not caught, and no test from the interface document can. It changes
       ``cfg_rdata`` only while ``cfg_ack`` is low, a cycle or two before the
       acknowledge, and the interface gives ``cfg_rdata`` only while
       ``cfg_ack`` is high and after a write. A check would test the RTL,
       not the interface.
   * - 8, 16
     - ``sync_cell.sv:11``, ``u_core_reset_sync.second_stage`` stuck at 0
     - ``test=reset``, CONTROL read around a core reset
   * - 8, 21
     - ``read_crossbar.sv:42``, ``select_low[68]`` stuck at 0 in byte 44
     - ``test=bytes``, compare bits (inverted windows also)
   * - 8, 22
     - ``write_crossbar.sv:41``, ``result0[30]`` stuck at 1 for byte 81
     - ``test=bytes``, byte sweep with the modify slots swapped
   * - 8, 25
     - ``read_crossbar.sv:42``, ``header[530]`` stuck at 1
     - ``test=bytes``, inverted windows

Run time
--------

CPU time of the twelve runs in Verilator, from the sign-off's bench logs (a
flow and other sign-off runs were going on beside them), and core cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles after
   * - ``test=interlock``
     - 69,260
     - 215,753
   * - ``test=bytes``
     - 107,428
     - 152,954
   * - ``test=reset``
     - 155,790
     - 164,741
   * - ``test=backpressure``
     - 24,093
     - 38,845
   * - ``test=invalid``
     - 10,880
     - 14,179
   * - ``test=port``
     - 64,807
     - 66,093
   * - the other six
     - unchanged
     - unchanged
   * - all twelve, CPU time
     - 5.7 s
     - 6.8 s (5.8 s in a later run with less beside it)

``FIGURE mpps`` stayed at 54.6875, the workload at 9,094 to 31,053 ns and the
branch workload's figures as recorded. The coverage check passed with 378 of
378 lines and 213 of 213 branches.

The gatesim check on release 1.0's netlists passed all 24 items, the twelve
runs on the synthesized and on the final netlist, each from three random
starts and from all ones, in 495 s at ``-j 4``. On the final netlist, from the
first random start, ``test=interlock`` took 68 s of CPU time, ``test=reset``
51 s, ``test=bytes`` 48 s and the unchanged ``test=redirect`` 56 s.

Commands
--------

.. code-block:: text

   signoff run signoff/issue_unit.toml --only lock,design,bench --out .../bench
   signoff run signoff/issue_unit.toml --only lock,design,bench,mutants -j 4 --out .../mutdefault
   signoff run signoff/issue_unit.toml --only lock,design,bench,mutants --seed N -j 4 --out .../mutN   (N = 1 to 8)
   signoff run signoff/issue_unit.toml --only coverage --out .../cov
   signoff run signoff/issue_unit.toml --only gatesim -D backend=<release 1.0 work area> -j 4 --out .../gatesim

Not run
-------

Only the lock, design, bench, mutants, coverage and gatesim checks were run,
not ``make signoff``. The proofs of the survivors that cannot be caught are
scratch work outside the sign-off, whose own proof stops after 8 frames and
counts them as survivors. The ``access_data`` survivor of seed 3 and the
``write_valid`` reset survivor of seed 5 rest on the argument above, not on a
proof. The ``cfg_rdata`` survivor of seed 7 stays until the interface says
when ``cfg_rdata`` may change.

After release 1.0.1 the proofs were committed as ``make proofs`` and run
again with both clocks free, and the ``access_data`` survivor of seed 3 was
proved too, with a register-port reset during the transfer as the one case
that tells it apart (record: Proofs of the survivors). The ``write_valid``
reset survivor of seed 5 still rests on the argument above.
