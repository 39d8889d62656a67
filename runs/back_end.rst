Back end: SRAM clocks, routing, ECO and sign-off
=================================================

Runs K onward continue from the placed design of run G. The clock tree,
global route and detailed route ran with the scripts of commit c4e081d
(``make cts``, ``make route``); the ECO trial and the sign-off chain
(``make eco ECO=1``, ``make final``, ``make gds``, ``make signoff``) are as
committed with this record. As in runs H and J, the flow times both modes
together with ``scan_en`` and ``test_mode`` free, at SS and FF; figures before
the routed database are on estimated wires.

The diagnosis of runs H and J, corrected
----------------------------------------

Run J's record put the misses down to the registers behind clock gates being
clocked late. Reading every clock pin of run H's database at both corners
(arrival at each register, gate and SRAM, with the gate it sits behind) shows
otherwise. At the fast corner the gated registers lay at 178.7 to 257.6 ps
and most free-running ones at 200 to 250 ps; the 326.9 ps skew figure paired
registers with clock gates, which are clocked early by design. The outliers
were elsewhere:

.. list-table::
   :header-rows: 1

   * - Sinks (run J, global-route wires)
     - Fast arrival (ps)
     - Slow arrival (ps)
   * - Gated registers (4,870)
     - 179.4 to 281.4
     - 336.5 to 473.8
   * - Free-running registers (1,292)
     - 200.6 to 421.1
     - 372.9 to 661.3
   * - SRAMs (13)
     - 194.1 to 517.7
     - 359.6 to 719.6

Run H hung the SRAM clock pins straight on branch nets: four mask-table SRAMs
on ``clknet_3_5_0_core_clk_regs`` 46 to 74 um from its leaves, four
instruction SRAMs on ``clknet_3_1_0_core_clk_regs``. Their long clock wires
loaded those nets, so at global route the four mask SRAMs were clocked 480 to
518 ps (FF) and the eight leaves below the same net 300 to 421 ps. The SRAM
read paths then missed setup by up to 262 ps and the late leaves took the
hold misses (``u_issue_register.issue_control[113]/SI`` on leaf 49).

Run K: clock tree with a buffer for each SRAM
---------------------------------------------

``flow/scripts/cts_repair.tcl`` now gives each SRAM a buffer of its own, a
copy of the nearest free-running register leaf buffer (BUFx24), on the same
input net and at the same place, so the SRAM is clocked with the registers
of that leaf and its wire loads neither the branch nor the leaf. The path
back to the port is still traced through buffers only (FLW-1102).

.. list-table::
   :header-rows: 1

   * - Figure (ps), placement wires
     - Run H
     - Run K
   * - Setup WNS before repair, worst corner
     - -128.0
     - -131.2
   * - Hold WNS before repair, worst corner
     - -190.5
     - -97.8
   * - Setup WNS after repair
     - -7.9
     - -11.1
   * - Hold WNS after repair
     - -106.4
     - +13.1
   * - Register arrivals, FF
     - 75.6 (cfg_clk) / 178.7 to 372.2
     - 178.7 to 262.6
   * - SRAM arrivals, FF
     - 204.2 to 413.1
     - 213.2 to 278.7

Repair after the tree inserted 14 buffers, resized 153 cells and inserted
7,580 hold buffers, most of them on scan paths between neighbouring registers
of different leaves.

Run L: global route with repair
-------------------------------

With the tree balanced, global route repairs on its own parasitics again
(the stock incremental repair; run J had skipped it). Before repair the
worst setup path was a 38-load fan-out of ``u_issue_register.execute_fields[76]``
whose wire alone took 220 ps once routed (-189.7 ps; the placement estimate
had priced it low). Repair inserted 81 buffers on 47 nets for slew and
capacitance, 31 for setup, and 54 hold buffers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - -2.5
     - -2.5
     - +17.4
     - 0
   * - FF
     - +218.4
     - 0
     - -22.2
     - -267.6

No overflow (M2 44.3%, M3 40.6%, M4 38.6% used; 740,362 um of wire). 69,587
instances, 8,521 um2 of cells and 4,396 um2 of macros: 50.2% of the L. The
worst hold endpoints are the header output registers
(``u_header_buffer.u_output.out_data[451]/D``), the worst setup endpoint
``u_metadata.gen_select[1].value[31]/D``.

Run M: run J routed, for a first complete sign-off run
------------------------------------------------------

