Hand-off views
==============

``make views`` builds the views for the NIC top from the back end's final
database. It was run on a copy of run P's layout (the ECO on run O's routed
database, built at commit f9dd837): ``6_final.odb``, ``.gds``, ``.v``,
``.spef`` and ``.sdc``. Nothing of the flow was rebuilt. The rules
depend on no flow stage and only check that the five files exist, because the
stage sums of flow/flow.mk made ``make -n views`` plan a rebuild from
synthesis. The command and its result::

   make views BACKEND=<copy of run P's back end> VIEWS=<own folder> NUM_CORES=3
   ...
   PASS .../issue_unit.lef against .../issue_unit.gds
   views-check-fault: a LEF with hdr_in_data[0] moved up by 0.096 um is rejected:
   real    7m9.532s

.. list-table::
   :header-rows: 1

   * - View
     - Built from
     - How
   * - ``issue_unit.gds``, ``issue_unit.v``
     - ``6_final.gds``, ``6_final.v``
     - copied
   * - ``issue_unit.lef``
     - ``6_final.odb``
     - OpenROAD's abstract, with the obstructions cut to the L and the L on
       the overlap layer (``flow/scripts/views_lef.tcl``)
   * - ``issue_unit_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``6_final.odb``, ``6_final.spef``, ``6_final.sdc``
     - ``write_timing_model``, one corner per session, ``scan_en`` and
       ``test_mode`` at 0 (``flow/scripts/views.tcl``)
   * - ``issue_unit_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``6_final.spef``
     - copied, the same file at each corner
   * - ``issue_unit_func.sdc``, ``issue_unit_shift.sdc``
     - the mode's file in constraints/, on ``6_final.odb`` with its SPEF
     - ``write_sdc`` (``flow/scripts/views_sdc.tcl``)

The typical view is built because the top needs it. The sign-off command
times every mode at the typical corner as well as at the slow and fast ones,
and it measures clock-pin slew at typical, so a top that uses the block as a
Liberty cell must have a typical view to be timed there.

The platform has one set of extraction rules for ASAP7
(``rcx_patterns.rules``, one density model), and the flow extracts once
(``define_process_corner -ext_model_index 0``). The three SPEF files are
therefore the same extraction under three names.

Each mode's SDC is written by OpenSTA after the mode's file is read with the
tree built, so it holds numbers and no ``source`` or ``read_`` command. The port
delays keep a reference pin, the register clock pin nearest the mean arrival
that the constraints choose (``u_byte_interlock.write_mask[109]$_DFF_P_/CLK``
for ``core_clk``, ``u_config_port.wdata_q[25]$_DFFE_PP_/CLK`` for ``cfg_clk``),
so the SDC goes with the final netlist. The same session gives the mean
arrival that those delays count from:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the registers (ps)
     - SS
     - FF
   * - ``core_clk``, func
     - 332.9
     - 199.6
   * - ``core_clk``, shift
     - 344.3
     - 208.5
   * - ``cfg_clk``
     - 117.1
     - 68.1

LEF against GDS
---------------

``scripts/check_views.py`` reads the LEF with KLayout's LEF reader on the GDS
grid and the GDS beside it, and compares the outline, the L, the notch and
every pin shape by name, layer and rectangle. On run P::

   outline: LEF SIZE and GDS die area agree, 0 0 220.32 146.88 um
   overlap: the LEF's overlap shape is the die area less the notch 146.88 73.44 220.32 146.88 um
   obstruction: 13 layers, each over the L and nothing in the notch
   note: layer 31/0, which the kit does not define, has 1 shapes in the notch (146.88 73.44 220.32 146.88)
   notch: 47 layers of the kit in the GDS checked
   pins: 1401 names, 1433 shapes on M4 M5 M6 M7 M8 M9, the same in the LEF and the GDS
   PASS

The same check on a copy of the LEF with ``hdr_in_data[0]`` moved up by one
0.096 um step fails, as ``make views`` requires::

   FAIL pins: LEF hdr_in_data[0] M4.PIN 0 64.416 0.192 64.44 is not in the GDS
   FAIL pins: GDS hdr_in_data[0] M4.PIN 0 64.32 0.192 64.344 is not in the LEF

The first version of that fault edited the ``DIRECTION`` line instead of the
rectangle, since ``/RECT/`` also matches ``DIRECTION``; the check passed it
and the rule stopped on the missing message. The edit now matches the
``RECT`` keyword alone.

The box on layer 31/0 is the notch's placement blockage, which the flow's
stream-out writes on a layer of its own choosing. No mask layer of the kit
uses it. A shape named by its net would not name five pins, because the ECO
left ``scan_in[1]``, ``scan_in[8]``, ``scan_out[1]``, ``scan_out[3]`` and
``scan_out[4]`` on nets called ``port_net_*``, so the check names each GDS pin
shape by its label.

The kit's technology LEF has no overlap layer (its definition is commented
out). OpenROAD then warns (ODB-0176) and, when the overlap layer is not last,
drops the rest of the OBS statement, so the L goes last. A top built with
OpenROAD reads the block as its full rectangle: the notch is free of
obstructions on every layer, but placing the TCAM there needs the top to
accept the overlap of the two outlines.

Liberty views against the routed netlist
----------------------------------------

