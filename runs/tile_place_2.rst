Tile placement 2: replicated weight and code registers
======================================================

With the weight register and the code register after the middle register
replicated once for each group of eight cells (run ``tile_place_1`` gives the
cause), and with ``scan_en`` freed after the scan swap so that its 2,364 loads
get a buffer tree, the tile meets timing at SS through placement, with an
ideal clock, scan flops and clock gates in:

.. code-block:: text

   global place report_worst_slack
   worst slack max 21.66
   detailed place report_worst_slack
   worst slack max 17.96
   place repair timing report_worst_slack
   worst slack max 15.77
   clk_core period_min = 1001.48 fmax = 998.53

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_place_1``
     - ``tile_place_2``
   * - synthesized cells
     - 25,111
     - 25,782 (23,384 without buffers and ties)
   * - flops
     - 2,309
     - 2,352
   * - WNS after global placement (ps)
     - -36.1
     - +21.7
   * - WNS after timing repair (ps)
     - -2.3
     - +15.8
   * - TNS after timing repair (ps)
     - -3.9
     - 0
   * - worst hold slack, ideal clock (ps)
     - +4.7
     - +5.0
   * - placed design area (um2)
     - 3,577
     - 3,462
   * - placed utilization
     - 59.6%
     - 56%
   * - LVT, RVT, SLVT cells (taps and fill aside)
     - 29,553, 37, 23
     - 27,211, 59, 0

The worst path now starts at a copy of the timing shift and ends at the middle
register, with the shift fan-out at 238 ps against 263 before. The second
cycle is limited by the rank count itself. On the same RTL the tile read
+6.6 ps before the ``scan_en`` tree and +15.8 ps after it, so both changes
count. The outline is 116.316 x 54.000 um at 52.0% starting utilization, and the tile's VSS straps now sit half a strap
pitch from its VDD straps, for the top's M8 straps.

The slack above is the flow's own report, with both corners loaded. A
session with the SS corner alone, as the views are written, reads +20.1 ps on
the same placement (run ``top_place_1``).

Not checked
-----------

The clock is ideal. The tree, with its root-gated and free branches, will
take part of the 15.8 ps, so the margin is small ahead of clock tree
synthesis and routing.
