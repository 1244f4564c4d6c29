Tile route 5: the tile with its clock tree built by script
==========================================================

This tile carries the tree of ``tile_clock_3`` (variant 22) and the
corrected timing views of ``tile_views_1``. It was built by the committed
flow from synthesis to its views on 5 threads, the tile's thread count in
``make signoff``, so its placement differs from the experiments', which
started from an 8-thread placement. Built at commit 693414c; the views were
written again after the merge of the corrected view scripts, with the same
layout.

Build
-----

.. code-block:: text

   [INFO FLW-0925] tile clock tree: 186 buffers, 140 of them leaf buffers
   [INFO FLW-0965] scan: 2352 flops ordered by clock leaf and arrival, 0 idle buffers removed
   [INFO RSZ-0046] Found 189 endpoints with hold violations.      (after the tree)
   [INFO RSZ-0046] Found 9 endpoints with hold violations.        (global route)
   [INFO FLW-0009] Clock clk_core slack 20.278                    (global route)
   [INFO FLW-0974] eco: 10 hold buffers added, 0 cells resized    (below 12 ps, after routing)
   [INFO FLW-0935] 171 port registers, mean clock latency 198.5 ps   (slow view)

The ECO swapped no cell for setup and added 10 hold buffers below its
12 ps margin. Its bounded route held 25,209 nets with their wires and left
117 near the new cells free.

``make BLOCK=dem_tile clock-report report_stage=eco`` on the final layout
with its extracted parasitics:

.. code-block:: text

   REPORT 6_final.odb corner slow parasitics extracted
   ARRIVAL u_active_gate      n   496 mean  200.5 min  186.5 max  215.1
   ARRIVAL u_root_gate.u_gate n  1288 mean  211.3 min  202.9 max  217.4
   ARRIVAL u_table_bus_gate.u_gate n    67 mean  212.6 min  211.6 max  214.1
   ARRIVAL u_word_gate        n   496 mean  243.9 min  226.8 max  273.4
   ARRIVAL all                n  2352 mean  215.9 min  186.5 max  273.4
   PORTS n 171 mean 211.9 spread -10.4 to 5.2 from the mean
   REPORT 6_final.odb corner fast parasitics extracted
   ARRIVAL u_active_gate      n   496 mean  119.9 min  105.4 max  133.2
   ARRIVAL u_root_gate.u_gate n  1288 mean  127.8 min  118.9 max  133.7
   ARRIVAL u_table_bus_gate.u_gate n    67 mean  126.5 min  125.8 max  127.7
   ARRIVAL u_word_gate        n   496 mean  140.3 min  131.3 max  153.5
   POWER tree cells mW: ahead of the gates 0.0728, behind the root gate 0.3897, behind leaf gates 0.4014; running (root gate open) 0.4625, idle 0.0728
   SLEW clock pins: worst 57.6 ps at u_table_banks.u_active_gate.u_gate/CLK; next 55.4 u_root_gate.u_gate/CLK, 51.9 ...g_row[30].g_pair[17].lower_wins$_SDFF_PP0_/CLK

The report's port mean (211.9 ps) is taken with the constraints' driver at
the clock pin, the view's latency (198.5 ps) with an ideal edge there, as
the top's trim was built with.

Sign-off
--------

``signoff run signoff/dem_tile.toml -j 3`` on this layout:

.. code-block:: text

   PASS  clocks       port_skew/func/SS/clk_core: 0.014392 ns (at most 0.050863), u_table_banks.pending$_SDFF_PP0_/CLK at 0.2015, mean 0.2159; 0 of 171 port registers over
                      slew/func/TT: 51.931 ps (at most 60), ...g_row[30].g_pair[17].lower_wins$_SDFF_PP0_/CLK; 0 of 2352 pins over
   PASS  slack        setup/func/SS: 0.01359 ns, shift_e[15]$_DFF_P_/QN to ...g_row[29].g_pair[27].lower_wins$_SDFF_PP0_/D
                      hold/func/FF: 0.012263 ns, u_table_banks.g_word[0].g_slot[3].g_used.rise_value[5]$_DFF_P_/QN to u_table_banks.rise[29]$_SDFF_PP0_/D
   PASS  ir           drop/VSS 0.23086 % (at most 1); drop/VDD 0.24043 %
   PASS  power        total 3.09 mW on the run test=sustained, mode func, corner TT
   PASS  mutants      all 96.667 % (29 of 30), control 100 % (20 of 20)
   PASS  coverage     lines 100 % (137 of 137), branches 100 % (63 of 63)
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 3371.7, recorded as 3469.7 (within 69.4)
         fail power_mw: 3.0903, recorded as 3.6947 (within 0.0739)
   SIGNOFF FAIL dem_tile (not signed off): 27 passed; failed: record

Every design check passed. The record check compares the figures with
release 1.1's row in ``runs/signoff.csv``, which this run does not replace,
and fails on the smaller area and power.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_route_4`` (release 1.1)
     - ``tile_route_5``
   * - clock tree buffers and inverters
     - 366 (145 dummy loads)
     - 186
   * - port registers' latency at SS beside the slow view (ps)
     - 270.8
     - 198.5
   * - mean clock arrival at SS, sign-off (ps)
     - 320.7
     - 215.9
   * - port-register skew at SS (ps)
     - 27.0
     - 14.4
   * - clock slew at TT (ps)
     - 22.7
     - 51.9
   * - setup at SS, hold at FF (ps)
     - +14.3, +13.5
     - +13.6, +12.3
   * - IR drop
     - 0.42%
     - 0.24%
   * - sign-off power, channel 0 over the whole run (mW)
     - 3.695
     - 3.090
   * - placed cell area (um2)
     - 3,469.7
     - 3,371.7

Release 1.1's latency is that of its tile rebuilt from tag ``v1.1`` on
this machine, which gave the same cells, hold buffers and SLVT share as the
release (213,612 cells over both levels, 249 and 840 hold buffers, 0.55%).
The clock slew at TT is more than twice release 1.1's, since the leaves are
``BUFx4`` where the builder used ``BUFx24``; it is 8 ps under the limit, on
the clock pins of the two gates at the tile's centre.

Tile-edge comparison
--------------------

``make BLOCK=dem_tile handoff-level`` wrote the hand-off views of this tile,
and ``scripts/handoff/boundary.sh`` timed release 1.1's top (its hand-off
netlist and SPEF, from ``tile_views_1``) with them and flat with this
tile's netlist and SPEF. The largest differences, view minus flat:

.. list-table::
   :header-rows: 1

   * - Corner
     - setup into
     - setup out
     - hold into
     - hold out
   * - SS
     - +6.2
     - -4.5
     - -3.7
     - +4.7
   * - FF
     - +3.4
     - -2.0
     - -1.6
     - +2.2

No path differs by more than 10 ps, and hold into the tiles reads at most
1.6 ps pessimistic at FF, within the 3 ps of extra hold uncertainty that the
top repairs with (specification, Timing budget).

Not run
-------

The four-state reset simulation and the scan shift simulation ran on this
tile only within the project's own checks on both levels (see the top's
record). ``signoff run --record`` was not run on this layout.