Run J's database (commit 7f199e6, no SRAM buffers, no repair at global route)
was taken through detailed routing, fill, the final report and GDS in a work
area of its own, to learn the router's time and what the sign-off command
finds on a layout, while run K was prepared. Detailed routing took 1 h 46 min
on 8 threads (peak 24.8 GB): 32,351 markers after the first pass, 7,108 after
the second, 5,855, 332, and 6 from the 10th pass to the 64th, all M4 spacing
beside the instruction SRAMs' pins (``u_fetch.u_inst_b2_hi.u_macro`` and the
net ``u_fetch.u_inst_b0_hi.read_data[0]``, at y = 123.144 um, and five like
it). The flow's own drop analysis read 3.27%.

``signoff run signoff/issue_unit.toml -D backend=build/backend_h -j 4``
(signoff 1.6d) ended SIGNOFF FAIL. Every check that had a pending row from
before the layout existed, and passed here, failed only on that row (it must
go once nothing fails under it): antenna, placement, structure, grid, lvs,
equiv, parasitics, corners, macros, power, sdc, constrained, exceptions, rtl,
gatesim and drc (0 violations of the kit's rules). The check ``record`` failed
because runs/signoff.csv did not exist yet. What failed on the design:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, setup func SS
     - -283.8 ps, ``u_mask_table.u_mask_b0_lo.u_macro/rd_out[57]`` to ``u_fetch.taken``, 128 endpoints
   * - slack, hold func FF (and SS, TT, shift)
     - -194.2 ps, scan path into ``u_metadata.gen_select[1].value[7]/SI``, 511 endpoints
   * - electrical, slew
     - 352 pins at SS, worst ``clkbuf_leaf_56_core_clk_regs/A`` 611 ps (limit 320): the branch net loaded by four SRAMs
   * - electrical, capacitance
     - 7 to 8 pins, worst ``_059501_/Y`` 28.3 fF at FF (limit 23.0)
   * - clocks, slew at TT
     - 182.8 ps at ``u_header_buffer.u_output.staging_data[486]/CLK`` (limit 60), 98 of 6,289 clock pins over
   * - clocks, port skew
     - 67.5 to 71.2 ps (limit 57.1), ``u_header_buffer.u_output.out_data[480]``, 29 to 30 of 1,321 port registers
   * - ir
     - 3.40% (limit 3%), 23.8 mV at ``u_fetch.u_entry.u_macro``
   * - routing
     - 6 M4 spacing markers left by the router
   * - crossings
     - the core reset flag into the register port's synchronizer had a wrong name in its entry (fixed in signoff/issue_unit.toml)

The clock-pin slew at the header staging register comes from its wire, not
its buffer: the leaf buffer's output slew is 16.7 ps at SS, and the last
49.5 ps of wire to the pin raise it to 165 ps.

Run N: detailed route, ECO trial, GDS and the sign-off run
-----------------------------------------------------------

Run L's database was routed with the committed flow (``make route``):
1 h 51 min on 8 threads, peak 25.8 GB; 32,565 markers after the first pass,
then 7,063, 5,592, 245, 15, and 6 from the 8th pass on, the same six M4
spacing markers beside the instruction SRAMs' pins as in run M.

ECO trial (``flow/scripts/eco.tcl``, ``make eco ECO=1``). Extracted in the
flow's session, the routed block read, with ``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - -23.5
     - -24.5
     - -19.8
     - -66.2
   * - FF
     - +223.5
     - 0
     - -20.6
     - -525.9

These equal the sign-off command's worst figures below. Repair resized 7
cells for setup (WNS +0.6 ps) and then reported hold at +5.1 ps over 350
endpoints (area +0.3%), on placement estimates for the changed nets. Three
earlier trials on run M's database had stopped in repair: RSZ-0074 (the
resizer rebuilding a net from global routes that a routed database lacks,
with or without a fresh global route) and a crash in the global router's
callback on a cell swap without one. After the repair, the wires of the
changed nets were removed, every net was routed globally again, and detailed
routing was started: its first pass reported 1,174,889 markers at 30% (29.5
GB) and was stopped. The ECO is therefore off by default (``ECO ?= 0``), and
the routed database went on unchanged to fill, the final report and GDS.

``make signoff`` (``scripts/ci.sh signoff-run own-...``, with
``SIGNOFF_FLAGS=--record``; signoff 1.6d, 8 jobs, 1,060 s) on the GDS:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - -23.5
     - +2.4
   * - func TT
     - +152.9
     - +1.4
   * - func FF
     - +224.2
     - -20.6
   * - shift SS
     - +264.1
     - +2.4
   * - shift TT
     - +493.5
     - +1.4
   * - shift FF
     - +622.0
     - -20.6

