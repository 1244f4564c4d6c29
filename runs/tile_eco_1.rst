Tile ECO 1: threshold swaps with equal pins on the routed tile
==============================================================

The routed tile of ``tile_route_2`` missed setup at SS by 5.1 ps on four
comparator endpoints. The first ECO closed it with threshold swaps but left
32 nets open on M1, and its detailed route over the whole die did not finish
in 20 minutes. This run is the reworked ECO (``flow/lib/eco.tcl``) on the same
routed database, built by ``make BLOCK=dem_tile eco abstract`` on 4 threads
at commit df17c00 of the ECO script.

Cause of the opens
------------------

``flow/lib/equal_masters.tcl`` compares every master of the R, L and SL
libraries in the kit's LEFs: size, site, symmetry, each pin's direction, use
and shapes on every layer, and the obstructions. All 212 masters are equal
in all three flavours, 636 pairs in all, so the pin shapes were not the
cause. The earlier ECO made its swaps between ``global_route
-start_incremental`` and ``-end_incremental``, and the incremental global
route dropped the detailed wires of every net that a swap touched (48 of 48
nets in a scratch test). The ECO now swaps by ``replace_cell`` without an
incremental route, so no wire changes. The script was seen to fail once: a
pin rectangle moved in a scratch copy of one LEF and an obstruction moved in
another took the count from 636 to 632.

Swaps
-----

Each round takes the worst path below a 5 ps margin, tries the next faster
equal twin of each cell from the endpoint back to the launching register,
keeps the swap that gains most and undoes it if hold goes below zero. At the
end every swap is checked against the pair list.

.. code-block:: text

   [INFO FLW-0970] eco: 424 masters have a faster twin with equal pins and obstructions
   [INFO FLW-0978] eco: shift_b\[0\]$_DFF_P_ SDFHx3_ASAP7_75t_L -> SDFHx3_ASAP7_75t_SL
   [INFO FLW-0978] eco: _34756_ AND5x1_ASAP7_75t_L -> AND5x1_ASAP7_75t_SL
   ...
   [INFO FLW-0973] eco: 6 cells swapped to a faster flavour
   [INFO FLW-0976] eco: 137 of 27370 cells are slvt (0.50%)
   worst slack max 6.09
   worst slack min 9.46

The script took about 3.5 minutes and the whole stage with report and GDS
about 9. Hold buffers still need a detailed route: a trial with one buffer
spent 11.5 minutes in pin access over the whole die and was stopped at 20
minutes, so hold buffers are added only where ``eco_hold_margin`` is given,
and routing only the touched nets within a bound is not built.

Sign-off run
------------

``signoff run signoff/dem_tile.toml -j 4 --record`` on the ECO's layout, with
the bench and RTL of commit a4de8c2 (a first run at 41da6e9, before the test
for the last mutant survivor, gave the same verdict and figures):

.. code-block:: text

   PASS  slack        setup/func/SS: 0.006087 ns (at least 0), u_table_banks.rise[80]$_SDFF_PP0_/QN to
                      u_selection_loop.u_comparator_array.g_row[10].g_pair[4].lower_wins$_SDFF_PP0_/D
   PASS  clocks       port_skew/func/SS/clk_core: 0.018195 ns (at most 0.050863); 0 of 170 port registers over
   PASS  lvs          wells 0, opens 0 of 27336 nets
   PASS  ir           drop/VDD 0.426 % (at most 1)
   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_route_2``
     - ``tile_eco_1``
   * - setup WNS at SS (ps)
     - -5.1
     - +6.1
   * - setup TNS at SS (ps)
     - -12.9
     - 0
   * - hold at FF (ps)
     - +9.3
     - +9.1
   * - SLVT cells
     - 131
     - 137
   * - power, sustained, TT (mW)
     - 3.696
     - 3.696
   * - verdict
     - FAIL (slack)
     - PASS

The tile's views were written again from this layout, one corner a session.
The LEF and the SS and TT Liberty are byte-equal to those of
``tile_route_2``, and the FF view differs in one value by 0.02 ps. The top of
``top_route_2`` was built from the earlier views with this layout's GDS.