``flow/scripts/views_arcs.tcl`` times a few ports in OpenSTA (``sta``) twice
at each corner: the routed netlist with its SPEF, and a wrapper around the
Liberty view. Both take the constraints that the view was written from (the
final SDC without drivers and port delays, ``scan_en`` and ``test_mode`` at
0, source latency 0), with zero input and output delays on the compared
ports. A setup figure is data arrival plus the library setup less the capture
clock, a hold figure the capture clock plus the library hold less the data
arrival, and an output figure the clock-to-output delay into 5 fF. None of
these paths passes an SRAM, so none of the figures rests on the SRAMs'
typical-only view.

.. list-table::
   :header-rows: 1

   * - Port, arc (ps)
     - SS netlist
     - SS view
     - SS diff.
     - TT netlist
     - TT view
     - TT diff.
     - FF netlist
     - FF view
     - FF diff.
   * - ``hdr_in_data[0]`` setup
     - -30.8
     - -52.0
     - -21.2
     - -50.4
     - -66.3
     - -15.9
     - -57.3
     - -70.2
     - -12.9
   * - ``hdr_in_data[0]`` hold
     - 134.2
     - 113.8
     - -20.4
     - 118.4
     - 102.7
     - -15.7
     - 112.0
     - 98.6
     - -13.4
   * - ``hdr_in_valid`` setup
     - 181.8
     - 146.9
     - -34.9
     - 104.2
     - 78.8
     - -25.4
     - 60.9
     - 40.8
     - -20.1
   * - ``hdr_in_valid`` hold
     - 142.3
     - 118.7
     - -23.6
     - 122.8
     - 105.1
     - -17.7
     - 112.9
     - 98.2
     - -14.7
   * - ``hdr_out_ready`` setup
     - 218.5
     - 199.5
     - -19.0
     - 152.3
     - 137.5
     - -14.8
     - 123.9
     - 112.0
     - -11.9
   * - ``hdr_out_ready`` hold
     - 201.7
     - 178.4
     - -23.3
     - 167.3
     - 149.5
     - -17.8
     - 146.9
     - 132.2
     - -14.7
   * - ``hdr_out_data[0]`` late
     - 435.0
     - 414.0
     - -21.0
     - 326.2
     - 310.4
     - -15.8
     - 264.1
     - 251.3
     - -12.8
   * - ``hdr_out_data[0]`` early
     - 369.2
     - 409.2
     - 40.0
     - 279.9
     - 309.8
     - 29.9
     - 226.8
     - 250.6
     - 23.8
   * - ``hdr_out_valid`` late
     - 610.1
     - 579.2
     - -30.9
     - 453.0
     - 429.6
     - -23.4
     - 369.1
     - 349.9
     - -19.2
   * - ``hdr_out_valid`` early
     - 518.1
     - 564.7
     - 46.6
     - 393.9
     - 428.5
     - 34.6
     - 318.8
     - 346.4
     - 27.6
   * - ``meta_out_data[0]`` late
     - 423.4
     - 401.5
     - -21.9
     - 319.1
     - 302.4
     - -16.7
     - 259.7
     - 245.8
     - -13.9
   * - ``meta_out_data[0]`` early
     - 359.9
     - 397.7
     - 37.8
     - 273.5
     - 301.2
     - 27.7
     - 223.8
     - 245.8
     - 22.0
   * - ``meta_out_valid`` late
     - 541.7
     - 514.8
     - -26.9
     - 400.7
     - 380.7
     - -20.0
     - 321.5
     - 305.4
     - -16.1
   * - ``meta_out_valid`` early
     - 460.9
     - 506.8
     - 45.9
     - 345.1
     - 378.8
     - 33.7
     - 278.1
     - 304.7
     - 26.6
   * - ``cfg_wdata[0]`` setup
     - 24.8
     - 16.4
     - -8.4
     - 7.6
     - 1.4
     - -6.2
     - 1.0
     - -3.9
     - -4.9
   * - ``cfg_wdata[0]`` hold
     - 23.0
     - 14.4
     - -8.6
     - 24.4
     - 18.0
     - -6.4
     - 28.6
     - 23.5
     - -5.1
   * - ``cfg_rdata[0]`` late
     - 224.8
     - 213.5
     - -11.3
     - 164.7
     - 156.2
     - -8.5
     - 130.9
     - 124.1
     - -6.8
   * - ``cfg_rdata[0]`` early
     - 190.8
     - 210.4
     - 19.6
     - 141.3
     - 155.4
     - 14.1
     - 112.7
     - 123.9
     - 11.2

Every difference on the view's side is optimistic, and there are two causes.
First, ``write_timing_model`` sets the derates aside while it builds the view
(OpenSTA moves the derating factors out of the SDC for the duration), so the
view carries nominal timing. Timed again without the 5% derates, the netlist
gives exactly the view's setup and hold figures (0.0 ps apart at every corner)
and its late clock-to-output within 1.8 ps. Second, a clock-to-output arc has
one table, taken from the late path, so the view's early figure equals its late
one. Against the nominal netlist the early figures are still 5.3 to 21.7 ps too
slow, which makes a hold check at the receiving side optimistic by that much.

A top that derates the block's instance by 5% recovers the late
clock-to-output figures, because a cell-delay derate scales delay arcs. It
does not reach the setup and hold arcs, which are checks, nor the early
clock-to-output figures. Against the derated netlist the view is optimistic
by up to 34.9 ps on setup and 23.6 ps on hold at the ports, and by up to
46.6 ps on the early clock-to-output, all at SS.

