Top route 6: the top on the tile of ``tile_route_5``
====================================================

The top was rebuilt from synthesis by the committed flow on 8 threads, the
top's thread count in ``make signoff``, at commit 14b869b, with the tile's
views of ``tile_route_5`` (port register latency 198.5 ps at SS, against
270.8 ps) and the corrected view scripts of ``tile_views_1``, which repair
hold into the tiles against 3 ps of extra uncertainty in place of 17 ps.

Clock trim
----------

The register tree's delay chain, five stages in release 1.1, went to none,
and the registers still came out 10 ps before the tiles' port registers
at the tree, since the top's own trunk, spines and taps set that latency:

.. code-block:: text

   [INFO FLW-0985] registers at 659.2 ps (port registers west 598.0, east 561.4), tile port registers at 531.8 ps, 5 stages of 28.8 ps, change -4 and 1
   [INFO FLW-0985] registers at 561.1 ps (port registers west 494.5, east 493.8), tile port registers at 531.8 ps, 1 stages of 41.4 ps, change -1 and 0
   [INFO FLW-0985] registers at 531.4 ps (port registers west 464.8, east 464.1), tile port registers at 541.2 ps, 0 stages of 41.4 ps, change 0 and 0
   [INFO FLW-0988] port registers at 464.3 ps, all registers at 531.4 ps, port taps change 2
   [INFO FLW-0988] port registers at 515.9 ps, all registers at 542.6 ps, port taps change 1
   [INFO FLW-0986] 432 port registers, mean 542.7 ps, spread 11.2 ps, chain of 0, strip chains 0 west and 1 east

The port taps took three delay stages to meet the mean of all registers at
the tree. Once routed and extracted, sign-off found the port registers
well ahead of the mean:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.052145 ns (at most 0.050863), g_channel[1].u_driver.drv_unary[25]$_SDFF_PP0_/CLK at 0.4451, mean 0.4972; 35 of 432 port registers over

The trim is judged on placement parasitics with the clock wire's
resistance on M5. The top's registers timed at SS, once with that estimate
on the tree's database and once extracted on the final layout, in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - after the tree, estimate
     - final, extracted
   * - drivers (288)
     - 542.8
     - 485.9
   * - feeders (144)
     - 543.1
     - 538.3
   * - pipes (120)
     - 439.6
     - 437.0
   * - all 1,983
     - 548.3
     - 536.8

Only the east strip's drivers moved, 57 ps earlier than estimated, so the
cause lies in their port taps and delay stages, not in the trim's aim.
This is the top's one failed design check, and it is open.

Hold
----

The flow's repair left 970 hold buffers in the routed top, and the ECO
added 405 below its 15 ps margin, 1,375 in all, against 840 in release 1.1.
``make BLOCK=dem_top hold-class hold_stage=6_final`` on the layout before
the ECO:

.. code-block:: text

   dem_top: 970 hold buffers
     path class                   clock paths                          buffers endpoints unshared ps
     other input ports            -                                        274       144           -
     scan shift, Q to SI          different gates or branches              181       181          95
     out of tile ports            different gates or branches              144       144         260
     register to register         different gates or branches              137       133         123
     into SRAM pins               different gates or branches               82        82          57
     AHB inputs                   -                                         52        52           -
     into tile ports              same gate, parted at a tree buffer        39        34         194

The 144 buffers on the paths out of the tiles into the drivers are new:
the corrected views give each tile output a shorter arc for hold, and the
top now sees those paths under its 15 ps margin, where the single longest
arc of release 1.1's views hid up to 9.9 ps at FF (``tile_views_1``). The
paths into the tiles took 65 buffers. The sample inputs took 244, against
the top's port-register uncertainty of 15 ps. The ECO's 405 have not been
classed.

Cells
-----

``make final-checks`` on both final layouts:

.. code-block:: text

   pass  SLVT share 0.89% of 212443 cells, limit 25%
   note  cells over both levels 212443: clock tree 2247 (tile 198, top 663), hold buffers 2959 (tile 198, top 1375), other 207237 (tile 24841, top 8509)

Release 1.1's layouts, rebuilt from tag ``v1.1`` on this machine, gave
213,612 cells: clock tree 3,683 (tile 378, top 659), hold buffers 2,832
(tile 249, top 840) and other 207,097 (tile 24,830, top 8,457).

Sign-off
--------

``signoff run signoff/dem_top.toml -j 6`` on this layout:

.. code-block:: text

   FAIL  clocks       port_skew/func/SS/clk_core: 0.052145 ns (at most 0.050863), g_channel[1].u_driver.drv_unary[25]$_SDFF_PP0_/CLK at 0.4451, mean 0.4972; 35 of 432 port registers over
                      port_skew/func/SS/clk_ahb: 0.0022904 ns (at most 0.2); slew/func/TT: 43.407 ps (at most 60)
   PASS  slack        setup/func/SS: 0.015137 ns, u_bridge.access_address[6]$_SDFF_PP0_/QN to u_regs.swap_arm[3]$_SDFF_PP0_/D
                      hold/func/FF: 0.006692 ns, g_channel[0].u_pipe.up_first$_DFF_P_/QN to g_channel[0].u_pipe.up_second$_DFF_P_/D (shift alike)
   PASS  ir           drop/VSS 0.51243 % (at most 2); drop/VDD 0.434 %
   PASS  power        total 50.38 mW on the run test=sustained, mode func, corner TT
   PASS  drc, lvs, routing, mutants, coverage, gatesim, bench
   FAIL  levels       dem_tile: its report says FAIL (on record only)
   FAIL  record       cell_area_um2: 1576.8, recorded as 1526.6; power_mw: 50.384, recorded as 55.282
   SIGNOFF FAIL dem_top (not signed off): 27 passed; failed: clocks, levels, record

Setup at SS is +15.1 ps (release 1.1: +19.9) and hold at FF +6.7 ps in both
modes (+6.3). The top's mean clock arrival at SS is 497.2 ps (557). Power
50.38 mW (55.28) and IR drop 0.51% (0.63%). The levels check fails only
because the tile's run failed on its record, and the record checks
compare with release 1.1's rows.

Flat timing
-----------

``make flat-timing`` (inside ``make own-checks``) on both final layouts:

.. code-block:: text

   func slow: setup 13.6 ps (TNS 0.0, 0 failing), hold 13.4 ps, top to tile 167.5/103.1, tile to top 347.5/82.4, inside tile 13.6/13.4
   func fast: setup 327.1 ps, hold 6.7 ps (TNS 0.0, 0 failing), top to tile 501.7/22.6, tile to top 617.2/71.4, inside tile 397.1/12.3
   shift fast: hold 6.7 ps (TNS 0.0, 0 failing), top to tile 7159.8/22.6, tile to top 7572.9/71.4, inside tile 9379.8/12.3
   FLAT PASS

The rest of ``make own-checks`` on both final layouts: scan shift passed
through every chain of both levels (SCAN PASS) and failed on the two
deliberate breaks of the tile (SCAN FAIL); POWER PASS (idle 3.53%, partial
47.69%, run ``clock_power_2``); FINAL CHECKS PASS (SLVT 0.89%); the
four-state reset simulation passed on the RTL and on the final netlists
(xcheck PASS twice).

Not run
-------

``signoff run --record`` was not run on either level. The hand-off views
of the top were not written.
