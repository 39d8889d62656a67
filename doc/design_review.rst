Design review
=============

The plan was reviewed on the requirements and the plan alone, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second round on the plan and the requirements
added R13 to R17. Each finding below was fixed in the plan or the
specification before the RTL was written, and none eased a requirement. The
last column names the testbench run or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A redirect tied to cycle t+2 loses a delay slot when the first delay
       slot stalls or a port access holds the fetch: FA re-reads the second
       slot's row, and at t+2 the target replaces the third slot's. END then
       drops the program's 16th bundle. Two branches in a row both claim FA.
     - serious
     - The target waits in a redirect register and replaces the fetch of the
       branch address + 4 when it is due. A branch or END inside another's
       delay slots is ignored and sets a sticky status bit.
     - bench run ``test=redirect``, and the branch workload at the end of
       ``test=interlock`` (stalls in delay slots)
   * - R2
     - With pending bits set at issue and cleared at WB, writers at t and t+1
       to one byte and a reader at t+2: the first writer's WB clears the bit,
       and the reader issues before the second write lands.
     - serious
     - The pending mask is the OR of the write masks of the context's
       bundles in EX and WB.
     - bench run ``test=interlock``, with its branch workload (reads one and
       two bundles after a write)
   * - R3
     - With ``hdr_out_ready`` and ``meta_out_ready`` registered first, an
       output register that advances on the last cycle's ready repeats a beat
       when ready rises and drops one when it falls.
     - serious
     - Both ready inputs load their output registers in the same cycle, with
       the next beat staged beside them.
     - bench run ``test=backpressure``
   * - R4
     - The core acknowledges a port write and is then reset. The cfg side may
       miss the acknowledge, the core repeats the access after reset, and an
       odd-word write commits a staging word that the reset cleared.
     - serious
     - Staging is on the cfg side. A synchronized core-reset flag holds the
       cfg side's request low during the core reset, and the request rises
       again after it. The access is made once or twice with the same data.
     - bench run ``test=reset``
   * - R5
     - An instruction-store port access returns its row in the next cycle and
       nothing stops the issue register from taking it as a bundle. An
       entry-table port access in the cycle of a lookup loses one of them.
     - serious
     - An instruction-store port cycle makes the next FR cycle a bubble and
       the fetch repeats the dropped address. A mask-table port cycle holds
       issue. The entry table serves the port only when no lookup is due.
     - bench runs ``test=port`` and ``test=redirect``
   * - R6
     - A synchronous reset needs a clock edge, and a clock gate whose enable
       comes from logic in reset stays closed, so a gated flop keeps its
       state through reset.
     - minor
     - The synchronized reset is ORed into every clock-gate enable.
     - bench run ``test=reset`` and the four-state reset simulation
   * - R7
     - Clearing the run bit between the two input beats strands a half-loaded
       window whose start address was already read.
     - minor
     - The run bit is sampled at a window's first beat, and status has an
       idle bit.
     - bench run ``test=run``
   * - R8
     - The two-beat interfaces carry no first-beat marker. A core reset
       between beats leaves the parser holding the second beat, which the
       loader takes as a first beat.
     - minor
     - ``core_rst_n`` also resets the parser, editor and match-action stage,
       as the integration notes state.
     - bench run ``test=reset`` (its source and sinks are reset with the
       core)
   * - R9
     - The bundle fields were said to add to 122 bits, but add to 118.
     - minor
     - The count is 118, with 10 reserved bits that must be zero.
     - the specification's bundle table and the model's decoder
   * - R10
     - ``FIGURE mpps`` as 875 x N / C counts one header too many, so a
       16.5-cycle engine would pass.
     - minor
     - The figure is 875 x (N - 1) / C.
     - bench run ``test=workload``
   * - R11
     - The cell-area estimate of 5,200 um2 left 0.073 um2 per gate after the
       scan flops, the size of a buffer.
     - minor
     - The estimate is 5,900 um2, and the outline is set from the first full
       synthesis.
     - trial synthesis and placement record in runs/
   * - R12
     - M6 and M8 are both horizontal and nothing in the grid joined them.
     - minor
     - Sparse M7 straps join M6 to M8.
     - the sign-off command's grid and ir checks (run T)
   * - R13
     - The metadata output is held off for 60 cycles while the editor is
       ready. The next packet's header drains and its context looks empty, so
       a new window is loaded into it and the lookup overwrites metadata that
       has not left yet.
     - serious
     - A context accepts a new window only after both its header and its
       metadata have been copied into the output registers.
     - bench run ``test=backpressure`` (long stall of each output alone)
   * - R14
     - A packet type whose entry is not valid had no outcome. Each natural
       reading (hang, drop, forward) needs the neighbours to agree.
     - serious
     - The window is forwarded unchanged with metadata register 0 holding the
       entry's tag and the rest zero, no bundle runs, status bit 2 is set,
       and the next context follows in turn.
     - bench run ``test=invalid``
   * - R15
     - Byte order was not defined. With lowest-offset-in-the-low-byte lanes,
       adding 1 to bytes ``00 FF`` writes back ``01 FF``, and RTL and model
       would agree on the wrong answer.
     - serious
     - Byte lanes, network-order fields, right-aligned short reads and the
       order of immediates and byte enables are defined in the interface
       document.
     - bench run ``test=bytes`` (IPv4 examples with carries)
   * - R16
     - Metadata registers that a program does not write keep an earlier
       packet's values.
     - minor
     - Registers 1 to 15 are cleared when the type tag is written, before the
       first bundle can write them.
     - bench run ``test=metadata`` (alternating programs)
   * - R17
     - An access past the end of the window: a wrapping crossbar writes byte
       0, while a shifted range mask drops the overflow, so the interlock lets
       a read of byte 0 through.
     - serious
     - Bytes at or beyond ``WINDOW_BYTES`` read zero, are never written and
       never pending, and offsets never wrap, in both crossbars, the masks and
       the model.
     - bench run ``test=interlock`` (accesses at the window edge)