The first version of the rules left the driving cell in. ``views.tcl`` read the
flow's final SDC, which sets ``BUFx2_ASAP7_75t_L`` on every input, and then
``set_input_transition 0``. In OpenSTA a driving cell takes precedence over an
input transition. In a session with that SDC, ``set_input_transition 0`` and
``set_drive 0`` both left the path from ``hdr_in_data[0]`` unchanged (data at
650.50 ps, capture clock 272.34 ps at SS). Without the driver the same capture
clock is 234.57 ps. The view is now written from a copy of the final SDC with no
``set_driving_cell`` (and no port delays, which the view does not use).

Not done
--------

- The views were not read by a top-level flow or by the sign-off command. The
  LEF was loaded by KLayout (for the comparison) and by OpenROAD in a test of
  the overlap layer on a small macro only.
- Only the nine ports in the table were compared, and only bit 0 of each bus.
- The view's optimism above is recorded and not corrected. Any margin for it
  at the top has not been set.

Views of run R
--------------

``make views`` ran on run R's final layout in the work tree (commit 68f2ac8)
and rebuilt no flow stage. The LEF check passed (1,401 pin names, 1,445 shapes
on M4 to M9, the same in the LEF and the GDS; the overlap shape and the
obstructions as for run P) and the check rejected the LEF with
``hdr_in_data[0]`` moved, as before. The arcs at each corner, from
``build/views/arcs_*.rpt`` (ps; "netlist" is the routed netlist with its
SPEF and the 5% derates, "nominal" the same without derates):

.. code-block:: text

   == slow
   port               arc      netlist   nominal      view   view-netlist   view-nominal
   hdr_in_data[0]     setup      -75.8     -92.9     -92.9          -17.1            0.0
   hdr_in_data[0]     hold       157.9     141.4     141.4          -16.5            0.0
   hdr_in_valid       setup      177.1     141.5     141.5          -35.6            0.0
   hdr_in_valid       hold       132.7     107.7     107.7          -25.0            0.0
   hdr_out_ready      setup      230.6     208.6     208.6          -22.0            0.0
   hdr_out_ready      hold       198.8     175.6     175.6          -23.2            0.0
   hdr_out_data[0]    late       469.8     447.5     447.0          -22.8           -0.5
   hdr_out_data[0]    early      396.0     416.9     442.9           46.9           26.0
   hdr_out_valid      late       644.3     613.6     613.3          -31.0           -0.3
   hdr_out_valid      early      548.4     577.3     598.3           49.9           21.0
   meta_out_data[0]   late       470.9     448.4     448.0          -22.9           -0.4
   meta_out_data[0]   early      406.3     427.7     447.1           40.8           19.4
   meta_out_valid     late       540.9     515.1     514.0          -26.9           -1.1
   meta_out_valid     early      459.9     484.1     506.3           46.4           22.2
   cfg_wdata[0]       setup      122.1     109.4     109.4          -12.7            0.0
   cfg_wdata[0]       hold       -46.9     -58.3     -58.3          -11.4            0.0
   cfg_rdata[0]       late       211.3     201.3     199.8          -11.5           -1.5
   cfg_rdata[0]       early      174.8     184.0     195.3           20.5           11.3
   == typical
   port               arc      netlist   nominal      view   view-netlist   view-nominal
   hdr_in_data[0]     setup      -73.7     -86.4     -86.4          -12.7            0.0
   hdr_in_data[0]     hold       127.7     115.2     115.2          -12.5            0.0
   hdr_in_valid       setup      100.2      74.4      74.4          -25.8            0.0
   hdr_in_valid       hold       115.7      97.1      97.1          -18.6            0.0
   hdr_out_ready      setup      165.2     148.1     148.1          -17.1            0.0
   hdr_out_ready      hold       153.8     135.4     135.4          -18.4            0.0
   hdr_out_data[0]    late       362.2     345.0     344.5          -17.7           -0.5
   hdr_out_data[0]    early      308.5     324.7     344.0           35.5           19.3
   hdr_out_valid      late       477.0     454.3     454.0          -23.0           -0.3
   hdr_out_valid      early      415.7     437.6     452.9           37.2           15.3
   meta_out_data[0]   late       352.8     336.0     335.5          -17.3           -0.5
   meta_out_data[0]   early      304.3     320.3     334.5           30.2           14.2
   meta_out_valid     late       402.1     383.0     381.9          -20.2           -1.1
   meta_out_valid     early      345.3     363.4     379.7           34.4           16.3
   cfg_wdata[0]       setup       69.5      60.4      60.4           -9.1            0.0
   cfg_wdata[0]       hold       -21.7     -30.4     -30.4           -8.7            0.0
   cfg_rdata[0]       late       153.7     146.3     145.0           -8.7           -1.3
   cfg_rdata[0]       early      129.5     136.3     143.9           14.4            7.6
   == fast
   port               arc      netlist   nominal      view   view-netlist   view-nominal
   hdr_in_data[0]     setup      -68.8     -79.1     -79.1          -10.3            0.0
   hdr_in_data[0]     hold       113.3     102.8     102.8          -10.5            0.0
   hdr_in_valid       setup       57.9      37.6      37.6          -20.3            0.0
   hdr_in_valid       hold       107.3      92.0      92.0          -15.3            0.0
   hdr_out_ready      setup      138.0     123.8     123.8          -14.2            0.0
   hdr_out_ready      hold       130.0     114.5     114.5          -15.5            0.0
   hdr_out_data[0]    late       301.8     287.5     287.1          -14.7           -0.4
   hdr_out_data[0]    early      257.0     270.5     286.5           29.5           16.0
   hdr_out_valid      late       388.5     370.0     369.7          -18.8           -0.3
   hdr_out_valid      early      333.8     351.3     363.3           29.5           12.0
   meta_out_data[0]   late       285.1     271.5     271.1          -14.0           -0.4
   meta_out_data[0]   early      246.1     259.1     270.2           24.1           11.1
   meta_out_valid     late       323.4     308.0     307.0          -16.4           -1.0
   meta_out_valid     early      279.0     293.7     306.6           27.6           12.9
   cfg_wdata[0]       setup       43.4      36.1      36.1           -7.3            0.0
   cfg_wdata[0]       hold        -5.8     -13.3     -13.3           -7.5            0.0
   cfg_rdata[0]       late       121.3     115.6     114.4           -6.9           -1.2
   cfg_rdata[0]       early      103.0     108.4     114.2           11.2            5.8

