Issue unit specification
========================

The issue unit is the execution core of a VLIW packet-header microengine for a
400G SmartNIC. It runs one compiler-slotted program per packet header, one
128-bit bundle per cycle at 875 MHz, over a header window held in flops. Two
header contexts alternate, so one loads from the parser while the other
executes. Results leave as the edited header to the editor and 16 metadata
registers to the match-action stage. A request/acknowledge register port on its
own 100 MHz clock loads the stores. The NIC carries 24 engines, twelve per
direction. A 16-bundle program gives one header per 16 cycles, 54.7 Mpps per
engine and 656 Mpps per direction, against the 595 Mpps of minimum-size
400GbE frames.

The block is one flat level, ``issue_unit``, on ASAP7, with 13 SRAM macros and
about 50,000 standard cells. It is not split into partitions, because the byte
crossbar and the stall loop cross every unit. What is seen at the ports and
registers is specified in the interface document (Issue unit interface).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - fetch
     - ``fetch``, ``issue_register``
     - Start address per context, next-address select, instruction store
       (8 x ``fakeram7_128x64``, four banks of two halves), entry table
       (1 x ``fakeram7_64x21``), redirect register, issue register and
       range pre-decode
   * - header buffer
     - ``header_buffer``
     - Two contexts of ``WINDOW_BYTES`` bytes in flops, input staging, loader,
       header output register and staging register
   * - byte crossbar
     - ``read_crossbar``, ``write_crossbar``
     - Three read ports of up to 4 bytes at any offset, two write ports of up
       to 4 bytes under byte enables
   * - slot ALUs
     - ``compare_slot`` (3), ``modify_slot`` (2), ``mask_table``
     - Masked compare, add, subtract, replace and XOR, mask/immediate table
       (4 x ``fakeram7_128x64``, two banks of two halves)
   * - byte interlock
     - ``byte_interlock``
     - Pending-write byte masks, read-range check, stall
   * - metadata
     - ``metadata``
     - 16 x 32-bit registers per context, output register and staging register
   * - register port
     - ``config_port``
     - ``cfg_clk`` side, handshake, crossing, store and register access

The wrappers ``sram_128x64``, ``sram_64x21``, ``clock_gate`` (an ICG with a
test enable), ``sync_cell`` (a two-register synchronizer) and ``reset_sync``
keep kit cells out of the other modules.

Sizing
------

``WINDOW_BYTES`` is the number of header bytes kept per context. The plan is
128, and 96 to 128 is accepted. It is set once, after the first full
synthesis, to the value that brings the cell count nearest 50,000, and is then
frozen. The trial synthesis record in runs/ gives the counts.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - FA
     - Next-address select drives the row address of all eight instruction
       macros, and a bank select register is loaded.
   * - FR
     - The macros return 2 x 64 bits about 220 ps after the edge. A 4:1 bank
       select for each half feeds the issue register. The read and write byte
       ranges are pre-decoded into two masks of ``WINDOW_BYTES`` bits, loaded
       beside the bundle.
   * - IS
     - The interlock ANDs the read mask with the pending mask of the bundle's
       context. Without a stall, the read crossbar extracts three values into
       the EX registers and the mask-table row is addressed.
   * - EX
     - The mask-table row arrives. Compare slots set the flags and modify
       slots compute their results, all registered.
   * - WB
     - Modify results are written into the context under byte enables, and
       metadata writes land.

Fetch rules
^^^^^^^^^^^

These rules fix the cycle of every fetch and issue, and the reference model
follows them exactly. In each cycle t:

* ``issue(t)`` is true when the issue register holds a bundle, the interlock
  does not stall it and no mask-table port access holds it.
* ``accept(t)`` is true when the issue register is empty or issues.
* ``consumed(t)`` is true when the FR stage holds a bundle and ``accept(t)``.
  The issue register then loads that bundle. When ``accept(t)`` is true and FR
  holds nothing, the issue register becomes empty.
* The fetch keeps ``want``, the address of the next bundle that the issue
  register needs. When a bundle is in FR, it is the bundle at ``want``.
