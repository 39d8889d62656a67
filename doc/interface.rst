Issue unit interface
====================

This document gives what is seen at the ports and through the register port,
fully enough to build a testbench from. The block is ``issue_unit``. Its
parameter ``WINDOW_BYTES`` is the number of header bytes held per context
(see the specification, section Sizing). Cycle numbers below count
``core_clk`` rising edges, and "cycle t" is the interval that ends at the
edge where a register takes its cycle-t value.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 875 MHz (period 1142.8 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register-port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``hdr_in_valid``
     - in
     - 1
     - core
     - Header input beat valid
   * - ``hdr_in_ready``
     - out
     - 1
     - core
     - Header input beat accepted when both are high
   * - ``hdr_in_data``
     - in
     - 512
     - core
     - Header bytes, 64 per beat
   * - ``hdr_in_type``
     - in
     - 6
     - core
     - Packet type, read with the first beat only
   * - ``hdr_out_valid``
     - out
     - 1
     - core
     - Header output beat valid
   * - ``hdr_out_ready``
     - in
     - 1
     - core
     - Editor takes the beat when both are high
   * - ``hdr_out_data``
     - out
     - 512
     - core
     - Header bytes, 64 per beat
   * - ``meta_out_valid``
     - out
     - 1
     - core
     - Metadata beat valid
   * - ``meta_out_ready``
     - in
     - 1
     - core
     - Match-action stage takes the beat when both are high
   * - ``meta_out_data``
     - out
     - 256
     - core
     - Eight metadata registers per beat
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - Register-port request (four-phase)
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - Acknowledge (four-phase)
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - both
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - both
     - Scan chain inputs (chains 0 to 7 on ``core_clk``, 8 on ``cfg_clk``)
   * - ``scan_out``
     - out
     - 9
     - both
     - Scan chain outputs (tied low in the RTL, driven after scan insertion)

Every output is driven by a register. Every input is registered before it is
used, except ``hdr_in_valid``, ``hdr_out_ready`` and ``meta_out_ready``, which
act on their interface's registers in the same cycle.

Byte lanes and numeric fields
-----------------------------

A header window is a byte array, byte 0 first on the wire. Byte ``i`` of a beat
sits on data bits ``8*i+7`` to ``8*i``. The first beat of a window carries
bytes 0 to 63 and the second beat bytes 64 to 127. This holds for
``hdr_in_data`` and ``hdr_out_data``.

Numeric fields are in network byte order. A read slot of length L at offset O
returns the 32-bit value whose most significant of the L bytes is byte O, right
aligned and zero extended. A read of bytes ``00 FF`` (length 2) gives
0x000000FF. A modify slot works on the four bytes O to O+3 as one big-endian
word: byte enable bit k writes byte O+k with bits ``31-8k`` to ``24-8k`` of the
result. Immediates and masks in the mask table follow the same order.

Example: the IPv4 total length is bytes 2 and 3 of the IP header. To add 1 to
it with the header at offset 14, the program reads 4 bytes at offset 14 in
read slot 0, and modify slot 0 takes source 0, operation ADD, an immediate of
0x00000001, offset 14 and byte enables 1100 (bits 3 and 2, bytes 16 and 17).
Bytes ``00 FF`` become ``01 00``. To add 1 to a 16-bit field in bytes 14 and
15, the immediate is 0x00010000 and the enables are 0011, so no carry from the
lower bytes enters the field and the carry out of it is dropped.

Bytes at or beyond ``WINDOW_BYTES``
-----------------------------------

Only bytes 0 to ``WINDOW_BYTES``-1 are stored. Input bytes at or beyond
``WINDOW_BYTES`` are dropped, and the header output carries zero there. A read
slot byte at or beyond ``WINDOW_BYTES`` reads as zero and is not part of the
read range that the interlock checks. A modify slot byte at or beyond
``WINDOW_BYTES`` is not written and is not part of the pending-write range.
Offsets never wrap: a 4-byte write at offset 126 writes bytes 126 and 127 and
nothing else. With ``WINDOW_BYTES`` = 128 the same rule applies to bytes 128
to 130, which a slot at offset 127 can address.

Header input
------------

A beat is accepted in a cycle where ``hdr_in_valid`` and ``hdr_in_ready`` are
both high. Beats alternate between first and second beats, starting with a
first beat after reset. The block loads windows into contexts 0, 1, 0, 1 and so
on.

``hdr_in_ready`` in cycle t is 1 when the next beat is a second beat, or when
the next beat is a first beat, the run bit is 1 and the context that the next
window goes to is empty, all as held in the registers in cycle t. It is 0 while
the core is in reset.

For a window whose first beat is accepted in cycle a and second beat in cycle
b (b > a):

* the entry table is read with ``hdr_in_type`` in cycle a+1;
* at the end of cycle a+2 the context's metadata register 0 is loaded with the
  entry's type tag, zero extended, and registers 1 to 15 are cleared;
* the context is ready at the end of cycle max(a+2, b+1).

A context is empty again from the cycle after the one in which the last of its
two header beats and two metadata beats is copied (see Output paths).

Program execution
-----------------

Bundles
^^^^^^^

A bundle is 128 bits. Bits 118 to 127 are reserved and must be zero, and the
block ignores them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0, 8:7, 9
     - read slot 0: offset, length, enable
     - length code n reads n+1 bytes
   * - 16:10, 18:17, 19
     - read slot 1
     -
   * - 26:20, 28:27, 29
     - read slot 2
     -
   * - 36:30, 40:37, 42:41, 44:43
     - modify slot 0: offset, byte enables, operation, source
     -
   * - 51:45, 55:52, 57:56, 59:58
     - modify slot 1
     -
   * - 63:60, 67:64, 71:68
     - word selects of compare slots 0, 1, 2
     - bits 1:0 select the immediate word, bits 3:2 the mask word
   * - 75:72, 79:76
     - word selects of modify slots 0, 1
     - as above
   * - 83:80, 86:84, 87
     - metadata write 0: register, source, enable
     -
   * - 91:88, 94:92, 95
     - metadata write 1
     -
   * - 97:96
     - control operation
     - 0 next, 1 branch, 2 END, 3 reserved (acts as next)
   * - 100:98
     - flag select
     - bits 1:0 pick flag 0, 1 or 2, or 3 for true; bit 2 inverts
   * - 109:101
     - branch target
     - bundle address
   * - 117:110
     - mask-table row
     - 0 to 255

The mask-table row holds four 32-bit words, word w in bits ``32w+31`` to
``32w``.

Slot operations
^^^^^^^^^^^^^^^

Read slot i gives the value V_i (zero when its enable is 0). Compare slot i
uses V_i with its mask word M and immediate word I and sets flag i to 1 when
``((V_i ^ I) & M) == 0``.

A modify slot takes operand A from its source (0, 1 or 2 for V_0, V_1 or V_2
of the same bundle, 3 for zero), and computes the result R from A, its
immediate word I and its mask word M:

.. list-table::
   :header-rows: 1

   * - Operation
     - Name
     - Result
   * - 0
     - ADD
     - A + I, modulo 2^32
   * - 1
     - SUB
     - A - I, modulo 2^32
   * - 2
     - REPLACE
     - (A & ~M) | (I & M)
   * - 3
     - XOR
     - A ^ I

R is written into the bundle's context under the byte enables, as given in
Byte lanes and numeric fields. When both modify slots write one byte, modify
slot 1's byte is stored.

A metadata write with its enable set loads register ``register`` of the
bundle's context from its source:

.. list-table::
   :header-rows: 1

   * - Source
     - Value
   * - 0, 1, 2
     - V_0, V_1, V_2
   * - 3, 4
     - R of modify slot 0, 1
   * - 5
     - word 3 of the bundle's mask-table row
   * - 6
     - the flags, ``{29'b0, flag2, flag1, flag0}``
   * - 7
     - zero

When both metadata writes name one register, write 1's value is stored. A
write to register 0 replaces the type tag.

Timing of a bundle
^^^^^^^^^^^^^^^^^^

A bundle that issues in cycle t reads its header bytes in cycle t. Its modify
results and metadata writes take effect at the end of cycle t+2. Its flags are
registered at the end of cycle t+1.

The interlock stalls the bundle in the issue register in any cycle in which
one of its enabled read bytes is written by a bundle of the same context that
issued one or two cycles earlier and has not yet completed. A dependent bundle
directly behind its writer therefore waits two cycles. Two writers to one byte
in flight at once are both covered. A stall holds the issue register and the
fetch.

Fetch and redirects
^^^^^^^^^^^^^^^^^^^

The model in the specification (section Pipeline) defines the exact cycle in
which each bundle is fetched and issued. In short: the fetch reads the
instruction store one cycle ahead of the issue register, a branch's or END's
three following bundles always issue (delay slots), and the target replaces
the fetch of the bundle at branch address + 4 when that fetch is due, however
many stalls or port holds come between. A taken branch that issues in cycle t
with no stall or port hold after it has its target issue in cycle t+4.

A branch is taken when its selected flag, after the optional inversion, is 1.
END is always taken. Its target is the start address of the next context in
turn. If that context is not ready when the target is due, issue idles until it
is, and the first bundle is fetched in the first cycle in which it is ready.

A branch or END that issues as one of the three delay slots of another is
ignored, and status bit 1 is set at the end of its issue cycle.

Packet types with no valid entry
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the entry for a window's type has its valid bit clear, no bundle runs for
that window. When its turn to execute comes (fetch idle and the context ready,
or the END target of the context before it due), the context is handed to the
output at the end of that cycle, with the header as loaded, metadata register 0
holding the entry's tag field and registers 1 to 15 zero, and status bit 2 is
set at the same edge. The next context in turn follows. Its beats still leave
after those of the context before it.

Context hand-over
^^^^^^^^^^^^^^^^^

A context is handed to the output at the end of the write-back cycle of END's
last delay slot (cycle s+2 for a last delay slot that issued in cycle s), so
its header and metadata are read from cycle s+3 on. Beats leave in the order in
which their contexts were loaded. A window with no valid entry can be handed
over before the context loaded ahead of it.

Output paths
------------

The header output and the metadata output each have an output register and one
staging register beside it. The header of a context leaves in two beats, bytes
0 to 63 then bytes 64 to 127. The metadata leaves in two beats, registers 0 to
7 and then 8 to 15, with register r of a beat in bits ``32*(r mod 8)+31`` to
``32*(r mod 8)``.

Each path works alone. In each cycle, with O the output register and S the
staging register of a path:

* O loads when it is empty or ``*_ready`` is high. It loads from S when S is
  full, else from the context's next beat if one is available.
* S loads the context's next beat when S is empty and O does not take that
  beat, or when O takes S's beat in this cycle.
* ``*_valid`` is O's full flag. While it is low, the data output keeps the
  last beat sent; after a core reset it is undefined until the first beat.

A beat becomes available in the first cycle in which its context has been
handed to the output and the beats before it on that path have been taken
from the context. A beat is "copied" in the cycle in which O or S loads it.

Register port
-------------

Handshake
^^^^^^^^^

The register port is a four-phase handshake on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, waits
for ``cfg_ack``, reads ``cfg_rdata`` for a read, lowers ``cfg_req``, and waits
for ``cfg_ack`` to fall before the next request. The ``cfg_clk`` side lowers
its request to the core at the edge at which ``cfg_ack`` rises, and the core
side then closes its half of the transfer. ``cfg_ack`` falls at the edge after
the one that registers ``cfg_req`` low, and, for a transfer that reaches the
core, no earlier than the third ``cfg_clk`` edge after it rose. In silicon the
synchronizers may delay the fall by one cycle.

Address map
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x07FF
     - instruction store
     - R/W
     - bundle ``addr[10:2]``, 32-bit word ``addr[1:0]`` (bundle bits ``32w+31`` to ``32w``)
   * - 0x0800 to 0x0BFF
     - mask table
     - R/W
     - row ``addr[9:2]``, word ``addr[1:0]``
   * - 0x0C00 to 0x0C3F
     - entry table
     - R/W
     - type ``addr[5:0]``: bits 8:0 start address, 9 valid, 20:10 type tag
   * - 0x0D00
     - CONTROL
     - R/W
     - bit 0 run
   * - 0x0D01
     - STATUS
     - R, W1C
     - bit 0 idle (read only), bit 1 nested control, bit 2 invalid entry
   * - 0x0D02
     - HEADERS
     - R
     - headers sent (count of second header output beats taken)
   * - 0x0D03
     - ISSUE_CYCLES
     - R
     - cycles in which a bundle issued
   * - 0x0D04
     - STALL_CYCLES
     - R
     - cycles in which the interlock stalled a bundle

Every other address reads zero and ignores writes. ``cfg_rdata`` reads zero
after a write that reaches the core, and is unchanged after a write to an even
store word. STALL_CYCLES counts every cycle in which the interlock condition
holds for the bundle in the issue register, also when a mask-table port access
holds it in the same cycle. The idle bit and the counters are read as they
stand in the access cycle. When a status bit is set and written with 1 in the
same cycle, it stays set. Unused bits read zero. The
counters are 32 bits, wrap, are cleared by the core reset and ignore writes.

Writes to the two stores go in 64-bit halves. A write to an even word (address
bit 0 clear) is held in a 32-bit staging register on the ``cfg_clk`` side and
is acknowledged without touching the store. A write to an odd word writes the
half that holds it (words 0 and 1, or 2 and 3) with the staging register as the
even word and the write data as the odd word. The staging register keeps its
value after use and is cleared by the register-port reset. Reads of either
store return the stored word. The entry table and the registers take whole
words.

The idle bit is 1 when both contexts are empty, no window is half loaded, no
bundle is in the pipeline and both output paths are empty.

Timing of a port access in the core
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``cfg_clk`` side registers ``cfg_req`` at each edge. At the edge after
the one that first registered it high (edge E), it raises its request to the
core, holding address, data and direction. The core's two-stage synchronizer
takes the request at the first ``core_clk`` edge after E and the next one; call
the cycle that starts at the second of those edges cycle C. The access is made
in cycle C+1 (cycle A), except an entry-table access in a cycle in which a lookup is due,
which is made in cycle C+2. The core raises its acknowledge at the end of
cycle A+1, with the read data beside it, and the ``cfg_clk`` side passes it to
``cfg_ack`` through its own two-register synchronizer, so ``cfg_ack`` rises at
the third ``cfg_clk`` edge after the core's acknowledge. A simulation with
ideal clocks sees exactly this, and in silicon each synchronizer may add one
cycle. A write to an even store word is acknowledged at edge E from the
staging register, with ``cfg_rdata`` unchanged.

Accesses in flight
^^^^^^^^^^^^^^^^^^

Where a port access meets the block's own use of a store or register, the
outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - instruction store access against fetch
     - The access takes the macros in its cycle p. The fetch of cycle p is
       dropped, the bundle fetched at p-1 still reaches the issue register,
       the cycle p+1 has no bundle from the store, and the dropped address is
       fetched in cycle p+1. A write at p is seen by fetches from p+1 on.
   * - mask-table access against issue
     - The access takes the mask table in its cycle p. The bundle in the issue
       register does not issue in cycle p. A write at p is seen by bundles that
       issue from p+1 on.
   * - entry-table access against a lookup
     - The lookup goes first and the access waits one cycle. A write made in
       cycle p is seen by lookups from p+1 on.
   * - register read against counting
     - The value of the register in the access cycle is returned.
   * - port read of a store half whose even word is staged
     - The read returns the stored word, not the staged one.
   * - CONTROL write against a first beat
     - The run bit is sampled by ``hdr_in_ready`` (see Header input). A window
       whose first beat was accepted always completes. After the run bit is
       cleared no further first beat is accepted, the windows already loaded
       execute and leave, and the idle bit rises when all have left.
   * - ``cfg_rst_n`` during a transfer
     - The ``cfg_clk`` side drops its request, ``cfg_ack`` stays low, and the
       staging register is cleared. The access is made once if the core has
       already seen the request, and not at all otherwise. When that access is
       to an odd store word, the half that it writes is undefined until the
       host writes both of its words again. The host may lower ``cfg_req`` at
       any time while ``cfg_rst_n`` is low, and after the reset starts again
       from the even word of a half whose odd word was not acknowledged.
   * - ``core_rst_n`` during a transfer
     - The ``cfg_clk`` side holds its request low while the core is in reset
       and raises it again afterwards. The access is made once or twice,
       always with the same address and data. ``cfg_ack`` rises only after an
       access made after the reset, except that an acknowledge already on its
       way can rise up to three ``cfg_clk`` and three ``core_clk`` cycles
       (35 ns at 100 MHz) after ``core_rst_n`` falls, for an access made only
       before the reset.
   * - request while the core is in reset
     - Held until the reset ends, then made, with ``cfg_ack`` within twelve
       ``cfg_clk`` cycles after ``core_rst_n`` rises. A write to an even store
       word is acknowledged from the staging register at once.

Resets
------

Both resets are asserted low at the pins and may change at any time. Each is
synchronized to its own clock by two registers and applied synchronously, so
the reset state shows from the third cycle of its clock after the pin falls,
and the logic runs again from the third cycle after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 40 ns and at least four ``cfg_clk`` cycles, with both clocks running
     - All contexts empty, pipeline and redirect empty (so the first branch or
       END after the reset is not ignored), run bit 0, status
       bits 1 and 2, counters, both output paths empty, ``hdr_in_ready`` 0,
       the core half of the register-port handshake
   * - ``cfg_rst_n``
     - 40 ns and at least four ``cfg_clk`` cycles, with both clocks running
     - The ``cfg_clk`` half of the handshake, including the register that
       samples ``cfg_req``, ``cfg_ack``, ``cfg_rdata`` and the staging
       register

The minimum covers the two synchronizer stages and the first applied cycle on
both clocks. The core reset must reach the ``cfg_clk`` side (three
``core_clk`` and three ``cfg_clk`` cycles) so that the request is dropped,
and the register-port reset takes three ``cfg_clk`` cycles. The instruction
store, mask table and entry table keep their contents through both resets,
and their power-up content is undefined, so the host loads the entry table,
the programs and the mask table before it sets the run bit. Header and
metadata contents are not cleared.

A reset of one domain alone leaves the other running. After ``core_rst_n``
alone the register port completes its transfer as in the table above. After
``cfg_rst_n`` alone the core goes on executing and its outputs are unchanged.

``core_rst_n`` must also reset the parser, the editor and the match-action
stage, because the two-beat interfaces carry no first-beat marker.