As on run P, the views equal the nominal netlist on setup and hold and within
1.5 ps on late clock-to-output, and the early clock-to-output figures take the
late table. Against the derated netlist, the views are optimistic at SS by up
to 35.6 ps on setup (``hdr_in_valid``), 25.0 ps on hold (``hdr_in_valid``)
and 49.9 ps on early clock-to-output (``hdr_out_valid``). No compared path
passes an SRAM.

Views of release 1.0 (run T)
----------------------------

``make views`` ran in the clean clone of commit 92fde68 after its
``make signoff`` (run T) and rebuilt no flow stage. The LEF check passed
(1,401 pin names, 1,445 shapes on M4 to M9, the same in the LEF and the GDS;
the notch checked on 47 layers of the kit in the GDS), and the check rejected the
LEF with ``hdr_in_data[0]`` moved up by 0.096 um. The arc reports are the
same files as those of the views built from run S's layout in the working
checkout. From ``build/views/arcs_*.rpt`` (ps; "netlist" is the routed
netlist with its SPEF and the 5% derates, "nominal" the same without
derates):

.. code-block:: text

   == slow
   port               arc      netlist   nominal      view   view-netlist   view-nominal
   hdr_in_data[0]     setup      -40.2     -63.4     -63.4          -23.2            0.0
   hdr_in_data[0]     hold       154.8     133.2     133.2          -21.6            0.0
   hdr_in_valid       setup      174.7     139.2     139.2          -35.5            0.0
   hdr_in_valid       hold       135.7     110.8     110.8          -24.9            0.0
   hdr_out_ready      setup      234.2     212.2     212.2          -22.0            0.0
   hdr_out_ready      hold       217.8     195.6     195.6          -22.2            0.0
   hdr_out_data[0]    late       470.7     448.3     447.8          -22.9           -0.5
   hdr_out_data[0]    early      396.7     417.5     443.7           47.0           26.2
   hdr_out_valid      late       647.7     616.8     616.5          -31.2           -0.3
   hdr_out_valid      early      551.2     580.3     601.4           50.2           21.1
   meta_out_data[0]   late       472.1     449.6     449.1          -23.0           -0.5
   meta_out_data[0]   early      407.4     428.9     448.4           41.0           19.5
   meta_out_valid     late       541.5     515.8     514.6          -26.9           -1.2
   meta_out_valid     early      460.3     484.5     506.7           46.4           22.2
   cfg_wdata[0]       setup      122.7     110.0     110.0          -12.7            0.0
   cfg_wdata[0]       hold       -47.7     -59.1     -59.1          -11.4            0.0
   cfg_rdata[0]       late       210.8     200.7     199.3          -11.5           -1.4
   cfg_rdata[0]       early      174.4     183.5     194.9           20.5           11.4
   == typical
   port               arc      netlist   nominal      view   view-netlist   view-nominal
   hdr_in_data[0]     setup      -51.5     -68.4     -68.4          -16.9            0.0
   hdr_in_data[0]     hold       125.1     108.9     108.9          -16.2            0.0
   hdr_in_valid       setup       98.3      72.5      72.5          -25.8            0.0
   hdr_in_valid       hold       117.8      99.2      99.2          -18.6            0.0
   hdr_out_ready      setup      167.8     150.6     150.6          -17.2            0.0
   hdr_out_ready      hold       169.9     152.4     152.4          -17.5            0.0
   hdr_out_data[0]    late       362.0     344.8     344.3          -17.7           -0.5
   hdr_out_data[0]    early      308.3     324.5     343.8           35.5           19.3
   hdr_out_valid      late       480.1     457.2     456.9          -23.2           -0.3
   hdr_out_valid      early      418.3     440.3     455.7           37.4           15.4
   meta_out_data[0]   late       353.9     337.0     336.6          -17.3           -0.4
   meta_out_data[0]   early      305.2     321.3     335.6           30.4           14.3
   meta_out_valid     late       402.4     383.3     382.2          -20.2           -1.1
   meta_out_valid     early      345.4     363.6     379.9           34.5           16.3
   cfg_wdata[0]       setup       70.1      60.8      60.8           -9.3            0.0
   cfg_wdata[0]       hold       -22.3     -30.9     -30.9           -8.6            0.0
   cfg_rdata[0]       late       153.3     146.0     144.7           -8.6           -1.3
   cfg_rdata[0]       early      129.2     136.0     143.6           14.4            7.6
   == fast
   port               arc      netlist   nominal      view   view-netlist   view-nominal
   hdr_in_data[0]     setup      -54.1     -67.5     -67.5          -13.4            0.0
   hdr_in_data[0]     hold       108.3      95.2      95.2          -13.1            0.0
   hdr_in_valid       setup       56.2      35.9      35.9          -20.3            0.0
   hdr_in_valid       hold       109.1      93.8      93.8          -15.3            0.0
   hdr_out_ready      setup      140.5     126.2     126.2          -14.3            0.0
   hdr_out_ready      hold       142.1     127.2     127.2          -14.9            0.0
   hdr_out_data[0]    late       301.2     286.8     286.4          -14.8           -0.4
   hdr_out_data[0]    early      256.3     269.8     285.8           29.5           16.0
   hdr_out_valid      late       391.3     372.7     372.3          -19.0           -0.4
   hdr_out_valid      early      336.2     353.9     365.9           29.7           12.0
   meta_out_data[0]   late       286.0     272.4     272.0          -14.0           -0.4
   meta_out_data[0]   early      246.9     259.9     271.1           24.2           11.2
   meta_out_valid     late       323.5     308.1     307.2          -16.3           -0.9
   meta_out_valid     early      279.1     293.8     306.7           27.6           12.9
   cfg_wdata[0]       setup       43.8      36.4      36.4           -7.4            0.0
   cfg_wdata[0]       hold        -6.2     -13.7     -13.7           -7.5            0.0
   cfg_rdata[0]       late       121.1     115.3     114.1           -7.0           -1.2
   cfg_rdata[0]       early      102.8     108.2     114.0           11.2            5.8

