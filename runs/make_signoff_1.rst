Make signoff 1: both levels from a clean checkout in one run
============================================================

``make signoff signoff_flags=--record`` ran on a clean clone of commit
1258f0c with an empty ``build/``, on the 15-thread machine, from 13:46 to
17:41 (3 hours 55 minutes of wall time). It built the tile on 5 threads,
then the top's layout on 8 threads beside the tile's sign-off run
(``-j 4``), then the top's sign-off run (``-j 6``) beside the own checks
(two at a time).

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Record
   * - tile layout
     - repeated ``tile_route_3`` exactly (same hold buffer counts, slacks and SLVT count)
     - ``tile_route_3``
   * - tile sign-off
     - SIGNOFF PASS dem_tile: 27 passed; setup +8.77 ps at SS, hold +10.64 ps at FF, 3.703 mW
     - ``tile_route_3``
   * - top layout
     - routed to 0 violations in 45 minutes; ECO made no swap
     - ``top_route_4``
   * - top sign-off
     - SIGNOFF FAIL dem_top: 27 passed; failed: slack (hold -3.9 ps at FF on one pair), electrical (3 slews over 320 ps at SS)
     - ``top_route_4``
   * - own checks
     - every check passed except flat timing, which failed on the same pair
     - ``own_checks_3``

The tile's figures written by ``--record`` equal those of the recorded
``tile_route_3`` run, so ``runs/signoff.csv`` did not change for the tile.
The top's two misses were closed afterwards by the ECO stage of commit
45ad3d8 (run ``top_eco_1``); this ``make signoff`` has not been repeated on
that commit, so the one-run figure from a clean checkout stands for commit
1258f0c only.
