Integration notes
=================

These notes are for the owner of the NIC top level, who places 24 copies of
the issue unit. The ports and registers are specified in the interface
document (Issue unit interface). ``make views`` writes the hand-off views to
build/views: the GDS, the LEF abstract, a Liberty timing view for the slow and
for the fast corner, the final netlist, the SPEF and the SDC of each mode.
Each Liberty view is written in a session with its corner alone loaded (with
both loaded, the fast view would take the slow clock-to-output and hide hold
misses at the top), with ideal input transitions in place of the SDC's
driving cell (which would otherwise be counted into every arc), and with
``scan_en`` and ``test_mode`` at 0.

Resets
------

``core_rst_n`` must reset the parser, the editor and the match-action stage
together with the issue unit. The header and metadata interfaces take two
beats per transfer and carry no first-beat marker, so a neighbour that keeps
half a transfer across a core reset shifts every later window by one beat.
Hold each reset low for at least 40 ns with both clocks running.

The register port's host must follow the four-phase handshake and hold
address, data and direction stable while ``cfg_req`` is high. After a core
reset an access that was in flight is made once or twice with the same data,
so writes through the port must be idempotent (every write to the stores and
to CONTROL is). The entry table, instruction store and mask table power up
with undefined contents: load them before setting the run bit.

Clocks
------

``core_clk`` runs at 875 MHz and ``cfg_clk`` at 100 MHz, asynchronous to each
other. The register-port crossing assumes that ``cfg_clk`` is at least four
times slower than ``core_clk``. In scan shift both clocks run at 100 MHz.
``scan_en`` and ``test_mode`` must be 0 in functional operation.

The mean ``core_clk`` insertion delay from the pin to the port registers is
332.9 ps at SS, 253.0 ps at TT and 207.9 ps at FF, with a clock skew figure of 120.5 ps
(sign-off command on run P's final layout, extracted). Each SRAM is clocked
from its own buffer beside a register leaf, with the registers around it. The
top's tree should balance the block's clock pin against these figures.

Floorplan and pins
------------------

The block is an L: a 3:2 bounding box with its northeast corner (a third of
the width and half of the height) left for the parser's TCAM block. Nothing
of the issue unit is drawn in the notch, on any layer. Pins sit on the edge
that faces their neighbour: header input on the west edge, header output on
the east edge below the notch, metadata on the south edge, the register port
on the north edge west of the notch, and the scan and core clock pins on the
south edge. Signals use M1 to M7. Power and ground are on M8 and M9 straps,
which the top's grid must join.

Budgets
-------

The port budgets hold from the mean clock arrival at the port registers:
460 ps on the header input, 515 ps on the header output and 570 ps on the
metadata output, both ways on each interface because ``*_ready`` travels with
the data. The register port has 4 ns on ``cfg_clk``. Ports are modelled as
driven by ``BUFx2_ASAP7_75t_L`` with 5 fF loads. Static IR drop inside the
block is held to 3% per rail; the top's own drop adds to it.