Setup misses on 2 endpoints (``u_mask_table.read_bank`` to ``u_fetch.taken``,
TNS -24.5 ps), hold on 14 (scan paths into the header output registers, TNS
-179 ps). Other misses, each in signoff/pending: 76 pins over the slew limit
at SS (worst 383 ps at the output buffer ``output1064/A``; 27 to 29 scan-enable
pins at TT and FF), one pin over the capacitance limit (26.2 fF against 23.04),
clock-pin slew 184.0 ps at TT against the kit's 60 ps on 91 pins (the wire to
``u_header_buffer.u_output.staging_data[486]/CLK``), 30 port registers more
than 57.1 ps from the mean clock arrival (the far end of the header output
gate's subtree, up to 68.9 ps), static drop 3.40% on VDD and 3.06% on VSS
(limit 3%), and the router's 6 M4 markers. The kit's DRC deck found no
violation (run on 69 of 345 windows, as the command samples them); LVS,
equivalence, gate-level simulation, crossings, antenna, placement, grid,
macros, power, corners, parasitics and the SDC checks passed. Figures:
65,723 placed cells, 8,409 um2 of cells and 4,396 um2 of macros, 620,340 um
of wire, 68.9 mW, core_clk latency 333 ps and skew 108 ps at SS.

The layout picture runs/final.png is written by ``flow/scripts/layout_image.tcl``
from this run's 6_final.odb (IMAGE_WIDTH=900).

Why the ECO's router found a million markers
--------------------------------------------

The ECO trial of run N extracted the routed database in the same session as
its repair and routing. OpenRCX reorders the wires of the database it
extracts: on run N's 5_3_fillcell.odb the routed nets went from 3,772,518
wire entries (``dbWire count``) to 707,147 after ``extract_parasitics``. A
detailed route of the unchanged database reported 201 markers at 30% of its
first pass; with the extraction and 24 changed nets, 1,199,854. The ECO now
runs in three sessions: ``eco_extract.tcl`` extracts and writes only the
SPEF, ``eco.tcl`` repairs on that SPEF and writes the repaired database with
the changed nets unrouted (5_4_eco.odb), and ``eco_route.tcl`` routes those
nets, fills and writes 5_route.odb, extracting only after the write.

Power grid trial on run N
-------------------------

``make grid-trial`` (``flow/scripts/grid_trial.tcl``) rebuilt run N's power
grid in each variant and ran the flow's static drop analysis, with the tool's
default activity, the SRAM power of the specification and the slow corner
(0.63 V) loaded; the signal wires stay in the database and are ignored. The
figures compare variants with one another; the sign-off command read 3.40%
(VDD) and 3.06% (VSS) on the stock grid.

.. list-table::
   :header-rows: 1

   * - Variant (strap pitch, um)
     - VDD drop
     - VSS drop
   * - stock: M5, M6 5.4; M7, M8, M9 21.6
     - 4.00%
     - 4.30%
   * - M7 and M8 at 10.8
     - 3.55%
     - 2.88%
   * - M7, M8 and M9 at 10.8
     - 3.55%
     - 2.88%
   * - M5 and M6 at 2.7, M7 and M8 at 10.8
     - 1.02%
     - 1.20%

The drop lies in the M5 and M6 straps, not in the upper layers or the
supply pins: more M9 straps changed nothing, and halving the M5 and M6 pitch
cut it by three quarters. A variant with M5 and M6 straps of its own in the
SRAM grid left SRAM supply pins unconnected (PSM-0069) and was dropped. The
grid change needs a new floorplan run and is not in the layout yet.

Run O: make signoff from a clean checkout
-----------------------------------------

A fresh clone of commit c8aad3a, with an empty build/, ran ``make signoff``
in one go (8 threads; 2 h 53 min): synthesis 1 min 42 s, global placement
6 min 51 s, clock tree 3 min, global route with repair 30 min, detailed route
1 h 40 min, final report 3 min, the sign-off command 1,177 s and the own
checks 5.6 min. It reached GDS and a complete sign-off report in both modes,
and reproduced run N to the figure: every slack, count and figure of the
sign-off run equals run N's (setup -23.5 ps at SS in func on 2 endpoints,
hold -20.6 ps at FF in func and shift on 14, the same electrical, clock,
drop and router misses; 65,723 cells, 8,408.6 um2 of cells, 620,340 um of
wire, 68.9 mW). The verdict was SIGNOFF OPEN (not signed off): 23 checks
passed, and routing, ir, slack, clocks and electrical were open on items that
stand in signoff/pending. lock was not applicable in that checkout (the
command found no lock to compare beside it); antenna was not applicable (the
kit has no antenna rules). The own checks all passed. At that commit the
make step for the command counted its exit status 0 as a pass; from commit
f9dd837 it passes only on SIGNOFF PASS. Excerpt:
``runs/excerpts/run_O_signoff.txt``.