As before, the views equal the nominal netlist on setup and hold and lie
within 1.4 ps of it on late clock-to-output, and the early clock-to-output
figures take the late table. Against the derated netlist, the views are
optimistic at SS by up to 35.5 ps on setup (``hdr_in_valid``), 24.9 ps on
hold (``hdr_in_valid``) and 50.2 ps on early clock-to-output
(``hdr_out_valid``); at FF by up to 20.3, 15.3 and 29.7 ps. No compared path
passes an SRAM. Only the nine ports in the table were compared, bit 0 of each
bus.

Views of release 1.0.1
----------------------

Release 1.0's Liberty views were nominal, so a top timed from them could pass
with a real setup miss at ``hdr_in`` and a real hold miss at the registers that
take ``hdr_out`` and ``meta_out``. Release 1.0.1 replaces each of them with a
late and an early view of the same cell ``issue_unit``, made from the same
routed database (run T's ``6_final.*``, whose checksums did not change):

.. list-table::
   :header-rows: 1

   * - View
     - Carries
   * - ``issue_unit_slow_late.lib``, ``_typical_late.lib``, ``_fast_late.lib``
     - setup and hold checks, late clock-to-output and late output slew,
       clock insertion
   * - ``issue_unit_slow_early.lib``, ``_typical_early.lib``, ``_fast_early.lib``
     - the same setup and hold checks, early clock-to-output and early
       output slew, clock insertion

Both views of a corner hold the same checks, so either can serve a setup or a
hold check on its own. A clock-to-output arc has one delay table in Liberty,
which is why it needs the two files.

Method
~~~~~~

We keep ``write_timing_model`` for the structure of the view and correct its
tables from measurement, because it has no option to keep the derates. The
nominal view of each corner is written as before (one corner per session, no
port drivers, ``scan_en`` and ``test_mode`` at 0, source latency 0) into
``work/``. At every corner it is byte for byte the view of release 1.0.

``flow/scripts/views_arcs.tcl`` then times every port in OpenSTA, once on the
routed netlist with its SPEF and the derates of the block's constraints (5%
on cells and nets, 10% on the SRAMs) and once on a view. Each port gets a zero
port delay on its own clock from the final SDC, and each figure is read as the
port's slack, rise and fall apart:

- input setup and hold at input transitions of 0, 10, 20, 30, 40, 60, 80, 120
  and 160 ps;
- late and early clock-to-output, and the output slew, at no load, at the
  SDC's 5 fF and at every load of the views' indexes (1.44 to 1474.56 fF);
- the clock insertion at the registers, from ``report_clock_latency``, for the
  clock tree arcs.

``scripts/views_liberty.py`` moves each table of the nominal view by the
measured difference, rounded to 0.01 ps towards the safe side. A check becomes
a table over the input transition (0, 10, 20, 40, 80 and 160 ps), and the
netlist is also timed halfway between those points. Wherever a measured point
falls between two index points and the moved table would still be short of
the netlist there, both ends of that segment are raised. The comparison then
times the written views again and holds them to the netlist.

Three things came up on the way:

- OpenSTA keeps the reduced parasitics of a net once its delays are found, so
  a later ``set_load`` leaves the delay as it was (``cfg_rdata[4]`` at SS kept
  224.7 ps from 5 fF down to 1.44 fF, and lost its wire delay at 11.52 fF).
  The netlist session reads the SPEF again after every new load and input
  transition, which makes it about 10 minutes a corner, so the three corners
  run side by side.
- OpenSTA adds an output pin's own capacitance to the load when it looks up
  the view's table (4.68 fF on ``cfg_rdata[4]``, which ``write_timing_model``
  gives the pin from the net's own capacitance). The output tables are
  therefore corrected at each index less that capacitance.
- The netlist's setup figures grow with the input transition, by up to 6.5 ps
  at 20 ps and 16.0 ps at 50 ps at SS, and release 1.0's scalar checks could
  not show it. That is why the checks are now tables.

The output slew tables also take the netlist's slew at the port, which
includes the wire from the driver. Release 1.0 gave the driver's slew, 11 ps
faster at 5 fF on ``hdr_out_data`` and 197 ps faster on ``scan_out[5]``, whose
port hangs on a long wire.

