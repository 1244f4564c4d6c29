Release 1.0 rerun: one make signoff from a clean checkout on a new machine
==========================================================================

Commit 7c39992, which builds the same design as ``v1.0`` (13064ff): the
commits between them change records, comments and ``.ci/run`` only. A
clean clone with an empty ``build/`` (a link to an empty folder), on a new
15-thread machine of the same kind, with ``signoff`` 1.6d. This run
completes what the second make of ``release_1_0`` started: one ``make
signoff`` that ends with both verdicts and every own check.

Command and wall time
---------------------

``make signoff signoff_flags=--release``, 04:49:42 to 06:40:07 (1 h 50 min
25 s), exit 0.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - tile layout, ECO and views (5 threads)
     - 04:49:42
     - 05:41:48 (52 min)
   * - ``signoff run signoff/dem_tile.toml -j 4 --release``
     - 05:41:49
     - 05:59:11 (17 min)
   * - top layout and ECO (8 threads)
     - 05:41:50
     - 06:14:05 (32 min)
   * - ``signoff run signoff/dem_top.toml -j 6 --release``
     - 06:16:12
     - 06:39:59 (24 min)
   * - own checks, two at a time
     - 06:14
     - 06:40:07

This machine took less than half the time of the machine of ``release_1_0``
(3 h 45 min to the last verdict).

Verdicts
--------

.. code-block:: text

   figures: bench_samples_per_cycle=8 bench_latency_cycles=8 bench_latency_spread_cycles=0 synth_cells=25782
     die_area_um2=6281.1 core_area_um2=6160.5 cell_area_um2=3557.6 wire_length_um=1.5385e+05 power_mw=3.7027
     period_ns=1.0172 setup_slack_ns=0.008767 hold_slack_ns=0.01064 timed_endpoints=9514 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   figures: bench_samples_per_cycle=8 bench_latency_cycles=8 bench_latency_spread_cycles=0 synth_cells=7081
     die_area_um2=86239 core_area_um2=84698 cell_area_um2=1625.3 wire_length_um=1.7649e+05 power_mw=55.431
     period_ns=1.0172 setup_slack_ns=0.073987 hold_slack_ns=0.003545 timed_endpoints=11058 exceptions=21
     excepted_endpoints=1869 max_delays_ns=15.017 throughput_gsps=7.8643
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each figure equals the one of ``release_1_0``. The top's ``record`` check
passed 19 of 19 items. The flow's logs give the same layouts as
``release_1_0`` and ``top_eco_1``:

- the tile: 1,317 and 236 hold buffers after the tree and at global route
  (RSZ-0032); worst slack +20.16 ps at global route, so routing cost
  11.4 ps;
- the top: 2,071 and 112 hold buffers;
- the top's ECO: the same five swaps (FLW 966 on hold6219, hold6221,
  hold6227 and hold6232; FLW 963 on place3217), taking hold from -1.98 to
  +5.51 ps in the flow's timing.

The earlier layouts' files are not on this machine, so no byte comparison
was made.

Own checks (``make own-checks`` inside ``make signoff``)
--------------------------------------------------------

.. code-block:: text

   scan shift tile: 4 chains of 588 flops, 0 wrong, simulation 22 s            SCAN PASS
   scan shift top: 38 chains, 20905 scan flops, 0 wrong, simulation 302 s      SCAN PASS
   scan shift, tile with SI moved / root gate's SE tied low                    SCAN FAIL, SCAN FAIL (as they must)
   func slow: setup 9.0 ps, hold 27.5 ps, 0 failing, unannotated 0
   shift slow: setup 7059.2 ps, hold 27.5 ps, 0 failing, unannotated 0
   func fast: setup 376.2 ps, hold 3.5 ps; top to tile 541.3/10.6, tile to top 605.4/86.5, inside tile 405.6/10.6
   shift fast: setup 7331.3 ps, hold 3.5 ps, 0 failing, unannotated 0        FLAT PASS
   SLVT 0.82% of 225696 cells; tile utilization 57.7%; channels 10.8 um       FINAL CHECKS PASS
   four-state reset simulation, RTL and final netlists: no unknown outputs    xcheck PASS, xcheck PASS
   sustained 99.166 mW (98.880 dynamic, 0.286 leakage) standard cells, TT
   idle 7.31%, partial 50.05% of sustained                                    POWER PASS

(The lines are shortened from make's output.) Every figure equals the one of
``release_1_0`` and of the README's table.

Hand-off views
--------------

``make handoff`` on this build (422 s, exit 0) wrote both levels' views
with manifests that name commit 7c39992 and a clean checkout, and read every
view back (READBACK PASS). The read-back's slack lines equal those of
``release_1_0``:

.. code-block:: text

   dem_tile slow func: 26762 instances, unannotated 0, clocks clk_core, setup 8.8 ps, hold 32.3 ps
   dem_tile typ func: 26762 instances, unannotated 0, clocks clk_core, setup 270.6 ps, hold 19.3 ps
   dem_tile fast func: 26762 instances, unannotated 0, clocks clk_core, setup 401.6 ps, hold 10.6 ps
   dem_top slow func: 11612 instances, unannotated 0, clocks clk_ahb clk_core, setup 74.0 ps, hold 27.5 ps
   dem_top typ func: 11612 instances, unannotated 0, clocks clk_ahb clk_core, setup 309.6 ps, hold 14.4 ps
   dem_top fast func: 11612 instances, unannotated 0, clocks clk_ahb clk_core, setup 380.0 ps, hold 3.5 ps
   READBACK PASS

``make handoff-boundary`` (133 s) gave the same view-minus-flat
differences as ``release_1_0``: at SS hold into -22.8, hold out +18.4,
setup into +53.7, setup out +4.7 ps; at FF -2.6, +10.3, +35.5 and +1.8 ps.

With several corners loaded in one session, a block's fast view can get
the slow corner's clock-to-output and hide hold misses at the top. The
flow writes each of the tile's Liberty views in a session of its own, with
one corner loaded. The 41 clock-to-output arcs of the three views built
here were read: the first entry of each table lies between 368.7 and
568.7 ps in the slow view, 276.1 and 416.8 ps in the typical one, and
223.3 and 329.1 ps in the fast one, so each view carries its own corner's
delays.
