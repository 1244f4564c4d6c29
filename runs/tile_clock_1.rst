Tile clock 1: own tree settings and chain order by arrival
==========================================================

Two changes to the tile's clock step were tried on the placed database of
``tile_route_2`` (its ``3_6_place_repair_timing.odb``), each taken through
the tree, the timing repair after it and global route, on 3 threads. None
of these runs was routed in detail or signed off, so the figures use
placement and global-route parasitics.

Own tree settings
-----------------

The script found the root clock gate by query (the ICG whose enable comes
from a port), added a BUFx12f root for the free branch, placed both in the
rows at the clock pin and held them there, and ran the tree builder with a
BUFx16f root buffer and BUFx4 to BUFx16f on the branches. Without the hold,
the builder moves the gate to the middle of its sinks. With the roots at the
pin, the two-sink port net still got two buffer levels, the gated branch
needed a 58 um trunk behind the ICGx1, and 46 delay buffers balanced the
gated branch against the free one. Trials before repair, as latency, skew and
port-register skew in ps at SS:

.. list-table::
   :header-rows: 1

   * - Variant
     - Latency
     - Skew
     - Port registers
   * - stock tree (as built)
     - 340
     - 29
     - 20
   * - root gate held at the pin
     - 432
     - 38
     - 22
   * - both roots at the pin, stock settings
     - 420
     - 39
     - 25
   * - both roots, clusters of 20 flops within 12 um
     - 388
     - 58
     - 32
   * - both roots, chosen settings
     - 388
     - 41
     - 27
   * - stock placement, chosen settings
     - 310
     - 60
     - 36

Every variant was worse than the stock tree, so the tile keeps the builder's
own placement and settings with the M5 wire estimate. Upsizing the root gate
was not tried, because the clock gates are kept out of sizing, and neither
was an own trunk balanced by hand.

Chain order by arrival
----------------------

``flow/lib/chain_order.tcl`` traces each chain from its scan input to its
scan output, keeps its flops, and orders them again leaf net by leaf net,
latest leaf first, in steps of 5 ps. A trace of the result found four chains
of 588 with the same members as before.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - before
     - chain order
     - chain order and own tree
   * - hold buffers after the tree
     - 1,915
     - 1,318
     - 1,038
   * - hold buffers after global route, in all
     - 2,170
     - 1,546
     - 1,273
   * - setup WNS after the tree repair (ps)
     - +6.97
     - +6.91
     - +5.49
   * - setup WNS at global route (ps)
     - +5.19
     - +5.06
     - +5.21
   * - port-register skew at global route, SS and FF (ps)
     - 12.2, 11.1
     - 12.1, 10.9
     - 16.7, 25.8
   * - scan links from QN to SI (mm)
     - 5.0
     - 9.1
     - not measured
   * - global-route wire (um), overflow
     - 194,773, 0
     - 197,140, 0
     - 197,587, 0

The chain order saves 624 hold buffers for 1.2% more wire, and is taken into
the tile's flow from ``tile_route_3`` on. Shift-mode hold at FF, timed with
the clock-gate arc repaired as in flat timing, was 14.2 to 14.5 ps in all
three runs. Only the 5 ps step was run.
