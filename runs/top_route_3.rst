Top route 3: the scripted clock with balanced port taps
=======================================================

This is the top of this pass, built by the flow of commit 9408380 from the
placement of ``top_route_2`` (synthesis, floorplan and placement had not
changed) with the views of ``tile_eco_1``, on 8 threads. It takes the three
fixes that ``top_route_2`` called for: the clock structure's nets are named
apart from its buffers, the trim brings the mean of all registers to the
tiles' port registers and then delays each port tap until the port registers
meet that mean, and the flow repairs AHB input hold against an input 130 ps
earlier.

.. code-block:: text

   [INFO FLW-0985] registers at 665.2 ps (port registers west 599.9, east 561.4), tile port registers at 635.3 ps, 5 stages of 28.8 ps, change -1 and 1
   [INFO FLW-0985] registers at 642.6 ps (port registers west 572.0, east 569.3), tile port registers at 635.3 ps, 4 stages of 29.4 ps, change 0 and 0
   [INFO FLW-0988] port registers at 570.2 ps, all registers at 642.6 ps, port taps change 2
   [INFO FLW-0988] port registers at 621.7 ps, all registers at 653.9 ps, port taps change 1
   [INFO FLW-0988] port registers at 648.5 ps, all registers at 659.7 ps, port taps change 0
   [INFO FLW-0986] 432 port registers, mean 648.5 ps, spread 15.4 ps, chain of 4, strip chains 0 west and 1 east
   [INFO RSZ-0032] Inserted 1559 hold buffers.

Global route added 67 hold buffers and ended at +35.1 ps setup and +1.8 ps
hold, with no overflow. Detailed route took 69 minutes to 0 violations. The
flow's final report showed hold at -8.2 ps at the fast corner, from
``smp_data[71]`` to a feeder register, and the ECO made no swap, since setup
stood above its 5 ps margin.

Sign-off run
------------

``signoff run signoff/dem_top.toml -j 8 --record``, with the tile's passing
run of ``tile_eco_1`` beside it:

.. code-block:: text

   PASS  clocks       port_skew/func/SS/clk_core: 0.041675 ns (at most 0.050863), g_channel[1].u_driver.drv_unary[10]$_SDFF_PP0_/CLK
                      at 0.5375, mean 0.5792; 0 of 432 port registers over
                      slew/func/TT: 48.459 ps (at most 60); 0 of 2089 pins over
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           drop/VSS 0.53586 % (at most 2), 3.75 mV at clock_sram_2 (19.494, 216.54)
   PASS  power        total 55.36 mW on the run test=sustained, mode func, corner TT
   PASS  drc          3 of 3 items passed, 3085 s
   PASS  levels       1 of 1 items passed
   FAIL  slack        hold/func/TT: -0.004321 ns (at least 0), smp_data[71] to g_channel[4].u_feeder.sample_data[7]$_SDFF_PP0_/D;
                      7 of 5347 endpoints miss
                      hold/func/FF: -0.003844 ns, 25 of 5347 endpoints miss, by 0.02878 ns in all
                      hold/shift/FF: -0.002849 ns, g_channel[2].u_pipe.up_first$_DFF_P_/QN to g_channel[2].u_pipe.up_second$_DFF_P_/D
   SIGNOFF FAIL dem_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_1``
     - ``top_route_3``
   * - setup WNS at SS (ps)
     - +39.9
     - +51.9
   * - hold at FF, func (ps)
     - -8.9
     - -3.8
   * - hold in shift (ps)
     - -24.1 (SS)
     - -2.8 (FF)
   * - port registers from the mean, SS (ps)
     - 60.7, 18 of 432 over
     - 41.7, 0 over
   * - clock slew at TT (ps)
     - 100.4, 4 pins over
     - 48.5, 0 over
   * - mean clk_core arrival at SS (ps)
     - 718
     - 579
   * - hold buffers after the tree and at global route
     - 3,444 after the tree
     - 1,559 and 67
   * - placed standard cells
     - 12,852
     - 11,108
   * - placed standard-cell area (um2)
     - 1,820
     - 1,602
   * - cells over both levels
     - 193,604
     - 193,706
   * - untapped n-wells
     - 792
     - 0
   * - nets without parasitics
     - 24
     - 0
   * - slew misses at SS
     - 6
     - 0
   * - static IR drop, VSS and VDD
     - not measured (workload hung)
     - 0.54% and 0.42%
   * - power, sustained, TT, sign-off (mW)
     - not measured
     - 55.36, of it 52.66 in the tiles' and SRAMs' views
   * - DRC judged markers, router violations
     - 0, 0
     - 0, 0
   * - verdict
     - FAIL (9 checks)
     - FAIL (slack)

Hold
----

The hold misses are small and sit on paths whose capture registers are the
port registers, now balanced to the mean of all registers. At global route
the flow's hold repair ended at +1.8 ps against its 15 ps margin, and
routing took about 10 ps more. The shift-mode miss is a register pair whose
launch hangs on the east strip and whose capture hangs on the west one. No
hold ECO was run, because a hold buffer needs a detailed route over the
whole die (over 20 minutes on the tile alone). Flat timing, which times the
tiles' netlists in place of their views, also shows -9.3 ps at FF from the
top's ``swap_arm_row`` register into a tile (``own_checks_2``): the tile's
views hold-check their inputs at zero input slew and were up to 20 ps
optimistic at FF on this boundary (``make handoff-boundary`` on the first
pass), so the top needs that margin at the tile inputs as well.