* When fetch is running, FA sends ``next(want)`` if ``consumed(t)``, and
  ``want`` otherwise. ``want`` becomes the address sent.
* ``next(p)`` is p + 1 (modulo 512), unless a redirect is armed and p is the
  address of its third delay slot. Then it is the redirect's target, and the
  redirect is disarmed.
* An instruction-store port access in cycle t takes the macros instead. FR
  holds nothing in cycle t+1, and ``want`` is kept or advanced as above, so
  the dropped address is sent in cycle t+1.
* When fetch is idle, it starts in the first cycle in which the context whose
  turn it is is ready: FA sends that context's start address.

Branches and END
^^^^^^^^^^^^^^^^

A branch that issues in cycle t arms the redirect register with its target and
the address of its third delay slot. Its flag is registered at the end of t+1.
The earliest cycle in which its third delay slot can be consumed is t+2, so the
flag is always known in time. A branch that is not taken lets ``next`` give
p + 1. A taken branch in a run with no stall issues its target in cycle t+4,
which is the latency of the original two-deep banking.

END is the same redirect, always taken, with the start address of the other
context as target. It also switches the fetch to that context. If that context
is not ready when its target is due, fetch goes idle and starts as above. If
the context holds a window whose type has no valid entry, it is handed to the
output at once and fetch waits for the context after it.

A branch or END is ignored, and sets status bit 1, when it issues while fewer
than three bundles have issued since the last branch or END that was not
ignored.

The pending mask of a context is the OR of the write masks of that context's
bundles in EX and WB, so two writes in flight to one byte are both covered and
the mask is exactly zero once the last write has landed. A context is handed to
the output at the end of the WB cycle of END's third delay slot.

Example: a 16-bundle program with END in its 13th bundle and no stall issues
bundles in cycles 0 to 15. END issues in cycle 12, its delay slots in 13 to 15,
and the next context's first bundle in cycle 16, so one header leaves every 16
cycles.

Bundle format
-------------

Bundle fields are given with their bit positions in the interface document
(section Bundles). They use 118 bits: three read slots of 10 bits, two modify
slots of 15 bits, five 4-bit word selects, two metadata writes of 8 bits, 14
bits of control and the 8-bit mask-table row. The other 10 bits are reserved
and must be zero.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Organisation
     - Macros
     - Read in
     - Addressing
   * - instruction store
     - 512 x 128, four banks of 128 rows, two halves of 64 bits
     - 8 x ``fakeram7_128x64``
     - FA/FR
     - bank = address bits 8:7, row = bits 6:0, low half = bundle bits 63:0
   * - mask/immediate table
     - 256 x 128, two banks, two halves
     - 4 x ``fakeram7_128x64``
     - IS/EX
     - bank = row bit 7, row bits 6:0
   * - entry table
     - 64 x 21: start address 9, valid 1, type tag 11
     - 1 x ``fakeram7_64x21``
     - cycle after the first input beat
     - packet type

The macro list is derived by a script from the installed platform with every
256x128 view removed, and the build fails if such a view is named or
instantiated. The kit ships no model for ``fakeram7_128x64``, so the project
writes one. A macro with ``ce_in`` low returns unknown data, so the design
never relies on held read data. The register-port address map is in the
interface document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - core_clk
     - ``core_clk``
     - 1142.8 ps (875 MHz)
     - 10 ns
   * - cfg_clk
     - ``cfg_clk``
     - 10 ns, asynchronous to core_clk
     - 10 ns

The 875 MHz core clock comes from the 512-bit packet bus: 400 Gb/s with 12%
headroom needs 448 Gb/s, or 875 M beats of 512 bits per second.

The modes are ``func`` and ``shift``. Capture uses the functional paths and is
timed in ``func``. Both resets pass through ``reset_sync`` and are then applied
synchronously, because no ASAP7 scan flop has an asynchronous reset. In
``test_mode`` the synchronizer is bypassed so that the reset pin controls the
reset directly during test. Their minimum lengths and what each clears are in
the interface document (section Resets).

