Tile route 1: first routed tile and its sign-off run
====================================================

The tile was taken from synthesis to GDS with the chains stitched after
global placement (four chains of 588 flops), the tree builder's clock tree,
timing repaired after the tree against the constraints read again, and
routing on M2 to M6. The first attempt stopped at global routing because
every west and east pin was drawn 0.024 um wide and 0.24 um tall on M4, a
horizontal layer, which left the router no access point:

.. code-block:: text

   [ERROR DRT-0074] No access point for PIN/cost_weight[0].
   [ERROR DRT-0074] No access point for PIN/chan_en.

The pins now take the layer's own width and length. With that the tile
routed without overflow and the detailed router ended with no violation.

.. code-block:: text

   M2   157769   87989   55.77%   0 / 0 / 0
   M3   214179   96508   45.06%   0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

The clock tree has a mean arrival of 329 ps at SS, 29 ps of skew and 18 ps
between the port registers and the mean. Hold repair after the tree added
1,609 buffers, most of them on the chains' SI pins between the gated and free
branches.

``signoff run signoff/dem_tile.toml`` on this layout gave SIGNOFF FAIL with
24 checks passed and three failed:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/FF: 8 pins over; worst ...g_row[16].g_pair[0].lower_wins$_SDFF_PP0_/SE 0.3239 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0], scan_out[2]
   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.016421 ns (at least 0), u_table_banks.rise[201]$_SDFF_PP0_/QN to
         u_selection_loop.u_comparator_array.g_row[25].g_pair[1].lower_wins$_SDFF_PP0_/D; 4 of 4716 endpoints miss
   ERROR record       runs/signoff.csv has no row for dem_tile

The setup miss is a timing-error path from the active table into the
comparators. The threshold-swap ECO on the routed database
(``flow/lib/eco.tcl``) swapped 11 cells to SLVT and took the worst slack to
+5.5 ps with no wire moved. The slew miss is on the ``scan_en`` buffer tree,
which repair built before routing without margin, and the three scan ports met
the first or last flop of their chain directly, because the chains are
stitched after the flow has buffered the ports. The next pass repairs slews
and loads with a 20% margin and gives every scan port a buffer of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, func (ps)
     - -16.4 (+5.5 after the ECO, flow's figure)
   * - hold at FF (ps)
     - +11.2
   * - placed cells, cell area
     - 27,235, 3,590 um2
   * - utilization
     - 58.6%
   * - wire length
     - 150,854 um
   * - router violations, DRC
     - 0, 0 (10,952 markers in 14 rules that stock blocks break too)
   * - power, sustained workload at TT
     - 3.69 mW, 0.89 mW of it in the clock
   * - static IR drop
     - 0.43% (limit 1%)
   * - coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20 caught

Gatesim, LVS, equivalence, crossings, clocks, grid and IR passed. The LVS
note says that ASAP7 has no LVS deck, so the GDS's metal was traced to the
cells' pins and no device was extracted.
