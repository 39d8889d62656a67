Integration notes
=================

These notes are for the owner of the NIC top level, who places 24 copies of
the issue unit. The ports and registers are specified in the interface
document (Issue unit interface). The block is handed over as a routed macro
with the views below, all built by ``make views`` from the final routed
database into build/views. None of them is kept in the repository. The views
of release 1.0.1 are built from run T's layout, the clean rebuild of commit
92fde68, which is also release 1.0's (release notes). Releases 1.0.2 and
1.0.3 have the same layout and views. Build them from the tag ``v1.0.3``
(commit 91cec07), ``v1.0.2`` (commit 7b9249b) or ``v1.0.1``: the flow at
the head of main has changed for release 1.1, which is not made, and a block
built from it is not signed off. Release 1.1
is to keep the outline, the notch and every pin, which come from the
floorplan stage that it does not change. ``make views`` now compares the
abstract with release 1.0's (``runs/excerpts/lef_release_1.0.txt``), and no
abstract of release 1.1 has been compared yet.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``issue_unit.gds``
     - ASAP7 layers of the flow's stream-out; the notch's placement blockage
       appears as one box on layer 31/0, which no mask uses
   * - Netlist
     - ``issue_unit.v``
     - flat, with scan inserted and the ECO's cells
   * - Abstract
     - ``issue_unit.lef``
     - pins, obstructions over the L only, and the L on the overlap layer
   * - Timing
     - ``issue_unit_slow_late.lib``, ``issue_unit_slow_early.lib``, and the
       same for ``typical`` and ``fast``
     - one corner per session, ``scan_en`` and ``test_mode`` at 0, no port
       drivers, the block's OCV derates included (see Timing views)
   * - Parasitics
     - ``issue_unit_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one extraction; ASAP7 has one set of extraction rules
   * - Constraints
     - ``issue_unit_func.sdc``, ``issue_unit_shift.sdc``
     - written by OpenSTA, numbers only, for use with the netlist

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` insertion delay, mean over its registers (ps)
     - 346.2
     - 263.9
     - 217.7
   * - ``core_clk`` port registers, farthest from that mean (ps, at most 57.1)
     - 52.7
     - 39.2
     - 32.3
   * - ``cfg_clk`` insertion delay, mean over its registers (ps)
     - 109.4
     - 84.4
     - 70.4
   * - Setup slack, func (ps)
     - +4.7
     - +154.3
     - +226.1
   * - Setup slack, shift (ps)
     - +242.2
     - +446.7
     - +552.2
   * - Hold slack, func and shift (ps)
     - +31.5
     - +22.8
     - +12.4

All figures are from run T, the clean rebuild of release 1.0 (commit
92fde68, the same layout as run S), by the sign-off command
on the final layout with extracted parasitics and 5% OCV. Paths through the
SRAMs rest on their typical-only Liberty view and are estimates. The port
budgets count from the mean insertion delay over all registers of the clock,
and every ``core_clk`` port register lies within the figure in the second row
of it. The block leaves 12.4 ps of hold at FF in both modes; the top's flat timing reads hold
inside the block a few ps worse than the block alone, so the top should keep
its own extraction's hold within that margin. The insertion delays include the
``BUFx2_ASAP7_75t_L`` that the SDC puts on the clock port; the Liberty views
leave it out.

The block's own static drop is 1.03% on VDD (7.24 mV, at the entry table) and
0.74% on VSS (5.16 mV), against 3% per rail, with the specification's SRAM power. The
top's own drop adds to it. Power on the activity of the sustained workload
(``test=workload``, mode func, TT) is 68.9 mW, of which 3.1 mW is the clock
network. The block has 69,977 placed cells (8,792 um2) and 13 macros
(4,396 um2) in a 32,361 um2 outline.

Every ``core_clk`` port register lies within the specification's skew
budget of 5% of the period (57.1 ps) from the mean arrival, at every corner.
The farthest, 52.7 ps early at SS, are the fifteen header output registers
of one leaf (bits between ``u_header_buffer.u_output.out_data[460]`` and
``[511]``, just below the notch's southwest corner), whose leaf buffer the
ECO hung one level up in the tree.

Floorplan and pins
------------------

The block is an L: a 220.32 x 146.88 um box with its northeast corner, 73.44
x 73.44 um, left for the parser's TCAM block. Nothing of the issue unit is
drawn in the notch, on any layer, and the LEF describes the L with OVERLAP
geometry. The kit's technology LEF has no overlap layer, so the top's
technology LEF must define one for tools to use the L outline. A top built
with OpenROAD reads the block as its full rectangle, with the notch free of
obstructions on every layer.

Pins sit on the edge that faces their neighbour. Positions are along the edge
in um, from the south or west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Position (um)
   * - West
     - ``hdr_in_data`` (512)
     - M4
     - 2.3 to 144.6
   * - West
     - ``hdr_in_type``, ``hdr_in_valid``, ``hdr_in_ready``
     - M4
     - 64.8 to 82.2
   * - East, below the notch
     - ``hdr_out_data`` (512)
     - M4 and M6, alternating
     - 2.2 to 72.1
   * - East, below the notch
     - ``hdr_out_valid``, ``hdr_out_ready``
     - M4, M6
     - 72.25, 72.4
   * - South
     - ``meta_out_data`` (256)
     - M5 and M7, alternating
     - 16.5 to 217.7
   * - South
     - ``meta_out_valid``, ``meta_out_ready``
     - M5, M7
     - 92.6, 93.2
   * - South
     - ``core_clk``, ``core_rst_n``
     - M5
     - 95.0, 96.0
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5 and M7
     - 2.5 to 13.8
   * - North, west of the notch
     - register port, ``cfg_clk``, ``cfg_rst_n``
     - M5 and M7
     - 2.4 to 36.5
   * - Over the block
     - ``VDD``, ``VSS``
     - M8 and M9 straps
     -

Signals use M1 to M7 inside the block. The top's grid must join the M8 and M9
straps, and the top may route over the block on M8 and M9 only.

Macros
------

The block holds 13 SRAM macros: twelve ``fakeram7_128x64`` (eight for the
instruction store, four for the mask and immediate table) and one
``fakeram7_64x21`` (the entry table). No 256x128 view is used anywhere. The
macros' only Liberty view is typical, so every timing figure through a macro
is an estimate.

Clocks and the register port
----------------------------

``core_clk`` runs at 875 MHz and ``cfg_clk`` at 100 MHz, asynchronous to each
other. The register-port crossing passes address, data and direction as
levels, qualified by a request and an acknowledge that each cross through a
two-flop synchronizer. It assumes that ``cfg_clk`` is at least four times
slower than ``core_clk``. In scan shift both clocks run at 100 MHz.
``scan_en`` and ``test_mode`` must be 0 in functional operation.

The port budgets hold from the mean clock arrival at the port registers:
460 ps on the header input, 515 ps on the header output and 570 ps on the
metadata output, both ways on each interface because ``*_ready`` travels with
the data. The register port has 4 ns on ``cfg_clk``. Ports are modelled as
driven by ``BUFx2_ASAP7_75t_L`` with 5 fF loads. The top's tree should
balance the block's clock pin against the insertion delays in the figures
above.

Resets
------

``core_rst_n`` must reset the parser, the editor and the match-action stage
together with the issue unit. The header and metadata interfaces take two
beats per transfer and carry no first-beat marker, so a neighbour that keeps
half a transfer across a core reset shifts every later window by one beat.
Hold each reset low for at least 40 ns and four ``cfg_clk`` cycles, with both
clocks running.

The register port's host must follow the four-phase handshake and hold
address, data and direction stable while ``cfg_req`` is high. After a core
reset an access that was in flight is made once or twice with the same data,
so writes through the port must be idempotent (every write to the stores and
to CONTROL is). A transfer acknowledged during a core reset may have been made
only before it (interface, section Accesses in flight), so once a core reset
has ended the host writes CONTROL again, or reads it back, even if a CONTROL
write was acknowledged during the reset. The entry table, instruction store
and mask table power up with undefined contents: load them before setting the
run bit.

Scan
----

Every flop is on a chain except the first stage of each synchronizer: eight
chains on ``core_clk`` (``scan_in[0]`` to ``scan_in[7]`` to ``scan_out[0]``
to ``scan_out[7]``, 770 or 771 flops each) and one on ``cfg_clk``
(``scan_in[8]`` to ``scan_out[8]``, 122 flops). ``scan_en`` selects shift,
and ``test_mode`` takes each reset straight from its pin, so the tester holds
the resets while the chains shift. The SDC of mode ``shift`` times both clocks
at 100 MHz.

Timing views
------------

Each corner has a late and an early Liberty view of the cell ``issue_unit``.
Both carry the block's own timing on the routed netlist with its SPEF and its
OCV derates (5% on cells and wires, 10% on the SRAMs), so the top must not
derate the block again. The late view holds the late clock-to-output delays
and output slews, the early view the early ones. Both hold the same setup and
hold checks, as tables over the data pin's input transition (0 to 160 ps), and
the same clock insertion delays. A Liberty clock-to-output arc has one delay
table, which is why the two are separate files.

The top reads the late view for max analysis and the early view for min
analysis. In OpenSTA, and in OpenROAD, which uses it:

.. code-block:: tcl

   define_corners slow typical fast
   read_liberty -corner slow -max issue_unit_slow_late.lib
   read_liberty -corner slow -min issue_unit_slow_early.lib
   read_liberty -corner typical -max issue_unit_typical_late.lib
   read_liberty -corner typical -min issue_unit_typical_early.lib
   read_liberty -corner fast -max issue_unit_fast_late.lib
   read_liberty -corner fast -min issue_unit_fast_early.lib

   # The views already carry the block's derates
   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */issue_unit]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */issue_unit]

OpenSTA takes the setup check and the late clock-to-output from the ``-max``
library, and the hold check and the early clock-to-output from the ``-min``
library. The checks are the same in both views, so a tool that takes a check
from either library still gets a bounded check. The early clock-to-output is
only in the early view. With the late view alone, hold at the registers that
take ``hdr_out`` and ``meta_out`` is optimistic by the spread between the two
figures (``hdr_out_valid`` at SS and 5 fF: 647.7 ps late, 551.2 ps early).

Time the block with propagated clocks. With ideal clocks OpenSTA takes the
view's clock insertion (232.4 to 403.9 ps for ``core_clk`` at SS) out of every
clock-to-output figure. Without the derate lines above, a top-level cell
derate of 1.05 scales the block's delay arcs a second time (``hdr_out_valid``
at SS goes from 647.7 to 680.1 ps).

Against the block's own timing, no arc of the views is optimistic by more than
0.05 ps and none is pessimistic by more than 1.6 ps, at every port and corner,
for input transitions up to 160 ps and loads up to the last index of each
output's table (record Hand-off views, section Views of release 1.0.1).
Release 1.0's nominal views were optimistic at SS by up to 35.5 ps on setup
and 50.3 ps on early clock-to-output at their operating point, and by 82.5 ps
on setup at an input transition of 160 ps.

The views leave these out:

- The clock pins were timed with no input transition, so the views do not
  follow the slew of the top's ``core_clk`` and ``cfg_clk``.
- Input transitions above 160 ps and loads beyond a table's last index are
  extrapolated by the top's tool.
- The resets carry the block's own bound from the pin to the reset
  synchronizers (``set_max_delay -ignore_clock_latency``, no hold check) as a
  setup arc. Timed as an ordinary setup check, it is pessimistic by the clock
  insertion (306 ps at SS).
- ``scan_en`` and ``test_mode`` have no arcs, since the views hold them at 0.
  Scan shift is timed from the netlist, the SPEF and ``issue_unit_shift.sdc``.
- No port's path reaches an SRAM, so no figure of the views rests on the
  SRAMs' typical-only Liberty.