The register-port request and acknowledge cross as levels of a four-phase
handshake through ``sync_cell``, with address and data held stable while the
request is up. The core side captures them in the cycle after the
synchronized request rises. A synchronized core-reset flag reaches the
``cfg_clk`` side, which holds its request low while the core is in reset. The
synchronized reset is ORed into every clock-gate enable, because a synchronous
reset needs a clock edge.

The crossing assumes that ``cfg_clk`` is at least four times slower than
``core_clk``, so that the core has captured address and data before the
``cfg_clk`` side can change them.

Full scan: every flop is on a chain except the first stage of each
synchronizer. Eight chains on core_clk and one on cfg_clk, never mixing
clocks. They are stitched by location after global placement and ordered
again once the clock tree is built, before any hold repair: each clock's flops
are taken depth first through the tree (a leaf's flops nearest first, then its
sibling leaves, latest subtree first), so that a hop stays on its leaf or goes
to the nearest leaf in the tree, and the sequence is cut into chains of equal
length on the same scan ports. Clock gates are ICGs behind ``clock_gate`` with
the test enable tied to ``scan_en``. Scan ports are declared in the RTL with
outputs tied low until insertion.

Floorplan
---------

The outline is a 3:2 bounding box with its northeast corner, a third of the
width and half the height, notched out for the parser's TCAM block. The notch
has no rows, a hard placement blockage and a routing blockage on M1 to M9, and
no power strap.

The area is set by a starting utilization of 46% (standard cells, taps and
macros over the L's area), because the crossbar is bound by wiring. The plan's
estimate was 5,900 um2 of cells (5,340 flops as SDFHx1 and about 44,000 gates
at 0.09 um2) and 4,400 um2 of macros, which gives an L of about 22,500 um2: a
bounding box near 201 x 134 um with a 67 x 67 um notch. The notch
takes a sixth of the box, so the L is 5/6 of it. For an L area A and a box
1.5 times as wide as it is high, the height is ``sqrt(A / 1.25)``.

The first full synthesis at ``WINDOW_BYTES`` = 112 gave 11,162 um2 of cells
and macros (Liberty areas). With scan flops counted as SDFH and the taps, the
outline that gives 46% is 220.32 x 146.88 um with a 73.44 x 73.44 um notch,
on the placement grid, and the core inside a 2.16 um margin has an L of
25,712 um2. flow/outline.mk holds these figures, written by its
generator flow/scripts/outline.tcl. They are fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west arm, north half
     - instruction store: two rows of four macros flush with the north edge,
       as face-to-face pairs (left MY, right R0) around two pin channels of
       about 15 um. The west channel holds all four banks' low halves and the
       east channel the high halves, so each 4:1 select sits at its channel's
       south mouth.
   * - below the instruction store
     - issue register, pre-decode, next-address select, byte interlock
   * - west edge, middle
     - input staging register, loader, entry table with pins facing east
   * - southwest corner
     - header buffer, both contexts interleaved byte by byte, with the
       crossbars among them
   * - east arm
     - mask/immediate table flush under the notch (one face-to-face pair of
       two rows), slot ALUs and flag registers at its channel mouth, header
       output register along the east edge
   * - south edge
     - metadata registers and output register, core clock entry
   * - north edge, west
     - register port logic and its synchronizers

Macros keep R0 or MY so that their M4 pins stay on a vertical edge, and any
two macros lie at least 2.16 um apart. The lowest M4 pin of a 128x64 lies
48 nm above its edge, so an SRAM stacked straight on another would have that
pin within the M4 spacing of the lower SRAM's blockage; 2.16 um is one step of
the grid that keeps the pins on tracks and covers both macros' 1.08 um halos.
Pins:
header input on M4 along the west edge, header output on M4 and M6
alternating on the east edge below the notch, metadata on M5 and M7 along the
south edge, register port on the north edge west of the notch, clocks and
resets with their interfaces, scan on the south edge.

The grid uses M1 and M2 rails, M5 and M6 straps every 2.7 um over the logic
and the macros, M7 straps every 10.8 um that join M6 to M8, and M8 and M9
straps that carry the block's power pins (M8 every 10.8 um, M9 every
21.6 um). The macros' supply bars on M4 are picked up by the M5 straps alone,
so the M5 pitch sets the drop at the macros. The entry table is 5.51 um wide,
and at 5.4 um it saw one strap of each rail. Signals stay on M1 to M7.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS (ps)
     - Total (ps)
   * - macro read, 4:1 select, issue register with pre-decode
     - 240 + 150 + 100 + 35
     - 525
   * - interlock reduction, stall fan-out to issue register and macro address
     - 60 + 175 + 150 + 55 + 35
     - 475
   * - read crossbar from issue register to EX register
     - 60 + 230 + 210 + 60 + 65
     - 625
   * - mask table and ALU to flag register
     - 240 + 200 + 60 + 65
     - 565
   * - flag register to redirect at the macro address
     - 60 + 110 + 80 + 55 + 35
     - 340
   * - header output register to pin
     - 60 + 40 + 515 + 35
     - 650
   * - metadata output register to pin
     - 60 + 40 + 570 + 35
     - 705

