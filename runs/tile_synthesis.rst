Tile synthesis recipe and cost width
====================================

The tile was synthesized at 1017.25 ps for the SS corner (LVT cells, no wire
load) in five ways before the first placement. Slack is the synthesis
netlist's own, with ideal wires, so it only ranks the recipes.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells
     - WNS (ps)
     - TNS (ps)
   * - stock adder map (FAx1, HAxp5), flat
     - 21,322
     - -1,688
     - -450,834
   * - no adder map, flat
     - 24,630
     - +181.6
     - 0
   * - no adder map, ``-noabc``
     - 25,160
     - +159.2
     - 0
   * - no adder map, flat, current RTL
     - 25,111
     - +159.6
     - 0
   * - no adder map, hierarchical
     - 28,866
     - -598.5
     - -232,952

With the kit's adder cells the cost sums and the comparators became ripple
chains of full adders that ABC cannot restructure, about 2,670 ps long, so the
tile is synthesized without the adder map. Keeping the units as separate
modules stopped optimization across the cost unit and the comparators, so the
tile is synthesized flat. Clock-gate inference found no gate to add, because
the RTL gates every enabled register through its own ``dem_clock_gate``.

Cost width
----------

``COST_W`` is the one sizing parameter. Cells of the final recipe, counted with
and without buffers and ties (the sign-off size check leaves those out):

.. list-table::
   :header-rows: 1

   * - ``COST_W``
     - All cells
     - Without buffers and ties
   * - 5
     - 23,091
     - 20,909
   * - 6
     - 24,630
     - 22,275
   * - 7
     - 26,179
     - 23,542

``COST_W`` = 6 comes nearest the estimate of 22,000 cells a tile and stays.
The top's own logic synthesized to 6,191 cells (2,045 flops, 63 clock gates)
in the same recipe.
