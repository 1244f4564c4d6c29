Top placement with the tile's own views
=======================================

The tile was taken through timing repair from its replicated-register RTL,
and its views were written from the repaired placement: a LEF and a Liberty
view for each of SS, TT and FF, each in a session with one corner, from the
functional constraints without driving cells. The top was then taken through
detailed placement with those views. The tile's VSS straps lie half a strap
pitch from its VDD straps, so the top's M8 straps are 1.6 um wide.

The first attempt stopped in the top's global placement:

.. code-block:: text

   [INFO RSZ-0038] Inserted 782 buffers in 355 nets.
   [CRITICAL RSZ-2008] buffering pin input78/Y: wire step options empty

Cause and fix
-------------

``input78`` is the port buffer of ``scan_en``, and the tile's Liberty view gave
its ``scan_en`` pin 2,888.6 fF, eight times on one net. Inside the tile the
port drove all 2,364 scan-flop and clock-gate enables directly. The tile's
functional constraints hold ``scan_en`` at 0, so the flow's port buffering
skipped the port and its design repair left the constant net alone. The scan
swap after the floorplan (``flow/lib/scan.tcl``) now frees the enable, so the
port is buffered and its fan-out gets a tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tile ``scan_en`` pin capacitance in the view (fF)
     - 2,888.6
     - 1.36
   * - tile worst setup slack after timing repair, SS (ps)
     - +6.6
     - +20.1
   * - top global placement
     - RSZ-2008
     - passed

Results
-------

Slack is from a session with the SS corner alone, placement parasitics, an
ideal clock and the committed functional constraints. The tile enters as its
Liberty view from placement, so the top's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - WNS, TNS at SS (ps)
     - 0, 0 (worst slack +20.1)
     - 0, 0 (worst slack +226.1)
   * - worst hold slack at SS (ps)
     - +17.9
     - +15.2
   * - worst hold slack over the flow's corners, before hold repair (ps)
     - +5.0
     - -10.1
   * - standard cells (taps aside)
     - 27,270
     - 10,174, with 8 tiles and 4 SRAMs
   * - LVT, RVT, SLVT share of those cells
     - 99.8%, 0.2%, 0%
     - 14.0%, 86.0%, 0%
   * - standard-cell area, taps aside (um2)
     - 3,439
     - 1,352
   * - utilization of the rows
     - 55.8%
     - 6.4%
   * - outline (um)
     - 116.316 x 54.000
     - 154.450 x 558.360

The tile's worst path runs from a copy of the timing shift (``shift_b[6]``)
through the cost compare to ``g_row[18].g_pair[0].lower_wins`` in the
comparator array. The top's worst compute-clock paths end at the register
file: ``u_bridge.access_size[1]`` to ``u_regs.swap_arm[4]`` (+226.1 ps) and to
the enable of ``u_regs.u_link_gate`` (+228.7 ps). The bridge crossings keep
+698.5 ps under their bound, and the AHB outputs +1,901 ps.

The tile took 12.5 minutes from floorplan to its views and the top 12 minutes
from synthesis to detailed placement, at 4 threads. Pictures:
``dem_tile_placed.png`` and ``dem_top_placed.png``.

Not checked
-----------

The clock is ideal at both levels, the views carry no clock tree and no
routed parasitics, and they have no scan arcs because the chains are not
stitched yet. Hold is not repaired before the tree is built.
