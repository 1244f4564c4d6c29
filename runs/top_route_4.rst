Top route 4: gates moved to their registers, port registers repaired apart
==========================================================================

This is the top built by ``make signoff signoff_flags=--record`` from a
clean checkout of commit 1258f0c (empty ``build/``), on 8 threads, beside
the tile's sign-off run; the tile was built first in the same run, on 5
threads, and repeated ``tile_route_3`` exactly (1,317 and 236 hold buffers,
setup +8.77 ps and hold +10.36 ps in the ECO's own timing, 0 swaps, 223
SLVT cells). The top takes the fixes that ``top_route_3`` and the failed
attempts after it called for (see below): clock gates on ``clk_core`` more
than 20 um from their registers are moved to them before the taps are hung,
the channels' 552 feeder, pipe and driver registers are repaired against
15 ps more hold uncertainty, the paths into the tiles against 17 ps more at
the tiles' clock pins, and the AHB inputs are counted from the earliest
register of ``clk_ahb``. The tile's GDS is merged from a copy with empty kit
cells.

.. code-block:: text

   [INFO FLW-0943] g_channel\[7\].u_driver.u_gate.u_gate moved 124.8 um to the middle of its 36 registers
   [INFO FLW-0943] g_pair\[3\].u_node.u_down_gate.u_gate moved 87.9 um to the middle of its 75 registers
   [INFO FLW-0982] clock structure: 76 buffers, 41 taps, 16 port gates, 438 sinks moved to taps
   [INFO FLW-0985] registers at 640.2 ps (port registers west 572.1, east 569.3), tile port registers at 639.9 ps, 4 stages of 29.4 ps, change 0 and 0
   [INFO FLW-0988] port registers at 648.6 ps, all registers at 657.3 ps, port taps change 0
   [INFO FLW-0986] 432 port registers, mean 648.6 ps, spread 9.8 ps, chain of 4, strip chains 0 west and 1 east
   [INFO FLW-0949] 552 port registers repaired against 15 ps more hold uncertainty
   [INFO RSZ-0032] Inserted 2071 hold buffers.
   (global route)
   [INFO RSZ-0032] Inserted 112 hold buffers.
   globalroute__timing__setup__ws 25.6444, globalroute__timing__hold__ws 8.02564 (flow constraints)
   (detailed route) Number of violations = 2714, 239, 105, 0
   (ECO, func constraints) worst slack max 73.99, worst slack min -1.98; 0 cells swapped

Stage times on 8 threads: synthesis to placement 20 minutes, the tree 17,
global route 4, detailed route 45, finish and ECO 10. Global route ended
without overflow. The flow's final report reads hold at -16.98 ps, which is
the ECO's -1.98 ps less the 15 ps of extra uncertainty at the port registers
that the flow's constraints carry.

Sign-off run
------------

``signoff run signoff/dem_top.toml -j 6 --record``, inside ``make signoff``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 95 s
           fail slew/func/SS: 3 pins over; worst hold6219/Y 0.3869 ns (at most 0.32), hold6227/Y 0.3605 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst hold6219/Y 0.3869 ns (at most 0.32), hold6227/Y 0.3605 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 95 s
           fail hold/func/FF: -0.003914 ns (at least 0), g_channel[1].u_pipe.up_first$_DFF_P_/QN to g_channel[1].u_pipe.up_second$_DFF_P_/D; 1 of 5347 endpoints miss, by 0.003914 ns in all
           fail hold/shift/FF: -0.003914 ns (at least 0), g_channel[1].u_pipe.up_first$_DFF_P_/QN to g_channel[1].u_pipe.up_second$_DFF_P_/D; 1 of 5322 endpoints miss, by 0.003914 ns in all
   PASS  clocks       16 of 16 items passed, 244 s
           port_skew/func/SS/clk_core: 0.035143 ns (at most 0.050863), mean 0.5732; 0 of 432 port registers over
           port_skew/func/SS/clk_ahb: 0.050948 ns (at most 0.2), mean 0.1493; 0 of 88 port registers over
           slew/func/TT: 53.782 ps (at most 60); 0 of 2089 pins over
   PASS  ir           2 of 2 items passed, 992 s
           drop/VSS 0.52457 % (at most 2), 3.67 mV at clock_sram_0
   PASS  power        4 of 4 items passed, 723 s
           total 55.43 mW on the run test=sustained, mode func, corner TT
   PASS  drc          3 of 3 items passed, 3147 s
   figures: ... cell_area_um2=1625.3 wire_length_um=1.7649e+05 power_mw=55.431 period_ns=1.0172 setup_slack_ns=0.073987 hold_slack_ns=-0.003914
   SIGNOFF FAIL dem_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Two checks fail on this layout, both on cells that the flow added late:

- Hold at FF, in both modes, on one register pair in channel 1's pipe:
  ``up_first`` hangs on the east port tap and ``up_second`` on the north
  clock tap, which arrives later, so the pair sees the skew between two
  branches. It had the 15 ps of extra uncertainty at global route and still
  lost it in routing.
- Slew at SS on three BUFx2 hold buffers that global route's hold repair
  added (``hold6219``, ``hold6227``, ``hold6221``, up to 387 ps against the
  kit's 320 ps). The flow's last slew repair runs before that hold repair,
  so nothing sizes them afterwards.

Both are closed on the routed database by the ECO stage (run
``top_eco_1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_3``
     - ``top_route_4``
   * - setup WNS at SS (ps)
     - +51.9
     - +74.0
   * - hold at FF, func (ps)
     - -3.8 (25 endpoints)
     - -3.9 (1 endpoint)
   * - hold at TT, func (ps)
     - -4.3 (7 endpoints)
     - +2.0 (the same pair)
   * - hold in shift (ps)
     - -2.8 (FF)
     - -3.9 (FF, the same pair)
   * - slew misses at SS
     - 0
     - 3 (387 ps at most)
   * - port registers, spread after the trim (flow, ps)
     - 15.4
     - 9.8
   * - port registers from the mean, sign-off, SS (ps)
     - 41.7
     - 35.1
   * - clock slew at TT (ps)
     - 48.5
     - 53.8
   * - mean clk_core arrival at SS (ps)
     - 579
     - 573
   * - static IR drop, worst rail
     - 0.54%
     - 0.52%
   * - power, sustained, TT, sign-off (mW)
     - 55.36
     - 55.43
   * - hold buffers after the tree and at global route
     - 1,559 and 67
     - 2,071 and 112
   * - setup at global route (flow, ps)
     - +35.1
     - +25.6
   * - detailed route
     - 69 minutes
     - 45 minutes, 4 iterations
   * - verdict
     - FAIL (slack)
     - FAIL (slack, electrical)

Attempts between ``top_route_3`` and this run
---------------------------------------------

None of these reached a sign-off run; each was judged at the tree or at
global route on the database of the time, and the logs are not kept.

- A hold margin of 30 ps everywhere, in place of 15: 2,416 endpoints
  needed repair, and the repair stopped at its buffer limit (RSZ-0060 at
  3,546 buffers). Replaced by the extra uncertainty at the 552 port
  registers alone.
- A new placement put channel 7's driver clock gate 125 um from its
  registers: after the trim the port registers spread over 155 ps. The
  gates are now moved to their registers before the taps are hung (9.8 ps).
- The AHB inputs' hold, counted in the flow from a register 130 ps ahead of
  the inputs' reference, started at -236 ps and ran the repair out of
  buffers; counted from the earliest ``clk_ahb`` register it starts at
  -110 ps.
- A second ``clock_tree_synthesis`` call for ``clk_ahb`` alone, to balance
  its gated registers, stops with CTS-0065 in the same session, so
  ``clk_ahb`` keeps the tree built with the compute clock's taps.
- ``-balance_levels`` on the tree call changed nothing.
