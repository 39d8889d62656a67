Clock tree and global route
===========================

Runs H and J continued from the placed design of run G (commit 285e178 plus
the back-end scripts of the next commit) with ``make cts`` and ``make route``
(flow/backend.mk). The flow times both modes together, with ``scan_en`` and
``test_mode`` free, at SS and FF on estimated wire parasitics. Nothing here is
extracted, so these are not sign-off figures.

Run H: clock tree
-----------------

Four trees were built. The first hung the SRAM clock pins on the input of the
nearest leaf of the branch that the tree builder had made for the 65 clock
gates. It counts them as macro sinks and gave that branch 27 delay buffers, so
the SRAMs were clocked 355 ps after the free-running registers. The second
attempt picked leaves behind clock gates, which is wrong in function, and was
stopped. ``flow/scripts/cts_repair.tcl`` now traces each SRAM clock back to
the port through buffers only and stops otherwise. The kept tree hangs every
SRAM one buffer above the nearest free-running register leaf, 9 buffers from
the port. ``-balance_levels`` made no difference.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Before repair
     - After repair at SS and FF
   * - Setup WNS, worst corner
     - -128.0
     - -7.9
   * - Hold WNS, worst corner
     - -190.5
     - -106.4
   * - core_clk skew
     - 326.9
     -

Repair added 5.6% of area: 69,622 cells, 8,509 um2 of cells and 4,396 um2 of
macros, 50.3% of the L. The worst setup paths were ``meta_out_ready`` into the
enable of ``u_metadata.u_output.u_staging_gate`` (-19.6 ps: the input counts
from a mean arrival of 382.7 ps, the gate is clocked at 168.5 ps) and
``test_mode`` into ``u_config_port.staging[2]`` (-12.3 ps). The worst hold
path was a scan path from a free-running register (clock at 198 ps) into
``u_issue_register.issue_control[113]/SI`` (clock at 423 ps), -114.3 ps with 7
hold buffers already in.

The cause is the tree, not the logic. Registers behind the clock gates are
clocked about 225 ps after the free-running ones at the fast corner, so every
path from a free register to a gated one needs that much hold delay, and
every enable from a port into a gate loses it from its setup budget.

Run J: global route
-------------------

Global route has no overflow (M2 44.6%, M3 40.7%, M4 37.9% used, 745,646 um
of wire). ``flow/scripts/route.tcl`` fails on any overflow marker; it was
seen to fail on a congested snapshot (FLW-1201, 197 markers). Hold repair at
global route made 10 passes in 4 minutes stuck near -153 ps and was stopped,
and the stage was run again without incremental repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - -262.1
     - -16,694
     - -163.7
     - -7,092
   * - FF
     - +61.4
     - 0
     - -195.0
     - -29,834

Worst setup endpoints: ``u_metadata.gen_select[0].value[28]/D``,
``u_fetch.taken/D`` and ``u_modify0.write_result[28]/D``. On cfg_clk,
``u_config_port.staging[26]`` misses the 1142.8 ps crossing bound by 32.7 ps.

Detailed routing was started with these figures to learn its run time and
was not finished (its first pass reached 80% with 20,007 markers), so there
is no fill, GDS or sign-off run yet. The next run must balance the gated and
free-running branches of core_clk before hold repair can converge: either a
shallower tree under each clock gate or a delayed free-running branch, with
care for the gate enables that come from ports.

Correction: reading every clock pin afterwards showed that the registers
behind the clock gates were not late; the SRAM clock pins hung on two branch
nets were. See the record Back end: SRAM clocks, routing, ECO and sign-off.
