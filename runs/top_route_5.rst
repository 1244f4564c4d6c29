Top route 5: release 1.1's top
==============================

The top was built from synthesis on 8 threads with the views of
``tile_route_4`` before its ECO (which changed only the tile's area in
the views), with the kit's hold buffers, the two-pass hold repair and
``clk_ahb`` balanced (``top_clock_1c``), and routed to GDS.

ECO
---

Routing left the pipe pair ``g_channel[2].u_pipe.up_first`` to
``up_second`` at -10.0 ps of hold at FF. The first register hangs on the
east strip's port tap, the second deep in a west leaf tree, 123 ps later at
FF, and the pair lost over 25 ps from global route to the routed layout.
Threshold swaps took it to -1.5 ps and found no further twin:

.. code-block:: text

   [INFO FLW-0963] eco: g_channel[2].u_pipe.up_second$_DFF_P_/D hold -10.0 -> -6.1 ps by wire4505 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R
   ...
   [WARNING FLW-0962] eco: no slower twin gains hold on the path to g_channel[2].u_pipe.up_second$_DFF_P_/D (-1.5 ps)

Hold buffers were then added after routing. At a margin of 5 ps the
repair, which times the new buffers' nets from estimates, buffered two
other paths and left this one at -1.7 ps once extracted. At the flow's own
margin of 15 ps it added 34 buffers and met hold. The first bounded route
of these left one corner-spacing marker on M2 between the rerouted net
``_00608_`` and the held net ``_05600_``, 0.3 um beside the new buffer
``hold4659``, which the router had kept only to minimum spacing from the
held shapes:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _00608_ and _05600_ at 35.365 530.451 um

``flow/lib/eco_route.tcl`` now also leaves free every net with M1 or M2
wiring within 1 um across and one row above or below a new cell. The route
then took 325 nets free and 10,268 held, ended with 0 violations in
567 s, changed the wiring of 34 nets outside the touched ones, and the
sign-off routing check passed:

.. code-block:: text

   [INFO FLW-0974] eco: 34 hold buffers added, 0 cells resized
   [INFO FLW-0972] eco: 0 old cells moved
   [INFO FLW-0955] eco: 68 nets routed in 567 s, 0 violations
   after the eco
   worst slack max 5.77
   worst slack min 8.11
   PASS  routing      6 of 6 items passed, 144 s

Sign-off
--------

``signoff run signoff/dem_top.toml -j 6 --record``, first on the layout of
the first bounded route (SIGNOFF FAIL on routing alone, above), then on the
layout of the corrected route, in a build whose tile folder held the tile
after its ECO while the top had merged the tile's GDS from before it, so
that drc and lvs failed on that mismatch (``dem_tile is not drawn as in its
library``) and judged nothing else. Every other check passed on both, with
the same figures, which ``runs/signoff.csv`` now holds:

.. code-block:: text

   figures: synth_cells=7081 die_area_um2=86239 cell_area_um2=1526.6 wire_length_um=1.7555e+05 power_mw=55.282
            period_ns=1.0172 setup_slack_ns=0.019866 hold_slack_ns=0.006325 timed_endpoints=11058 exceptions=21

The release build (``release_1_1``) judges the consistent layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_eco_1`` (release 1.0)
     - ``top_route_5``
   * - hold buffers (database)
     - 2,476
     - 840 (806 from the flow, 34 from the ECO)
   * - setup at SS (ps)
     - +74.0
     - +19.9
   * - hold at FF (ps)
     - +3.5
     - +6.3
   * - cell area (um2), wire (um)
     - 1,625, 176,491
     - 1,527, 175,551
   * - power at TT (mW, sign-off's run)
     - 55.43
     - 55.28

Setup fell from +74.0 to +19.9 ps at SS, on the sample inputs into the
feeders: their hold is now made up by ``HB4xp67``, whose delay grows more
from FF to SS than a ``BUFx2`` chain's.