With both libraries read, OpenSTA takes the setup check and the late
clock-to-output from the ``-max`` library and the hold check and the early
clock-to-output from the ``-min`` one. We found this with copies of trial SS
late and early views whose ``hdr_in_valid`` checks were raised by 100 and
200 ps, read in OpenSTA with propagated clocks (``hdr_in_valid`` rise and
``hdr_out_valid`` at 5 fF, ps):

.. list-table::
   :header-rows: 1

   * - Libraries read
     - Setup used
     - Hold used
     - Late
     - Early
   * - late view alone (checks +100)
     - 260.81
     - 235.68
     - 647.71
     - 631.86
   * - early view alone (checks +200)
     - 360.81
     - 335.68
     - 566.14
     - 551.23
   * - ``-max`` late, ``-min`` early
     - 260.81 (late)
     - 335.68 (early)
     - 647.71
     - 551.23
   * - ``-max`` early, ``-min`` late
     - 360.81 (early)
     - 235.68 (late)
     - 566.14
     - 631.86

With ideal clocks OpenSTA takes the view's clock insertion
(``max_clock_tree_path`` late, ``min_clock_tree_path`` early) out of the
clock-to-output (647.71 less 358.47 gives 289.24 ps). A top-level cell derate
also scales the view's delay arcs again (late 680.09 ps with 1.05), unless the
block's cell is set back to 1.0.

Comparison
~~~~~~~~~~

Every port with an arc is compared at every corner, in the late and the early
view and in the nominal view, which is release 1.0's, from ``arcs_slow.rpt``,
``arcs_typical.rpt`` and ``arcs_fast.rpt``. A positive figure is optimism
(the view lets the top pass by that much more than the netlist does) and a
negative one pessimism, in ps, worst over rise, fall and every measured point.
"Before" is release 1.0's view at its own operating point (5 fF, no input
transition), with the worst over the whole range in parentheses. "After" is
the worst optimism of the late and the early view, with their worst
pessimism in parentheses (the checks are in both views, the late
clock-to-output and slew in the late one, the early ones in the early one).
Arcs are counted per port, rise and fall, and measured point, in one view;
each view and corner has 47,048.

