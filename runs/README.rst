Runs
====

One row for each run that decided something. Slack is at SS (0.63 V,
100 C) with 5% on-chip variation and 30 ps setup uncertainty, in ps; hold is
at FF. Until the clock tree is built the clock is ideal. Area is the placed
standard-cell area. A dash means that the stage was not reached or the figure
was not measured. Each run has a record beside this file, and so do the
first mutant draw (``mutants_1``), the project's own checks
(``own_checks_1`` to ``own_checks_3``), the clock network's share of the
standard-cell power (``clock_power_1`` and ``clock_power_2``), the power script's tile activity (``power_scope_1``), the classification of release
1.0's hold buffers (``hold_class_1``), the tile's views against flat
timing (``tile_views_1``), the first ``make signoff`` from a
clean checkout (``make_signoff_1``) and the release runs
(``release_1_0``, ``release_1_0_rerun``, ``release_1_1``, ``release_1_2``, ``release_1_3``). The calibration ECO of version 1.3 starts from release 1.2's top (``top_cal_1`` on). From ``top_regs_1`` on, the top is laid out by the flow from sources that hold the calibration override. From ``tile_route_1`` on, WNS, TNS and hold are the
sign-off run's, DRC counts the router's violations and the deck's judged
markers, and area is the placed standard-cell area without fill and taps;
a stage marked "(flow)" gives the flow's own figures instead, from global
route or the final report. Hold buffers count those that the flow's repair
added after the tree and at global route; from ``tile_clock_2a`` on they are
counted in the database, together with the placement stage's, because the
flow's message gives only the last pass of a repair. The setup lost to routing is the
worst slack at global route less the routed one, for the tile.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Hold buffers
     - Setup lost to routing
   * - ``tile_synthesis``
     - tile
     - synthesis
     - +159.6
     - 0
     - -
     - -
     - -
     - 3,128
     - -
     - -
   * - ``tile_place_1``
     - tile
     - placement, timing repair
     - -2.3
     - -3.9
     - +4.7
     - -
     - -
     - 3,577
     - -
     - -
   * - ``top_place_standin``
     - top
     - detailed placement
     - +138
     - 0
     - -10
     - -
     - -
     - -
     - -
     - -
   * - ``tile_place_2``
     - tile
     - placement, timing repair
     - +15.8
     - 0
     - +5.0
     - -
     - -
     - 3,462
     - -
     - -
   * - ``top_place_1``
     - top
     - detailed placement
     - +226.1
     - 0
     - -10.1
     - -
     - -
     - 1,352
     - -
     - -
   * - ``tile_route_1``
     - tile
     - GDS, sign-off run
     - -16.4
     - -19.2
     - +11.2
     - 0
     - 0
     - 3,590
     - -
     - -
   * - ``tile_route_2``
     - tile
     - GDS, sign-off run
     - -5.1
     - -12.9
     - +9.3
     - 0
     - 0
     - 3,602
     - 2,170
     - 10.3
   * - ``top_route_1``
     - top
     - GDS, sign-off run
     - +39.9
     - 0
     - -24.1
     - 0
     - 0
     - 1,820
     - 3,444
     - -
   * - ``tile_eco_1``
     - tile
     - ECO, GDS, sign-off PASS
     - +6.1
     - 0
     - +9.1
     - 0
     - 0
     - 3,602
     - 2,170
     - -
   * - ``tile_clock_1``
     - tile
     - global route (flow)
     - +5.1
     - 0
     - +15.1
     - 0
     - -
     - -
     - 1,546
     - -
   * - ``top_route_2``
     - top
     - GDS, part of sign-off
     - +90.7
     - 0
     - -34.1
     - 0
     - 0
     - 1,557
     - 1,031
     - -
   * - ``tile_route_3``
     - tile
     - GDS, ECO, sign-off run
     - +8.8
     - 0
     - +10.6
     - 0
     - 0
     - 3,558
     - 1,553
     - 11.4
   * - ``top_route_3``
     - top
     - GDS, ECO, sign-off run
     - +51.9
     - 0
     - -3.8
     - 0
     - 0
     - 1,602
     - 1,626
     - -
   * - ``top_route_4``
     - top
     - GDS, ECO, sign-off run
     - +74.0
     - 0
     - -3.9
     - 0
     - 0
     - 1,625
     - 2,183
     - -
   * - ``top_eco_1``
     - top
     - ECO swaps, GDS, sign-off run
     - +74.0
     - 0
     - +3.5
     - 0
     - 0
     - 1,625
     - 2,183
     - -
   * - ``top_eco_route_1``
     - top
     - ECO at 15 ps with 37 hold buffers and a bounded route (flow), GDS, sign-off drc
     - +73.7
     - 0
     - +12.3
     - -
     - 0
     - 1,628
     - 2,183 + 37
     - -
   * - ``release_1_0``
     - tile
     - clean rebuild of 13064ff, sign-off with the release bars
     - +8.8
     - 0
     - +10.6
     - 0
     - 0
     - 3,558
     - 1,553
     - 11.4
   * - ``release_1_0``
     - top
     - clean rebuild of 13064ff, ECO swaps, sign-off with the release bars
     - +74.0
     - 0
     - +3.5
     - 0
     - 0
     - 1,625
     - 2,183
     - -
   * - ``release_1_0_rerun``
     - tile
     - clean rebuild of 7c39992 on a new machine, sign-off with the release bars
     - +8.8
     - 0
     - +10.6
     - 0
     - 0
     - 3,558
     - 1,553
     - 11.4
   * - ``release_1_0_rerun``
     - top
     - clean rebuild of 7c39992 on a new machine, ECO swaps, sign-off with the release bars
     - +74.0
     - 0
     - +3.5
     - 0
     - 0
     - 1,625
     - 2,183
     - -
   * - ``tile_clock_2a``
     - tile
     - tree, global route (flow): kit hold buffers
     - +20.4
     - 0
     - +15.1
     - 0
     - -
     - 3,538
     - 694
     - -
   * - ``tile_clock_2b``
     - tile
     - tree, global route (flow): active bank's gate ahead
     - +20.3
     - 0
     - +15.1
     - 0
     - -
     - 3,507
     - 544
     - -
   * - ``tile_clock_2c``
     - tile
     - tree, global route (flow): both
     - +20.0
     - 0
     - +15.1
     - 0
     - -
     - 3,492
     - 245
     - -
   * - ``top_clock_1a``
     - top
     - tree (flow): kit hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - 1,332
     - -
   * - ``top_clock_1b``
     - top
     - tree (flow): and clk_ahb balanced
     - -
     - -
     - -
     - -
     - -
     - -
     - 1,281
     - -
   * - ``top_clock_1c``
     - top
     - tree, global route (flow): and two-pass hold repair
     - +32.5
     - 0
     - +0.6
     - 0
     - -
     - 1,781
     - 906
     - -
   * - ``tile_route_4``
     - tile
     - GDS, ECO with one hold buffer, sign-off run
     - +14.3
     - 0
     - +13.5
     - 0
     - 0
     - 3,470
     - 249
     - -
   * - ``top_route_5``
     - top
     - GDS, ECO with 34 hold buffers and a bounded route, sign-off run
     - +19.9
     - 0
     - +6.3
     - 0
     - 0
     - 1,527
     - 840
     - -
   * - ``release_1_1``
     - tile
     - clean rebuild, ECO, sign-off with the release bars
     - +14.3
     - 0
     - +13.5
     - 0
     - 0
     - 3,470
     - 249
     - -
   * - ``release_1_1``
     - top
     - clean rebuild, ECO, sign-off with the release bars
     - +19.9
     - 0
     - +6.3
     - 0
     - 0
     - 1,527
     - 840
     - -
   * - ``tile_clock_3``
     - tile
     - global route (flow), 22 tree variants
     - +20.3
     - 0
     - -
     - 0
     - -
     - -
     - 188
     - -
   * - ``tile_route_5``
     - tile
     - routed, ECO, sign-off
     - +13.6
     - 0
     - +12.3
     - 0
     - 0
     - 3,372
     - 198
     - 6.7
   * - ``top_route_6``
     - top
     - routed, ECO, sign-off
     - +15.1
     - 0
     - +6.7
     - 0
     - 0
     - 1,577
     - 1,375
     - -
   * - ``top_route_7``
     - top
     - routed, ECO, sign-off
     - +26.5
     - 0
     - +10.4
     - 0
     - 0
     - 1,535
     - 851
     - -
   * - ``top_route_8``
     - top
     - routed, ECO, sign-off
     - +14.1
     - 0
     - +10.1
     - 0
     - 0
     - 1,520
     - 707
     - -
   * - ``top_route_9``
     - top
     - global route (flow), stopped in detailed route
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - -
   * - ``release_1_2``
     - tile
     - clean rebuild, ECO, sign-off with the release bars
     - +13.6
     - 0
     - +12.3
     - 0
     - 0
     - 3,372
     - 198
     - -
   * - ``release_1_2``
     - top
     - clean rebuild, ECO, sign-off with the release bars
     - +14.1
     - 0
     - +10.1
     - 0
     - 0
     - 1,520
     - 707
     - -
   * - ``top_cal_1``
     - top
     - calibration ECO, global route of the change (flow estimate); an earlier attempt routed at -221.4 ps
     - -22.5
     - -
     - -
     - 0
     - -
     - -
     - -
     - -
   * - ``top_cal_2``
     - top
     - calibration ECO, detailed route of the change, one short left
     - -
     - -
     - -
     - 0
     - 1
     - -
     - -
     - -
   * - ``top_cal_3``
     - top
     - calibration ECO routed clean, extracted and hold-repaired (flow's figures); 758 cells added
     - +4.26
     - 0
     - +4.64
     - 0
     - 0
     - -
     - 8
     - 17.8
   * - ``top_cal_4``
     - top
     - calibration ECO signed off, SIGNOFF FAIL on electrical, clocks, routing and drc; 757 cells added
     - +3.17
     - 0
     - +5.25
     - 0
     - 3
     - -
     - 6
     - 22.8
   * - ``top_cal_5``
     - top
     - calibration ECO with spines under a non-default rule and a slew margin (flow); stopped in the first detailed route at 6,342 violations
     - -6.22
     - -
     - -
     - 0
     - 6342
     - -
     - -
     - -
   * - ``top_cal_6``
     - top
     - calibration ECO with keep-outs beside held wires of nets with a non-default rule (flow after the hold ECO; sign-off's clocks, electrical and routing alone); 752 cells added
     - -30.16
     - -
     - +4.91
     - 0
     - 1
     - -
     - 1
     - 56.1
   * - ``top_cal_7``
     - top
     - calibration ECO signed off, SIGNOFF PASS on ``dem_tile`` and ``dem_top-eco``; 750 cells added
     - +4.28
     - 0
     - +8.02
     - 0
     - 0
     - -
     - 1
     - 92.5
   * - ``release_1_3``
     - top
     - clean rebuild of the tile and release 1.2's top, calibration ECO, sign-off with the release bars; 750 cells added
     - +4.28
     - 0
     - +8.02
     - 0
     - 0
     - -
     - 1
     - -
   * - ``top_regs_1``
     - top
     - routed, ECO, sign-off
     - +13.3
     - 0
     - +10.6
     - 0
     - 0
     - 1,641
     - 742
     - -
