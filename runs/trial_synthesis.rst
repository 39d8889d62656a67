Trial synthesis and the window depth
====================================

The first full synthesis ran the committed flow (``make synth``, Yosys with
the slang front end, LVT first with SLVT allowed, flops kept as DFFHQN) on the
RTL at ``WINDOW_BYTES`` = 128, commit 672970c. It gave 64,447 cells and
11,913 um2 with the 13 macros, of which 8,368 were buffers that ABC inserted,
6,617 flops and 69 clock gates.

The same flow on copies of the RTL with the parameter default changed gave the
counts below. Logic cells leave out buffers and tie cells, as the sign-off
size check does.

.. list-table::
   :header-rows: 1

   * - WINDOW_BYTES
     - Cells
     - Buffers and ties
     - Logic cells
     - Area with macros (um2)
   * - 96
     - 53,201
     - 7,285
     - 45,916
     - 10,644
   * - 104
     - 55,322
     - 7,061
     - 48,261
     - 10,904
   * - 112
     - 57,556
     - 7,437
     - 50,119
     - 11,162
   * - 128
     - 64,447
     - 8,437
     - 56,010
     - 11,913

112 bytes is nearest the planned 50,000 logic cells, so ``WINDOW_BYTES`` was
set to 112 (commit eff795e). Counted with buffers, 96 bytes would have been
nearest. We chose the logic-cell count because the ABC buffers are mostly
removed again by the timing-driven placer: at 112 bytes the placed design
holds 55,129 cells. The bench finds the window depth from the block and
passes at 112.
