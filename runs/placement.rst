Placement on the L floorplan
============================

Runs C to G took the full-size netlist through the floorplan and placement at
875 MHz. The records are from the flow's logs and from
``flow/scripts/check_place.tcl``.

Run C: global placement stalled
-------------------------------

Global placement sat in timing-driven ``repair_design`` for 12 minutes in its
first iteration, and we stopped it. The scan swap had tied SE and SI of all
6,666 flops to ``scan_en``, which the flow's SDC leaves free, so one net had
13,401 loads. SI now takes the flop's own output until the chains are
stitched, and ``scan_en`` keeps 6,735 loads.

Run D: first placement
----------------------

Placement finished in 18 minutes. ``check_place`` then failed three ways:

* 11,934 supply pins were open on buffers added by placement and repair,
  which never had ``global_connect``. ``flow/scripts/supplies.tcl`` now runs
  after resizing, after detailed placement and after stitching.
* ``check_power_grid`` failed on VSS (PSM-0069). The top rail of the east-arm
  row under the notch lay on the notch edge, where the routing blockage removes
  its vias. That row is no longer created.
* In ``shift``, 5,894 endpoints behind clock gates were unconstrained, because
  OpenSTA passes no edge through an ICG with SE held at 1. The check holds the
  scan flops' SE pins instead of ``scan_en``; the SDC is unchanged.

Setup missed by 151.2 ps on 13 endpoints, all from ``hdr_out_ready`` into the
header counter (515 ps of input delay and a 32-bit increment in one cycle).
The RTL was changed to register the counted events first.

Run E: stale outline
--------------------

With ``WINDOW_BYTES`` = 112 the outline from run B was too large, and
``check_floorplan`` failed as it should (43.8% of the L). It also found every
pin moved: the placement stage re-placed the pins, some onto the notch edges,
which drew 12 buffers into the notch. Pins are now FIRM. ``make outline``
gave 220.32 x 146.88 um with a 73.44 um notch.

Runs F and G: placed at 875 MHz
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D (128 bytes)
     - Run F (112 bytes)
   * - Setup WNS, func, SS
     - -151.2 ps
     - +56.1 ps
   * - Setup TNS, func, SS
     - -1,303 ps
     - 0
   * - Setup, shift, SS
     -
     - +680 ps
   * - Hold, worst, ideal clocks
     - +4.7 ps
     - +8.9 ps
   * - Utilization of the L
     -
     - 46.5% floorplan, 46.1% placed
   * - SLVT share
     - 12.8%
     - 6.1%
   * - Scan chains
     - 8 x 818, 122
     - 8 x 770 or 771, 122

The worst path in run F is the register-port address into the instruction
macros' address mux::

    startpoint u_config_port.access_address[12]
    endpoint   u_fetch.u_inst_b2_lo.u_macro/addr_in[3]
    arrival    1001.7 ps

Run G repeated run F from an empty build folder in 17.6 minutes, with the same
figures to the picosecond. The early sign-off run on the globally placed
database passes lock, placement, sdc, constrained and exceptions (28,714 timed
endpoints, 10 exceptions).

Not checked at this stage: clock trees (all figures use ideal clocks), the
fast corner, routing congestion beyond the placer's final overflow of 0.194,
and IR drop. With a density of 0.60 at 46% utilization the placer leaves empty
space in the northwest and southeast.

.. image:: placed.png
