Top route 1: first routed top
=============================

The top was taken from synthesis to GDS with the tile as a hard macro. This
pass used the views and the GDS of the first routed tile (``tile_route_1``),
not those of the final tile (``tile_route_2``), because the top's placement
takes about half an hour and the final tile was not ready in time. The tile's
outline, pins and supply straps are the same in both.

Clock tree and tile latency
---------------------------

A first trial took the tile's views from its repaired placement, before its
tree was built. Their clock-tree arcs claimed 3.8 ns of insertion delay, so
the tree builder delayed the top's registers to match, and setup missed by
almost 3 ns:

.. code-block:: text

   max_clock_tree_path  values("3806.48706")
   [INFO CTS-0036]  inserted 1282 delay buffers
   g_channel[7].u_tile/chan_en (dem_tile)  1541.75  4519.49  -2977.73 (VIOLATED)

Views written from the routed tile give 295 to 339 ps at SS, and the tree
builder then added 93 delay buffers, which put the top's compute registers
about 900 ps down the tree, level with the tiles' own registers.

Two faults remained after the tree. Hold repair stopped at its buffer limit
with 3,520 buffers and the worst hold at -116 ps, all on chain SI pins:

.. code-block:: text

   final |     121 |    3520 |            0 |    +0.5% | -115.742 | -6175.657 | g_channel[4].u_pipe.up_first$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The chains are stitched by location before the tree exists, so neighbours on
a chain could be a register delayed to the tiles' latency and one that is
not, up to 300 ps apart. After the tree the top's own chains are now ordered
again by clock arrival in steps of 20 ps (``flow/dem_top/clock_chains.tcl``),
and hold repair then met its 15 ps margin with 3,444 buffers.

Setup missed by 195 ps on paths from ``test_mode`` to the fabric domain's
``ahb_hrdata`` registers. The flow's own constraints give ``scan_en`` and
``test_mode`` an input delay counted from the compute registers' mean arrival,
936 ps after the tree, and the bridge's one-period bound then applied from
that point. Both ports are constants in every sign-off mode, so after the
tree they are left untimed in the flow (``flow/dem_top/clock_constraints.tcl``)
while ``scan_en`` stays free, so that the shift paths are still repaired.

Routing and ECO
---------------

Global routing had no overflow (6.3% of M2 to M7 used) and met setup, and
detailed routing ended with no violation. The flow's final report gave +39.9 ps
setup slack at SS and -10.6 ps of hold. The ECO's hold step added 121 hold
buffers and had to route 424 nets again, but the incremental detailed route
went over the whole die and was still in its first pass after 20 minutes,
so it was stopped. The ECO stage now repairs hold only where a margin is
given, and this layout is the flow's route with no ECO change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, func (ps, flow's report)
     - +39.9, TNS 0
   * - hold (ps, flow's report)
     - -10.6
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - wire length (global route)
     - 201,487 um