The period is 1142.8 ps. Setup uncertainty is 35 ps and hold uncertainty
8 ps. Estimates include 5% OCV on cells and nets and 10% on the macros, whose
only view is typical, so macro figures are estimates. Each macro is clocked from
the register tree by a buffer of its own, a sibling of the nearest register
leaf buffer, so it is clocked with the registers around it. The buffer stands
in front of the macro's clock pin, so the long wire from the branch runs into
a buffer input rather than into the macro's clock pin. Where a macro's buffer
lies more than 40 um from the branch's driver, the far buffers of that branch
share a repeater halfway, on a net of their own, so that the long wire is
split and does not share the branch's tree (record: Recovery). The plan first
hung the macros one level early, straight on the branch nets; in the first
clock tree, four macros on one branch net loaded it with their long clock
wires and came out up to 300 ps late at global route, with the leaves of that
branch (record: Clock tree, runs H and J). The tree's leaves take at most 20
registers over at most 25 um, and the routed block's ECO balances the port
registers' leaves on the extraction (delay stages on early leaves, a late
leaf's buffer one level up), so that no port register lies more than 5% of
the period from the mean clock arrival of the clock's registers. The tree's
own estimate could not be used for that: it saw neither the header input
stage's early gated subtree nor the 75 um branch wire behind the header
output's latest leaf (record: Closure, run S). Hold is repaired to 15 ps
at FF, before routing and again in the routed block's ECO: the top's 10 ps
plus what the ECO's reroute was measured to move a hold path (record:
Recovery). Registers behind the ECO's own clock edits are repaired to 22 ps,
because the estimate prices those new clock wires until they are routed.
The ECO's reroute moves every wire, so a last step repairs what it leaves
under 10 ps of setup at SS or 12 ps of hold at FF on the extraction, with
each port timed from the register that the sign-off takes as its reference at
that corner, and routes only the nets it changed (record: Recovery).
SLVT is kept to at most 25% of cells. Static IR
drop is at most 3% per rail with 2.0 mW per 128x64 macro and 0.8 mW for the
64x21.

Port budgets, measured from the mean clock arrival at the clock's registers: header
input 460 ps, header output 515 ps, metadata output 570 ps (the match-action
stage sits farther away), register port 4 ns on cfg_clk, and 4 ns for the test
ports in shift. Each interface's budget holds in both directions, because the
ready signal travels the same distance as the data. Ports are driven by
``BUFx2_ASAP7_75t_L`` and outputs carry 5 fF.

Verification
------------

A cycle-level reference model (model/) follows this document and the
interface document. It predicts every output beat, the cycle in which it
appears, and each packet's issue and stall cycles. The self-checking
testbench (tb/) compares the block against it. The sustained workload streams
headers through a stall-free 16-bundle program with both consumers always
ready and prints ``FIGURE mpps``, which is 875 x (N - 1) / C for N headers
whose first output beats span C cycles.