.. list-table::
   :header-rows: 1

   * - Interface
     - Arc
     - Arcs
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``hdr_in_*``
     - setup
     - 9,342
     - 35.5 (82.5)
     - 0.00 (-0.70)
     - 25.8 (70.4)
     - 0.00 (-0.78)
     - 20.3 (58.0)
     - 0.00 (-0.69)
   * - ``hdr_out_*``
     - setup
     - 18
     - 22.1 (49.8)
     - 0.00 (-0.12)
     - 17.2 (41.6)
     - 0.00 (-0.11)
     - 14.6 (35.3)
     - 0.00 (-0.08)
   * - ``meta_out_*``
     - setup
     - 18
     - 18.0 (37.9)
     - 0.00 (-0.41)
     - 13.7 (31.5)
     - 0.00 (-0.36)
     - 11.2 (26.8)
     - 0.00 (-0.28)
   * - ``cfg_*``
     - setup
     - 900
     - 12.9 (59.8)
     - 0.00 (-0.14)
     - 9.4 (53.7)
     - 0.00 (-0.09)
     - 7.5 (45.3)
     - 0.00 (-0.08)
   * - ``scan_*``
     - setup
     - 162
     - 27.3 (74.2)
     - 0.00 (-0.43)
     - 20.3 (64.7)
     - 0.00 (-0.40)
     - 16.5 (54.1)
     - 0.00 (-0.34)
   * - resets
     - setup
     - 36
     - 306.1 (333.0)
     - 0.00 (-0.58)
     - 237.8 (260.9)
     - 0.00 (-0.45)
     - 199.3 (219.0)
     - 0.00 (-0.36)
   * - ``hdr_in_*``
     - hold
     - 9,342
     - 28.7 (28.7)
     - 0.00 (-0.60)
     - 21.6 (21.6)
     - 0.00 (-0.66)
     - 17.6 (17.6)
     - 0.00 (-0.58)
   * - ``hdr_out_*``
     - hold
     - 18
     - 23.2 (23.2)
     - 0.00 (-0.10)
     - 18.5 (18.5)
     - 0.00 (-0.09)
     - 15.4 (15.4)
     - 0.00 (-0.06)
   * - ``meta_out_*``
     - hold
     - 18
     - 21.1 (21.1)
     - 0.00 (-0.40)
     - 16.4 (16.4)
     - 0.00 (-0.35)
     - 13.8 (13.8)
     - 0.00 (-0.27)
   * - ``cfg_*``
     - hold
     - 900
     - 13.1 (13.1)
     - 0.00 (-0.10)
     - 9.6 (9.6)
     - 0.00 (-0.07)
     - 7.7 (7.7)
     - 0.00 (-0.05)
   * - ``scan_*``
     - hold
     - 162
     - 27.9 (27.9)
     - 0.00 (-0.36)
     - 20.8 (20.8)
     - 0.00 (-0.33)
     - 16.9 (16.9)
     - 0.00 (-0.28)
   * - ``hdr_in_*``
     - late clock-to-output
     - 16
     - 25.6 (41.8)
     - 0.00 (-0.18)
     - 19.2 (30.8)
     - 0.00 (-0.38)
     - 15.6 (27.2)
     - 0.00 (-0.16)
   * - ``hdr_out_*``
     - late clock-to-output
     - 8,208
     - 31.2 (41.0)
     - 0.01 (-0.24)
     - 23.2 (32.0)
     - 0.00 (-0.21)
     - 19.0 (28.9)
     - 0.00 (-0.19)
   * - ``meta_out_*``
     - late clock-to-output
     - 4,112
     - 27.0 (40.5)
     - 0.01 (-0.17)
     - 20.2 (30.2)
     - 0.00 (-0.24)
     - 16.3 (25.0)
     - 0.00 (-0.20)
   * - ``cfg_*``
     - late clock-to-output
     - 528
     - 12.4 (28.8)
     - 0.00 (-0.27)
     - 9.4 (22.5)
     - 0.00 (-0.16)
     - 7.8 (21.4)
     - 0.00 (-0.13)
   * - ``scan_*``
     - late clock-to-output
     - 198
     - 41.4 (2333.3)
     - 0.00 (-0.51)
     - 34.9 (2344.6)
     - 0.00 (-0.34)
     - 31.6 (2350.9)
     - 0.00 (-0.19)
   * - ``hdr_in_*``
     - early clock-to-output
     - 16
     - 44.3 (45.3)
     - 0.00 (-0.21)
     - 32.3 (33.2)
     - 0.00 (-0.25)
     - 25.5 (26.4)
     - 0.00 (-0.14)
   * - ``hdr_out_*``
     - early clock-to-output
     - 8,208
     - 50.3 (53.6)
     - 0.02 (-0.22)
     - 37.7 (39.0)
     - 0.02 (-0.18)
     - 30.3 (30.7)
     - 0.01 (-0.13)
   * - ``meta_out_*``
     - early clock-to-output
     - 4,112
     - 46.5 (47.0)
     - 0.02 (-0.14)
     - 34.8 (35.3)
     - 0.02 (-0.18)
     - 27.7 (28.2)
     - 0.01 (-0.15)
   * - ``cfg_*``
     - early clock-to-output
     - 528
     - 24.8 (27.5)
     - 0.01 (-0.20)
     - 17.9 (19.1)
     - 0.00 (-0.15)
     - 14.3 (15.1)
     - 0.00 (-0.12)
   * - ``scan_*``
     - early clock-to-output
     - 198
     - 41.9 (47.6)
     - 0.01 (-0.42)
     - 30.9 (36.2)
     - 0.00 (-0.28)
     - 24.5 (29.8)
     - 0.00 (-0.17)
   * - ``hdr_in_*``
     - late output slew
     - 16
     - 14.5 (65.1)
     - 0.00 (-0.35)
     - 14.3 (65.2)
     - 0.00 (-0.47)
     - 14.3 (65.2)
     - -0.01 (-0.24)
   * - ``hdr_out_*``
     - late output slew
     - 8,208
     - 11.2 (71.6)
     - 0.05 (-0.65)
     - 11.3 (72.3)
     - 0.03 (-0.40)
     - 11.4 (73.9)
     - 0.02 (-0.37)
   * - ``meta_out_*``
     - late output slew
     - 4,112
     - 10.1 (53.0)
     - 0.05 (-0.75)
     - 9.7 (52.4)
     - 0.03 (-0.50)
     - 9.5 (51.8)
     - 0.02 (-0.34)
   * - ``cfg_*``
     - late output slew
     - 528
     - 12.1 (73.9)
     - 0.00 (-0.55)
     - 12.4 (75.0)
     - 0.00 (-0.47)
     - 12.6 (77.2)
     - 0.01 (-0.37)
   * - ``scan_*``
     - late output slew
     - 198
     - 197.5 (7184.1)
     - 0.00 (-1.57)
     - 201.8 (7210.2)
     - 0.00 (-0.97)
     - 203.6 (7225.0)
     - 0.00 (-0.60)
   * - ``hdr_in_*``
     - early output slew
     - 16
     - -12.8 (-7.5)
     - 0.00 (-0.38)
     - -12.7 (-7.4)
     - 0.00 (-0.30)
     - -12.9 (-7.5)
     - 0.00 (-0.23)
   * - ``hdr_out_*``
     - early output slew
     - 8,208
     - -0.4 (0.5)
     - 0.02 (-0.68)
     - -0.5 (0.3)
     - 0.02 (-0.49)
     - -0.4 (0.2)
     - 0.02 (-0.33)
   * - ``meta_out_*``
     - early output slew
     - 4,112
     - -0.8 (0.4)
     - 0.01 (-0.81)
     - -0.8 (0.2)
     - 0.01 (-0.47)
     - -0.6 (0.2)
     - 0.02 (-0.34)
   * - ``cfg_*``
     - early output slew
     - 528
     - -0.9 (0.3)
     - 0.00 (-0.54)
     - -1.0 (0.2)
     - 0.00 (-0.44)
     - -0.7 (0.1)
     - 0.00 (-0.33)
   * - ``scan_*``
     - early output slew
     - 198
     - -0.4 (0.7)
     - 0.00 (-1.47)
     - -0.6 (0.3)
     - 0.00 (-0.94)
     - -0.5 (0.2)
     - 0.00 (-0.56)
   * - ``cfg_clk``
     - clock insertion, max
     - 2
     - 5.0 (5.0)
     - 0.00 (-0.00)
     - 4.0 (4.0)
     - 0.00 (-0.00)
     - 3.6 (3.6)
     - 0.00 (-0.00)
   * - ``core_clk``
     - clock insertion, max
     - 2
     - 19.2 (19.2)
     - 0.00 (-0.00)
     - 14.6 (14.6)
     - 0.00 (-0.01)
     - 12.6 (12.6)
     - 0.00 (-0.01)
   * - ``cfg_clk``
     - clock insertion, min
     - 2
     - 3.9 (3.9)
     - 0.00 (-0.01)
     - 3.0 (3.0)
     - 0.00 (-0.00)
     - 2.5 (2.5)
     - 0.00 (-0.01)
   * - ``core_clk``
     - clock insertion, min
     - 2
     - 13.3 (13.3)
     - 0.00 (-0.01)
     - 10.2 (10.2)
     - 0.00 (-0.01)
     - 8.3 (8.3)
     - 0.00 (-0.00)

