Release 1.1: one make signoff from a clean clone
================================================

A clean clone of the project with an empty ``build/`` (a link to an empty
folder), on the 15-thread machine, with ``signoff`` 1.6d. ``make signoff
signoff_flags=--release`` ran from 18:57:50 to 21:01:39 (2 h 4 min), exit 0.

The clone started at commit 0df0a9b, and its checkout was fast-forwarded
twice while make ran, each time before the stage that the change concerns:

- at 19:34:56, while the tile was in detailed route, to 1aad4a3, which
  changes only ``flow/lib/eco_route.tcl`` (the nets near new cells left
  free, after the corner-spacing marker of ``top_route_5``) and documents.
  No stage before the ECO reads that script; the ECO stages of both levels
  ran with the new one.
- at 20:24, while the top was being placed, to b805cc1, which adds the
  top's recorded figures to ``runs/signoff.csv``, a run record and a fix to
  ``scripts/hold_class``, none of which the layouts read; the top's
  sign-off, which compares its figures with that file, started after it.

The flow that built the layouts is the released one.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
   * - tile layout, ECO (1 hold buffer) and views, 5 threads
     - 19:56
   * - ``signoff run signoff/dem_tile.toml -j 4 --release``
     - 20:12
   * - top layout and ECO (34 hold buffers), 8 threads
     - 20:37
   * - ``signoff run signoff/dem_top.toml -j 6 --release``
     - 21:01
   * - own checks, two at a time
     - 21:01

Verdicts
--------

.. code-block:: text

   figures: bench_samples_per_cycle=8 bench_latency_cycles=8 bench_latency_spread_cycles=0 synth_cells=25782
     die_area_um2=6281.1 core_area_um2=6160.5 cell_area_um2=3469.7 wire_length_um=1.52e+05 power_mw=3.6947
     period_ns=1.0172 setup_slack_ns=0.014278 hold_slack_ns=0.013473 timed_endpoints=9514 exceptions=2
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  clocks       port_skew/func/SS/clk_core: 0.043125 ns (at most 0.050863); clk_ahb: 0.0021408 ns (at most 0.2)
                      slew/func/TT: 42.523 ps (at most 60)
   PASS  slack        setup/func/SS: 0.019866 ns, smp_data[103] to g_channel[6].u_feeder.sample_data[7]
                      hold/func/FF and hold/shift/FF: 0.006325 ns, g_channel[2].u_pipe.up_first to up_second
   PASS  ir           drop/VSS 0.62929 % (at most 2); drop/VDD 0.45014 %
   PASS  mutants      all 96.667 % (29 of 30); control 90 % (18 of 20)
   PASS  record       19 of 19 items passed
   figures: synth_cells=7081 die_area_um2=86239 cell_area_um2=1526.6 wire_length_um=1.7555e+05 power_mw=55.282
     period_ns=1.0172 setup_slack_ns=0.019866 hold_slack_ns=0.006325 timed_endpoints=11058 exceptions=21
     excepted_endpoints=1869 max_delays_ns=15.017 throughput_gsps=7.8643
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the one recorded from ``tile_route_4`` and
``top_route_5``.

Own checks
----------

.. code-block:: text

   scan shift tile and top                                                  SCAN PASS, SCAN PASS
   scan shift with a broken SI link and with a gate held, tile              SCAN FAIL, SCAN FAIL (as they must)
   func slow: setup 14.3 ps, hold 32.5 ps, 0 failing, unannotated 0
   func fast: setup 309.2 ps, hold 6.3 ps; top to tile 515.8/8.9, tile to top 581.5/76.3, inside tile 418.5/14.4
   shift fast: hold 6.3 ps, 0 failing                                        FLAT PASS
   sustained 97.203 mW, partial 49.50%, idle 6.30% of sustained (standard cells, TT)   pass, pass
   clock network 37.252 of 97.203 mW (38.32%)
   SLVT 0.55% of 213612 cells; tile utilization 56.3%                        FINAL CHECKS PASS
   four-state reset simulation, RTL and final netlists                       xcheck PASS, xcheck PASS

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1
   * - hold buffers in the tile (database)
     - 1,553
     - 249 (at most 776)
   * - hold buffers at the top (database)
     - 2,476 (2,183 in the flow's messages)
     - 840 (at most 1,091)
   * - hold at FF: tile, top, flat
     - +10.6, +3.5, +3.5 ps
     - +13.5, +6.3, +6.3 ps
   * - setup at SS: tile, top, flat
     - +8.8, +74.0, +9.0 ps
     - +14.3, +19.9, +14.3 ps
   * - sustained standard-cell power at TT
     - 99.17 mW
     - 97.20 mW
   * - idle and partial ratios
     - 7.31%, 50.05%
     - 6.30%, 49.50%
   * - logic cells over both levels
     - 225,696
     - 213,612
   * - port-register skew at SS: tile, top (limit 50.9 ps)
     - 16.5, 35.1 ps
     - 27.0, 43.1 ps
   * - clock slew at TT: tile, top (limit 60 ps)
     - 23.8, 53.8 ps
     - 22.7, 42.5 ps
   * - IR drop: tile, top
     - 0.43%, 0.52%
     - 0.42%, 0.63%
   * - SLVT share
     - 0.82%
     - 0.55%

Hold buffers were counted by ``hold_class.tcl`` in the final databases.
Not run here: the hand-off views (``make handoff``) and the tile-edge
comparison with flat timing.