A second sustained workload, the branch workload, runs at the end of the
interlock run. Four programs branch into all four instruction banks, fall
through two bank boundaries, end at six positions and read bytes written one
and two bundles earlier in their context, over 1,200 packets whose selector
byte steps each program through all of its paths. The testbench plans the
issues of every packet from the fetch and branch rules above, and the
model's issue log, issue cycles and stall cycles must match the plan. The
block's last issue of each packet, seen in its first header beat four cycles
later, must match the model and the plan, and ``ISSUE_CYCLES`` and
``STALL_CYCLES`` are read while the traffic runs. The run prints the minimum,
maximum and total issue and stall cycles per packet as ``FIGURE branch_*``
lines.

The testbench has twelve runs, each compared with the model in every cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - Sustained workload, ``FIGURE mpps``, counters read while traffic runs
   * - ``test=interlock``
     - The stall before each bundle of a program, writes at the window edge,
       packets back to back, reads beside pending writes in every group and
       at every place in a group (no stall), single-byte writes read by the
       next bundle through each read slot, and the branch workload
   * - ``test=redirect``
     - Branches and END with a stall at each position, port accesses in each
       delay slot, nested controls, a loop
   * - ``test=backpressure``
     - Ready toggling, random and held on each output, and the context that
       takes the next window released or half copied under every combination
       of ``hdr_in_valid`` and the two readies, in both contexts
   * - ``test=port``
     - Staging rules, unmapped addresses, the idle bit while one output path
       is still full, accesses of every kind in traffic at offsets of -8 to 8
       cycles to lookups and redirects, and requests held after the
       acknowledge
   * - ``test=reset``
     - Each reset alone and together in traffic with an access after it, each
       reset in each cycle of a transfer, a CONTROL read with the core reset in
       each cycle around its acknowledge, the redirect register through a core
       reset, and resets in test mode
   * - ``test=run``
     - The run bit cleared and set at each offset to a first beat
   * - ``test=invalid``
     - Types with no valid entry alone, in pairs and under backpressure, and
       status bit 2 read in each cycle around the END that passes over one
   * - ``test=metadata``
     - Registers that a program does not write
   * - ``test=bytes``
     - Byte order and slot arithmetic, each bit of the word as the only
       difference in each compare slot under full and alternate-bit masks,
       and every offset through every read slot and both modify slots with
       each window also sent inverted
   * - ``test=random`` (two seeds)
     - Random programs with forward branches, random readiness and a core
       reset in traffic

In every run the host checks that ``cfg_rdata`` is zero after each write that
reaches the core and unchanged after a staged write.

The mutants check was run on its default draw and on seeds 1 to 8 (record:
Mutants of nine draws). These survivors cannot be caught. The invariants
marked as proved are proved by ``make proofs`` (record: Proofs of the
survivors).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - Bit 7 of a word select's offset in ``modify_slot`` or ``compare_slot``
       (default 11, seed 1 13)
     - Verilator cuts the offset to the 7 bits that a 128-bit row needs
   * - ``!write_valid`` stuck at 1 in ``idle`` (seed 2, 12)
     - A bundle in write-back belongs to a context that is not empty (proved)
   * - ``running`` stuck at 0 in ``idle_skip`` (seed 1, 98)
     - While fetch runs, the context whose turn it is is not ready (proved)
   * - ``staged_second`` stuck at 1 in the high load of context 0 (seed 4,
       109)
     - Nothing reads a context between its two beats (proved)
   * - Capture condition of ``access_data`` inverted (seed 3, 97)
     - Address and data are held from the request until the access, with any
       core reset and a ``cfg_clk`` at least two times slower than
       ``core_clk`` (proved). Only a register-port reset during an odd store
       write that the core has already seen tells it apart, and the
       interface leaves the half that such an access writes undefined until
       the host writes both of its words again
   * - Reset of ``write_valid`` lost (seed 5, 91)
     - Shows only with a core reset of one cycle, shorter than the minimum
   * - ``cfg_rdata`` loaded in every cycle of a transfer (seed 7, 90)
     - Changes ``cfg_rdata`` only while ``cfg_ack`` is low, which the
       interface leaves open