After the correction no arc is optimistic by more than 0.05 ps (an output
slew at 0 fF, below the first index). The worst pessimism is 0.78 ps on a
check and 1.57 ps on an output slew (``scan_out[4]`` at 368.64 fF), and no
arc is over the aim of 2 ps or 1%.

The ports without a compared arc are ``scan_en`` and ``test_mode``, which the
views hold at 0 by case analysis, and the hold side of ``core_rst_n`` and
``cfg_rst_n``, whose constraints drop the hold check. The resets' only arc is
the bound from the pin to the reset synchronizers, which the constraints set
with ``set_max_delay -ignore_clock_latency``. Release 1.0 wrote it as a setup
against the clock at the pin, 306 ps optimistic under that bound at SS (the
clock insertion). The new views carry the bound itself, so a top that times
the resets as an ordinary setup check gets that much pessimism there. No compared path
reaches an SRAM, so no figure here rests on the SRAMs' typical-only view.

The worst release 1.0 figures over the range come from the input transition
(``hdr_in_valid`` setup, 82.5 ps at 160 ps at SS) and from ``scan_out[5]``,
whose wire makes the netlist 2,333 ps later than the view at 737 fF. At the
operating point the nine ports of the earlier record were not the worst:
``hdr_in_data[499]`` hold is 28.7 ps optimistic at SS against 24.9 ps for
``hdr_in_valid``.

The comparison fails ``make views`` when an arc of a late or early view is
optimistic by more than 0.5 ps, and when a port, a path or a table is missing
or a line of a view or a measurement does not parse. ``views-arcs-fault``
checks this on two bad copies of the SS views:

.. code-block:: text

   views-arcs-fault: the comparison rejects the slow late view with hdr_out_valid's late rise table 10 ps lower:
   FAIL lowered: hdr_out_valid late rise at 5 fF is optimistic by 9.97 ps (view 637.71 ps)
   FAIL lowered: hdr_out_valid late rise at 0 fF is optimistic by 9.96 ps (view 620.97 ps)
   FAIL lowered: hdr_out_valid late rise at 1.44 fF is optimistic by 9.99 ps (view 626.20 ps)
   FAIL 8 arcs optimistic by more than 0.5 ps in lowered, 0 errors
   views-arcs-fault: and the slow early view without the pin hdr_in_data[5]:
   ERROR pin_dropped: setup hdr_in_data[5] rise at 0 ps input transition: netlist timed, view no table
   ERROR pin_dropped: setup hdr_in_data[5] fall at 0 ps input transition: netlist timed, view no table
   FAIL 0 arcs optimistic by more than 0.5 ps in pin_dropped, 37 errors

The rule requires the first report to name ``hdr_out_valid late rise`` and no
other arc, and the second to name the missing pin. An OpenSTA session that
fails (no path at an output, an unparsed port delay in the SDC, fewer than
four clock insertion lines) stops ``views-arcs`` as well. Those cases were not
tried on a bad input.

Run
~~~

``make views`` ran on the copy of run T's routed database and rebuilt no flow
stage (``make -n views`` plans only the views' own sessions). The
checksums of the six ``6_final.*`` files were the same before and after. The
command and its result::

   make views BACKEND=<copy of run T's back end> VIEWS=<own folder> NUM_CORES=3
   ...
   PASS 0 arcs optimistic by more than 0.5 ps in slow_late, slow_early, 0 errors
   PASS 0 arcs optimistic by more than 0.5 ps in typical_late, typical_early, 0 errors
   PASS 0 arcs optimistic by more than 0.5 ps in fast_late, fast_early, 0 errors
   ...
   PASS .../issue_unit.lef against .../issue_unit.gds
   views-check-fault: a LEF with hdr_in_data[0] moved up by 0.096 um is rejected:
   real    21m51.683s

The LEF check gave the same lines as for release 1.0 (1,401 pin names and
1,445 shapes on M4 to M9). The three netlist sessions took about 10 minutes
side by side. A first full run of the same rules (25m39s) passed the
comparison and stopped in ``views-arcs-fault``, whose check still looked for
the message without the input transition. The message is now matched with
it, and the report gained its operating-point column and an error for a port
with no compared arc. A second full run then passed in 22m28s, and the run
above differs from it only in the name of the nominal view in the reports.

Not covered
~~~~~~~~~~~

- The clock pins are timed with no input transition, in the writer and in the
  comparison, so the views do not follow the slew of the top's clock.
- Input transitions above 160 ps and loads above a table's last index are
  extrapolated by the top tool and were not compared (16,152 output points a
  view and corner lie beyond their table's last index).
- Between the measured points the tables are interpolated. The checks were
  measured halfway between their index points, the outputs only at the index
  points, 0 fF and 5 fF.
- The resets have no removal arc, because their hold check is dropped, and
  their recovery is written as a setup arc.
- The views were not read by a top-level flow or by the sign-off command.
  The probes above read them in OpenSTA only.
