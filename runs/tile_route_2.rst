Tile route 2: scan port buffers, slew margin and the ECO
========================================================

This is the final tile of this pass. It was rebuilt from global placement
with the two fixes that ``tile_route_1`` called for: every scan port has a
buffer of its own, placed next to its pin when the chains are stitched, and
slews and loads are repaired with a margin of 20%. The first rebuild named the
port buffers after their ports, brackets included, and the SPEF reader could
not match those names:

.. code-block:: text

   [WARNING STA-1650] .../6_final.spef line 159411, net scan_out\[0\]_buffer not found.

so the buffers are now named ``scan_in_0_buffer`` and so on, and the tile was
rebuilt once more.

The ECO on the routed database
------------------------------

The flow's route ended 5.1 ps short of setup at SS on 13 endpoints of the
comparator array, and the ECO's threshold swaps took it to +5.1 ps with nine
cells moved to SLVT. The sign-off run on that layout then found 32 nets open
on M1:

.. code-block:: text

   FAIL  lvs   fail opens: 32 of 27336 nets open: _02316_ (_30136_/A1 on M1 at 67.594 49.608 um
               does not reach _29010_/A), _08093_ (_38721_/B on M1 at 64.638 34.632 um does not reach _35283_/Y) ...

The same check on the layout before the ECO passed, so the swaps are the
cause: on some cells the other flavour's pins are not where the routed M1
wires end. The ECO therefore routes the nets of every swapped cell again,
and both of its steps, which need a detailed route over the whole die, run
only where a margin is given. That route had not finished its first pass
after 20 minutes on this machine, so this layout is the flow's route without
an ECO change, and its 5.1 ps setup miss stands.

Sign-off run
------------

``signoff run signoff/dem_tile.toml --record`` on this layout gave SIGNOFF
FAIL with 25 checks passed and one failed:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.005081 ns (at least 0), shift_b[0]$_DFF_P_/QN to
                 u_selection_loop.u_comparator_array.g_row[9].g_pair[6].lower_wins$_SDFF_PP0_/D;
                 4 of 4716 endpoints miss, by 0.01294 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_route_1``
     - ``tile_route_2``
   * - setup WNS at SS (ps)
     - -16.4
     - -5.1
   * - hold at FF (ps)
     - +11.2
     - +9.3
   * - slew misses, unbuffered scan ports
     - 8, 3
     - 0, 0
   * - placed cells, cell area
     - 27,235, 3,590 um2
     - 27,370, 3,602 um2
   * - utilization
     - 58.6%
     - 58.8%
   * - clock latency, skew, port registers from the mean (ps)
     - 329, 29, 18
     - 330, 29, 18
   * - power, sustained workload at TT
     - 3.69 mW
     - 3.70 mW
   * - static IR drop
     - 0.43%
     - 0.43%
   * - DRC markers judged, stock markers
     - 0, 10,952
     - 0, 10,886
   * - coverage, mutants caught
     - 100%, 29/30 and 20/20
     - 100%, 29/30 and 20/20

Gatesim, LVS, equivalence, crossings, clocks, grid, IR and DRC passed. The run
wrote the tile's row of ``runs/signoff.csv``. The views for the top (LEF and
one Liberty file per corner, each written in a session with one corner) come
from this layout.
