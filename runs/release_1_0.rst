Release 1.0: make signoff from a clean checkout, then the release bars
=====================================================================

Commit 13064ff, tagged ``v1.0``. A clean clone of that commit with an empty
``build/`` (a link to an empty folder), on the 15-thread machine.

Commands and wall time
----------------------

.. list-table::
   :header-rows: 1

   * - Command
     - From
     - To
     - Result
   * - ``make signoff signoff_flags='--release --record'``
     - 21:02:40
     - 00:35:20 (3 h 32 min 40 s)
     - exit 2: every layout stage and every own check ran to the end; the
       tile's sign-off stopped at its start (below), and the top's, which
       waits for it, was not started by make
   * - ``signoff run signoff/dem_tile.toml -j 4 --release``
     - 23:07:42
     - 23:36:58 (29 min)
     - SIGNOFF PASS dem_tile, beside the top's layout
   * - ``signoff run signoff/dem_top.toml -j 6 --release``
     - 00:07:44
     - 00:48:06 (40 min)
     - SIGNOFF PASS dem_top, beside the own checks

From the empty build to the last verdict: 3 hours 45 minutes. Inside
``make signoff`` the tile took 1 h 45 min to its views (22:47), the top
1 h 8 min to its ECO (23:55) and the own checks 40 min beside it and after
it.

The tile's sign-off inside ``make signoff`` stopped with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run`` takes ``--release`` or ``--record``, not both. The two
sign-off runs were therefore started by hand on the same build, with the
commands of make's ``signoff-tile`` and ``signoff-top`` targets and
``--release`` as the flags, the top's after the tile's had ended. Without
``--record`` the file ``runs/signoff.csv`` was not written; its ``record``
check (17 of 17 items on the tile, 19 of 19 on the top) found the release
figures equal to the recorded ones. The Makefile's comment and the README
at the tagged commit name the refused pair of flags; the commit after it
corrects both to ``signoff_flags=--release``.

Both layouts equal the recorded ones: the tile's final DEF and netlist are
byte for byte those of ``make_signoff_1`` (``tile_route_3``), the top's
those of ``top_eco_1``, and the SPEF files differ only in their date line.
The top's ECO stage made the same five swaps (FLW 966 and 963: hold6219
R->SL, hold6221, hold6227 and hold6232 R->L, place3217 L->R; hold -1.98 ->
+5.51 ps in the flow's timing).

Before the release build, the same two ``--release`` runs were made at
13064ff on the layouts of ``tile_route_3`` and ``top_eco_1`` (the build of
``top_eco_1``): SIGNOFF PASS dem_tile (28 passed) and SIGNOFF PASS dem_top
(30 passed).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_samples_per_cycle=8 bench_latency_cycles=8 bench_latency_spread_cycles=0 synth_cells=25782
     die_area_um2=6281.1 core_area_um2=6160.5 cell_area_um2=3557.6 wire_length_um=1.5385e+05 power_mw=3.7027
     period_ns=1.0172 setup_slack_ns=0.008767 hold_slack_ns=0.01064 timed_endpoints=9514 exceptions=2
     excepted_endpoints=0

   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_samples_per_cycle=8 bench_latency_cycles=8 bench_latency_spread_cycles=0 synth_cells=7081
     die_area_um2=86239 core_area_um2=84698 cell_area_um2=1625.3 wire_length_um=1.7649e+05 power_mw=55.431
     period_ns=1.0172 setup_slack_ns=0.073987 hold_slack_ns=0.003545 timed_endpoints=11058 exceptions=21
     excepted_endpoints=1869 max_delays_ns=15.017 throughput_gsps=7.8643

``signoff/pending`` is empty; nothing was open.

