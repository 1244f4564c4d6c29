Tile clock 2: the active bank's gate ahead of its tap, and the kit's hold buffers
================================================================================

The classification of release 1.0's hold buffers (``hold_class_1``) found
that two thirds of the tile's 1,553 sit on one register-to-register copy:
the shadow bank's slot values into the active bank's ``rise`` and ``fall``
registers at a swap (1,006 buffers on 488 endpoints). The two banks hang
below different clock gates, and their clock paths part at the tree's root
buffer, so each path carries about 145 ps of unshared latency at FF and the
5% derate on both sides of it. The active bank's registers also sat 5 ps
after the shadow bank's on average. A further 404 buffers delay the input
ports (``tbl_data`` into ``table_data`` alone takes 250), and 133 the scan
links from QN to SI.

Every buffer of release 1.0 was a ``BUFx2``, because the platform's
don't-use list bars every xp cell and with it the kit's hold buffers
``HB1xp67`` to ``HB4xp67``.

Runs
----

Each run started from the placed and repaired database of the release
build (``3_6_place_repair_timing.odb``, identical to ``tile_route_3``'s) and
went through the tree, the repair after it and global route on 5 threads.
Hold buffers are counted in the database (instances named ``hold*``),
because the flow's message RSZ-0032 gives only the last pass of a repair
that takes more than one: run 2 logged 157 where it had inserted 524.

``tile_clock_2a``, the kit's hold buffers
   ``flow/lib/hold_repair.tcl`` replaces the flow's repair helper after the
   tree and at global route. It repairs setup first with ``HB*xp67``
   barred, so that no data path is buffered with a delay cell, and then
   hold with them free. The repair takes ``HB4xp67``, which delays 1.9
   times as much per unit of area as ``BUFx2`` at FF.

``tile_clock_2b``, the active bank's gate ahead of its tap
   ``flow/dem_tile/clock_skew.tcl`` runs after the tree and before the chain
   order. It moves the clock pin of ``u_table_banks.u_active_gate`` to the
   first tree net at least ``ACTIVE_GATE_ADVANCE`` (50 ps at SS) ahead of
   its balanced tap. The active bank is written only by the copy, so its
   earlier clock gives the copy hold time, and the tile's worst setup paths,
   which start at the active bank and end at the comparators, gain the same
   time. The tap chosen was ``delaynet_11_clk_core``, 59.7 ps ahead at SS.

``tile_clock_2c``, both
   Merged from the two.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own)
     - release 1.0
     - 2a
     - 2b
     - 2c
   * - hold buffers after the tree
     - 1,317
     - 678
     - 524
     - 236
   * - hold buffers after global route, in all
     - 1,553
     - 694
     - 544
     - 245
   * - setup WNS at global route, SS (ps)
     - +20.2
     - +20.4
     - +20.3
     - +20.0
   * - hold at global route (ps)
     - +15.0
     - +15.1
     - +15.1
     - +15.1
   * - global-route wire (um), overflow
     - 196,702, 0
     - 194,836, 0
     - 195,426, 0
     - 194,010, 0

The classes left in ``tile_clock_2c`` at global route:

.. code-block:: text

   path class                   clock paths                          buffers endpoints unshared ps
   other input ports            -                                        151       108           -
   scan shift, Q to SI          different gates or branches               44        44         117
   scan shift, Q to SI          same gate, parted at a tree buffer        20        20          29
   register to register         different gates or branches               17        17         147
   scan shift, Q to SI          same leaf net                              7         7           1
   scan shift, scan input port to SI -                                     6         3           -

The copy into the active bank needs no buffer any more. The input ports
are the largest class left: their minimum input delay is zero from the mean
clock arrival, and the port registers are clocked 13 ps after that mean at
FF, so each needs one ``HB4xp67``.
