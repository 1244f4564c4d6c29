Top ECO 1: threshold swaps for the last hold and slew misses
=============================================================

The routed top of ``top_route_4`` missed sign-off on one hold endpoint
(-3.9 ps at FF, ``g_channel[1].u_pipe.up_first`` to ``up_second``) and on
the slew of three BUFx2 hold buffers that global route's hold repair added
after the flow's last slew repair (387, 360 and 325 ps at SS against the
kit's 320 ps). Both were closed on the routed database by the ECO stage of
commit 45ad3d8, ``make BLOCK=dem_top NUM_CORES=8 eco``, in a copy of the
build of ``make_signoff_1`` (the tile's ECO ran again because its script
changed, and came out the same: 0 swaps, setup +8.77 ps, hold +10.36 ps).

.. code-block:: text

   before the eco
   worst slack max 73.99
   worst slack min -1.98
   [INFO FLW-0973] eco: 0 cells swapped to a faster flavour
   [INFO FLW-0964] eco: 4 driver pins over 300 ps of slew
   [INFO FLW-0966] eco: hold6219/Y BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL, slew 386.9 -> 271.4 ps, no constrained path through it
   [INFO FLW-0966] eco: hold6221/Y BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, slew 324.7 -> 263.6 ps, no constrained path through it
   [INFO FLW-0966] eco: hold6227/Y BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, slew 360.5 -> 291.0 ps, no constrained path through it
   [INFO FLW-0966] eco: hold6232/Y BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, slew 304.6 -> 245.9 ps, no constrained path through it
   [INFO FLW-0963] eco: g_channel[1].u_pipe.up_second$_DFF_P_/D hold -2.0 -> 5.5 ps by place3217 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   [INFO FLW-0976] eco: 57 of 11600 cells are slvt (0.49%)
   after the eco
   worst slack max 73.99
   worst slack min 5.51

The ECO times the functional constraints only. The four buffers drive scan
inputs of tile 4, which that mode leaves untimed, so their hold was read
apart with the shift constraints on the databases before and after: 190,
140, 120 and 131 ps before, 164, 125, 109 and 117 ps after, and the worst
shift hold went from -1.98 to +5.51 ps. The swaps keep every wire, the
script checks that each pair of masters has equal abstracts (FLW-0971),
and the stage took under a minute before its report and GDS.

Sign-off run
------------

``signoff run signoff/dem_top.toml -j 6 --record`` on this layout, started
together with the tile's own run on its rewritten GDS (``signoff run
signoff/dem_tile.toml -j 4 --record``, SIGNOFF PASS dem_tile: 27 passed,
with the figures of ``tile_route_3``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 144 s
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed, 2710 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dem_tile: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... cell_area_um2=1625.3 wire_length_um=1.7649e+05 power_mw=25.809 period_ns=1.0172 setup_slack_ns=0.073987 hold_slack_ns=0.003545
   SIGNOFF FAIL dem_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile's ECO ran again in this build because its script changed, and
although its database came out the same, its GDS was written anew, so the
top's run found no tile run on that GDS: it reads the tile's run when it
starts (its power, 25.8 mW, also counts the tiles at nothing), and the
tile's run ended half an hour later. An earlier run on the same layout,
started before the tile's, ended the same way.

The top's run was then repeated on the same layout with the tile's run in
place (``-j 8 --record``), and its figures went into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 72 s
           setup/func/SS 0.073987 ns, u_bridge.access_address[4] to u_regs.link_load
           hold/func/FF 0.003545 ns, hold/func/TT 0.014358 ns, hold/func/SS 0.027509 ns,
           hold/shift/FF 0.003545 ns, all on g_channel[1].u_pipe.up_first to up_second
   PASS  electrical   13 of 13 items passed, 70 s
           slew/func/SS: 0 pins over; worst hold6219/A 0.2999 ns (at most 0.32)
   PASS  clocks       port_skew/func/SS/clk_core 0.035143 ns (at most 0.050863), mean 0.5732; 0 of 432 port registers over
                      slew/func/TT 53.782 ps (at most 60); 0 of 2089 pins over
   PASS  ir           drop/VSS 0.52457 % (at most 2)
   PASS  power        total 55.43 mW on the run test=sustained, mode func, corner TT
   PASS  drc          3 of 3 items passed, 2101 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=1625.3 wire_length_um=1.7649e+05 power_mw=55.431 period_ns=1.0172 setup_slack_ns=0.073987 hold_slack_ns=0.003545
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew left is at the input of ``hold6219``, 299.9 ps at SS, 20 ps
under the limit; the ECO checks only the swapped cell's own output.

The first attempt
-----------------

The first ECO of this pass sized the four drivers up (BUFx2 to BUFx3) and
added one hold buffer (margin 5 ps), which took 10 nets out of their wires
and needed a detailed route over the whole die. That route stood at 361
violations after its first iteration (22 minutes on 8 threads) and 359
after the second (20 minutes), all metal spacing on M1 and M2, and was
stopped. The swaps need no routing, so the hold buffer margin of the ECO
stays unset on both levels.