Own checks (``make own-checks`` inside ``make signoff``)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, tile (4 chains of 588 flops)
     - SCAN PASS, 36 s of simulation
   * - scan shift, top with the tiles (38 chains, 20,905 scan flops)
     - SCAN PASS, 364 s of simulation
   * - scan shift on a broken tile (SI moved; root gate's SE tied low)
     - SCAN FAIL and SCAN FAIL, as they must
   * - flat timing, SS, func and shift
     - setup +9.0 ps, hold +27.5 ps, 0 failing, 0 unannotated
   * - flat timing, FF, func and shift
     - FLAT PASS: hold +3.5 ps; top to tile +10.6 ps, tile to top +86.5 ps, inside the tile +10.6 ps
   * - power ratios (standard cells, TT)
     - POWER PASS: idle 7.31%, partial 50.05% of 99.166 mW
   * - final checks
     - FINAL CHECKS PASS: SLVT 0.82% (1,841 of 225,696 cells), tile utilization 57.7%, channels 10.8 um
   * - four-state reset simulation, RTL
     - xcheck PASS
   * - four-state reset simulation, final netlists
     - xcheck PASS

Figures against the README
--------------------------

Every figure of the README's table was read again from this run's reports
and is equal to the one given there (which names ``tile_route_3``,
``top_eco_1`` and ``own_checks_3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - tile setup at SS / hold at FF
     - +8.77 ps / +10.64 ps
   * - top setup at SS / hold at FF / hold at TT
     - +73.99 ps / +3.55 ps / +14.36 ps
   * - port registers against the mean arrival at SS
     - tile 16.5 ps (mean 330.5 ps), top 35.1 ps (mean 573.2 ps); ``clk_ahb`` 50.9 ps of 200
   * - clock slew at TT
     - tile 23.8 ps, top 53.8 ps
   * - worst data slew at SS
     - tile 283.2 ps, top 299.9 ps (``hold6219/A``), limit 320
   * - static IR drop
     - tile 0.43% (VDD), top 0.52% (VSS)
   * - DRC, LVS, routing
     - 258 rules run, 0 judged markers; LVS 7 of 7; 0 router violations, on both levels
   * - outline
     - tile 6,281.1 um2, top 86,239 um2
   * - coverage
     - tile 137 of 137 lines, 63 of 63 branches; top 521 of 521 lines, 221 of 221 branches
   * - mutants
     - tile 29 of 30; top 29 of 30 and 18 of 20 of control
   * - power (signoff's own, TT, sustained window)
     - tile 3.703 mW, top 55.43 mW
   * - power of the whole block (own check, TT)
     - 111.17 mW: 99.166 mW standard cells (98.880 dynamic, 0.286 leakage), 12 mW SRAMs (estimate)

Hand-off views
--------------

``make handoff`` on the release build, after the two sign-off runs: 14 min
22 s, exit 0. Each level's manifest names commit 13064ff, a clean checkout,
and the final database with its sha1. Each view's on-chip variation grew
the check arcs by at most 25.8, 18.9 and 15.0 ps (tile) and 41.6, 28.9 and
21.8 ps (top) at SS, TT and FF, as in ``own_checks_3``. The read-back:

.. code-block:: text

   lef: dem_tile 116.316 x 54.000 um, 152 pins, 1 power, 1 ground
   gds: dem_tile 116.316 x 54.000 um, 161 cells, 150 kit cells, empty none
   dem_tile slow func: 26762 instances, unannotated 0, clocks clk_core, setup 8.8 ps, hold 32.3 ps
   dem_tile typ func: 26762 instances, unannotated 0, clocks clk_core, setup 270.6 ps, hold 19.3 ps
   dem_tile fast func: 26762 instances, unannotated 0, clocks clk_core, setup 401.6 ps, hold 10.6 ps
   dem_tile slow supply: 26762 instances, ports 152, supplies VDD VSS
   lef: dem_top 154.450 x 558.360 um, 606 pins, 1 power, 1 ground
   gds: dem_top 154.450 x 558.360 um, 237 cells, 204 kit cells, empty fakeram_256x64
   dem_top slow func: 11612 instances, unannotated 0, clocks clk_ahb clk_core, setup 74.0 ps, hold 27.5 ps
   dem_top typ func: 11612 instances, unannotated 0, clocks clk_ahb clk_core, setup 309.6 ps, hold 14.4 ps
   dem_top fast func: 11612 instances, unannotated 0, clocks clk_ahb clk_core, setup 380.0 ps, hold 3.5 ps
   dem_top slow supply: 11612 instances, ports 606, supplies VDD VSS, 8 ties on cells whose Liberty has no supply pins (fakeram_256x64)
   READBACK PASS

(The shift and flow modes of each level were read back as well; lines
shortened here.)

``make handoff-boundary`` on these views (286 s) compared the top's worst
paths across the tile's edge, timed with the tile's Liberty view, with flat
timing (view minus flat):

.. code-block:: text

   largest difference slow hold into: -22.8 ps
   largest difference slow hold out: +18.4 ps
   largest difference slow setup into: +53.7 ps
   largest difference slow setup out: +4.7 ps
   largest difference fast hold into: -2.6 ps
   largest difference fast hold out: +10.3 ps
   largest difference fast setup into: +35.5 ps
   largest difference fast setup out: +1.8 ps
   BOUNDARY DONE

The fast corner's figures are those of ``own_checks_3``, which did not
record the slow corner's. At SS the view reads setup into the tile up to
53.7 ps better than flat timing (the reset path into channel 7's tile:
285.0 ps by the view, 231.3 ps flat) and hold out of it up to 18.4 ps
better, on a path with 84.2 ps of flat slack; hold into the tile is read
up to 22.8 ps worse, on the safe side.

Second make signoff on the release build
----------------------------------------

``make signoff signoff_flags=--release`` was started again on the release
build after the Makefile's comment was corrected, to get one make that
ends with both verdicts. No layout stage was rebuilt; every own check
passed again, and the tile's sign-off gave SIGNOFF PASS dem_tile (28
passed). The machine was replaced while the top's sign-off was running, and
its build and log were lost with it, so that run has no verdict for the
top. The exit-0 make from a clean checkout is the run ``release_1_0_rerun``.
