Tile route 3: chain order by arrival and a 20 ps setup margin
=============================================================

This tile was built from synthesis at commit eaa6260, which orders the
chains by clock arrival after the tree (run ``tile_clock_1``) and repairs
setup after the tree against a margin of 20 ps, the measured loss of
``tile_route_2`` to detailed routing with as much again in reserve. It ran
on 5 threads in a folder of its own, beside the top's runs and at a lower
priority, so its stage times are longer than they would be alone. The top of
this pass (``top_route_3``) was built from the views of ``tile_eco_1``, not
from this tile.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, SS unless noted)
     - ``tile_route_2``
     - ``tile_route_3``
   * - setup WNS after global placement (ps)
     - +16.1
     - +16.1
   * - hold buffers after the tree
     - 1,915
     - 1,317
   * - setup WNS at global route (ps)
     - +5.2
     - +20.2
   * - hold buffers added at global route
     - 255
     - 236
   * - hold at global route (ps)
     - +15.0
     - +15.0
   * - detailed route violations, first and last iteration
     - -
     - 10,317 and 0
   * - setup WNS routed (ps)
     - -5.1
     - +8.8
   * - setup lost from global route to routed (ps)
     - 10.3
     - 11.4
   * - hold routed (ps)
     - +8.7
     - +10.4
   * - ECO swaps
     - 6
     - 0
   * - SLVT cells
     - 137 (after ECO)
     - 223 of 26,762 (0.83%)
   * - placed standard-cell area (um2)
     - 3,602
     - 3,581

The loss to routing was 11.4 ps, close to the 10.3 ps that set the margin,
and the routed tile meets setup without an ECO swap. The chain order spent
598 fewer hold buffers after the tree. The margin cost 92 more SLVT cells,
which stays far inside the 25% limit. Stage times on 5 shared threads were
9 minutes for the tree, 17 for global route and 89 for detailed route.

A sign-off run on this layout, from a copy of ``signoff/dem_tile.toml``
that names its files (configuration name ``dem_tile_3``), on 3 threads at a
lower priority:

.. code-block:: text

   figures: ... cell_area_um2=3557.6 wire_length_um=1.5385e+05 power_mw=3.7027 period_ns=1.0172
            setup_slack_ns=0.008767 hold_slack_ns=0.01064 timed_endpoints=9514 exceptions=2
   SIGNOFF FAIL dem_tile_3 (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check of the design passed, with setup +8.8 ps and hold +10.6 ps. The
record check failed only because ``runs/signoff.csv`` has no row for the
copied configuration's name, which was not written with ``--record``. The
tile of the next top is this one, built by the committed flow.

Recorded sign-off run
---------------------

The layout was then taken into ``build/dem_tile`` unchanged (every stage's
stamp matched the checkout of commit 8110b8d, so nothing was rebuilt) and
signed off with ``signoff run signoff/dem_tile.toml -j 4 --record`` at a
lower priority beside the top's placement, 35 minutes:

.. code-block:: text

   PASS  clocks       port_skew/func/SS/clk_core: 0.016473 ns (at most 0.050863), arm$_SDFF_PP0_/CLK at 0.347, mean 0.3305; 0 of 173 port registers over
                      slew/func/TT: 23.758 ps (at most 60); 0 of 2352 pins over
   PASS  slack        setup/func/SS: 0.008767 ns, u_table_banks.rise[240]$_SDFF_PP0_/QN to ...g_row[30].g_pair[1].lower_wins$_SDFF_PP0_/D
                      hold/func/FF: 0.01064 ns
   PASS  ir           drop/VDD 0.42571 % (at most 1), 2.98 mV at delaybuf_13_clk_core (1.458, 27.54)
   PASS  power        total 3.703 mW on the run test=sustained, mode func, corner TT
   PASS  drc          0 judged markers (36 of 72 windows), 0 router violations, 0 opens
   PASS  mutants      all 96.667 % (29 of 30), control 100 % (20 of 20); survivor 7 as in mutants_2
   PASS  coverage     lines 100 % (137 of 137), branches 100 % (63 of 63)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Clock latency 330.5 ps at SS, skew 29.7 ps; setup +8.8 ps at SS and hold
+10.6 ps at FF (+19.3 ps at TT, +32.3 ps at SS). ``runs/signoff.csv`` holds
this run's figures for ``dem_tile``; they replace those of ``tile_eco_1``.