Closure findings
----------------

The first full pass (runs N to S) found the faults below in the floorplan,
the grid and the clock tree. Each was fixed in the flow's scripts, and the
fix is covered by the check named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Hung straight on branch nets, four mask-table SRAMs shared one clock
       net and were clocked up to 300 ps late at global route (run H).
     - serious
     - Each SRAM's clock pin gets a buffer of its own, a sibling of the
       nearest register leaf buffer.
     - the sign-off command's timing check (run T)
   * - C2
     - That buffer stood where the leaf buffer stood, up to 69 um from the
       SRAM, and drove the whole wire into the clock pin. The mask table's
       reads launched 132 ps late and setup was -60 ps at global route
       (run Q).
     - serious
     - The buffer stands 2.7 um in front of the SRAM's clock pin.
     - global route timing of runs R and T and the sign-off command's timing
       check (run T)
   * - C3
     - The stacked SRAMs abutted, and the lowest M4 pin of each upper SRAM
       lay 48 nm from the blockage of the one below. The router left 6
       spacing markers (runs M to P).
     - minor
     - Macros keep 2.16 um apart, one step of the grid that keeps their pins
       on tracks.
     - the floorplan check with its fault ``macro_stacked`` (CI), and the
       sign-off command's routing check (run T)
   * - C4
     - With M5 and M6 straps every 5.4 um, the drop built up in those straps
       and peaked at the SRAMs, whose supply bars only M5 picks up: 3.40% on
       VDD at the entry table and 3.06% on VSS (runs N to P).
     - serious
     - M5 and M6 straps every 2.7 um, M7 and M8 every 10.8 um.
     - the sign-off command's grid and ir checks (run T)
   * - C5
     - Leaf clusters of up to 30 registers over 50 um left the far header
       output registers up to 68 ps after the port registers' mean arrival
       (run P).
     - serious
     - Leaf clusters of at most 20 registers over 25 um.
     - the sign-off command's port-skew check (run R), which still failed:
       the header output's spread was smaller, but the header input stage
       registers arrived up to 70.5 ps early at SS; closed with C7
   * - C6
     - Ports whose net reached a register directly had no buffer, and the
       far registers of long leaves saw clock-pin slews of up to 184 ps
       (run O).
     - minor
     - The ECO adds a buffer at each such port and a clock buffer for the
       far registers of each slow leaf.
     - the sign-off command's electrical and clocks checks (run T)
   * - C7
     - The header input stage's gated subtree came up to 70.5 ps before the
       mean arrival at SS, and the header output's far leaf, 75 um from its
       branch buffer, 64.2 ps after it (run R). The tree's placement
       estimate showed neither.
     - serious
     - The ECO balances the port registers' leaves on the routed
       database's extraction: delay stages on early leaves, the late leaf's
       driver one level up, until every port register is predicted within
       35 ps.
     - the sign-off command's port-skew check (runs S and T: 52.7 ps at SS,
       39.2 at TT, 32.3 at FF)

Release findings
----------------

Release 1.0 was then reviewed as a hand-off: its views against the block's
own timing, and its testbench against other draws of the sign-off's mutants.
Both findings were fixed in release 1.0.1 without a change to the RTL or the
layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The Liberty views were nominal. ``write_timing_model`` sets the
       block's 5% derates aside and gives a clock-to-output arc its late
       table only. At SS a top timed from them passed ``hdr_in_valid`` with
       35.5 ps of setup that the block does not have, and took
       ``hdr_out_valid`` 50.2 ps later than its early arrival, which hides a
       hold miss at the editor's registers. Only nine ports had been
       compared.
     - serious
     - A late and an early view per corner, their tables moved by each
       port's measured difference to the routed netlist with the derates.
       The comparison covers every port at every corner and fails
       ``make views`` on an arc more than 0.5 ps optimistic.
     - ``make views`` on run T's layout, with its fault rule (record Hand-off
       views, section Views of release 1.0.1)
   * - V2
     - The testbench passed the default mutant draw but not others. Seed 5
       left 5 of 30 survivors (83.3%, the bar is 85%), among them a
       synchronizer stage of the core-reset flag stuck at 0, a compare bit
       stuck, a clock-gate enable of one header group stuck and the reset
       value of the redirect register. Seeds 2 to 4 and 1, 6 to 8 left 1 to 5
       each.
     - serious
     - New checks from the interface document in the existing runs: a
       CONTROL read with the core reset in each cycle around its
       acknowledge, read data after writes, every compare bit, single-byte
       writes and reads beside pending writes, inverted windows and swapped
       modify slots, and more (specification, section Verification).
     - the sign-off's mutants check on the default draw and seeds 1 to 8
       (record Mutants of nine draws); ``make proofs`` for four survivors
       (record Proofs of the survivors)