Run P: the ECO on run O's routed database
-----------------------------------------

In run O's tree, brought to commit f9dd837, ``make signoff`` rebuilt from the
routed database (5_3_fillcell.odb) with the ECO stage, fill, the final report
and GDS; the stages before it had the same inputs and were not rerun. Its
sign-off step was stopped as it started. The sign-off command was run on the
new layout for slack, clocks and electrical alone (build/signoff-pre), the
pending rows were brought to its figures (commit dfdfb9f), and ``make signoff
SIGNOFF_FLAGS=--record`` then ran the full sign-off and the own checks on the
same layout. The ECO's report (5_4_eco.rpt; own extraction, both modes merged with
``scan_en`` and ``test_mode`` free, so hold at SS reads worse than either mode
alone):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extraction of run O's routed wires
     - setup -23.5 ps (SS), hold -19.8 ps (SS) and -20.6 ps (FF); 76 slew and
       1 capacitance violations
   * - port buffers
     - 5: scan_in[1], scan_in[8], scan_out[1], scan_out[3], scan_out[4]
   * - clock leaf buffers (registers with a clock-pin slew over 60 ps)
     - 7 BUFx12, taking 91 registers off 7 leaves: 84 of them behind the
       header output gates, and ``u_mask_table.read_bank``
   * - slew and capacitance repair
     - 35 buffers, 4 resized; 5 slew violations left on estimates
   * - setup and hold repair
     - 1 cell resized; 355 hold buffers (hold margin 10 ps)
   * - legalization
     - 558 new or resized cells moved, 65,718 locked; 1,119 nets changed
   * - estimates after repair
     - setup +7.5 ps (SS), hold +12.5 ps (SS) and +10.0 ps (FF)
   * - detailed route of every net within its guides (at most 30 passes)
     - 32,255 markers after the first pass, then 7,003, 5,978, 260, 16, 7, 7
       and 6 from the 8th pass on (9 once), in 1 h 19 min
   * - own extraction of the routed result
     - setup -10.3 ps (SS, TNS -25.7 ps), hold +13.0 ps (SS) and -1.3 ps
       (FF, modes merged); 8 slew violations

Routing only the changed nets beside the kept wires had been tried first on
run N's identical database and stopped in the router's third pass on
DRT-1231 (``u_header_buffer.u_output.out_data[16]/SI``, a pin of an untouched
net, without an access point beside the new cells); the full route within the
guides took 1 h 19 min. It moved the parasitics of paths that the repair had
not touched, and setup at SS came out 17.8 ps below the repair's estimate.

The sign-off command on the final layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - -10.3
     - +15.4
   * - func TT
     - +166.6
     - +10.3
   * - func FF
     - +239.9
     - +4.9
   * - shift SS
     - +260.1
     - +15.4
   * - shift TT
     - +492.7
     - +10.3
   * - shift FF
     - +621.5
     - +4.9

Setup misses on 4 endpoints at SS in func (TNS -25.7 ps; worst
``u_issue_register.execute_fields[77]`` to
``u_metadata.gen_select[1].value[31]``). Other misses: 8 pins over the slew
limit at SS (worst 353.6 ps; TT and FF pass), 29 port registers more than
57.1 ps from the mean clock arrival at SS (worst
``u_header_buffer.u_output.out_data[463]``, 68.0 ps) and 19 at TT (59.0 ps;
FF passes at 53.0 ps), static drop 3.40% on VDD and 3.06% on VSS, the same 6
router markers between stacked SRAMs, and a netlist fault from the ECO
itself: ``structure`` failed on two undriven inputs
(``port_buffer_scan_in_1_/A``, ``port_buffer_scan_in_8_/A``) and two nets
with two drivers (``scan_in[1]``, ``scan_in[8]``). The ECO had moved each
input port onto a new net and left the loads on the net that bears the
port's name, and the netlist writes a port and the net of its name as one
wire. The layout itself is connected as meant (LVS passed); eco.tcl now moves
the loads instead, which has not yet been routed. Against run O, hold
(+4.9 ps at FF), capacitance, the five port buffers and clock-pin slew
(45.0 ps at TT, 0 of 6,289 pins over 60 ps) now pass. The verdict was
SIGNOFF FAIL (21 checks passed), on structure alone; the own checks all
passed. Figures (recorded in runs/signoff.csv): 66,276 placed cells,
8,466.4 um2 of cells, 620,127 um of wire, 68.9 mW, core_clk latency 332.9 ps
at SS. Excerpts: ``runs/excerpts/run_P_eco.txt`` and
``runs/excerpts/run_P_signoff.txt``; the layout picture runs/final.png is this
run's 6_final.odb (``make final-image``).
