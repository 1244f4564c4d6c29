Hold class 1: what release 1.0's hold buffers repair
=====================================================

Both levels of release 1.0 were built again from a clean checkout of commit
6028f4b (``make signoff-top-layout``, which rebuilt ``tile_route_3`` and
``top_eco_1``), and ``make BLOCK=... hold-class`` read each level's database
at global route (``5_1_grt.odb``, placement parasitics, FF alone, with the
constraints the flow repairs against: the scan enable free and, at the top,
the flow's extra hold uncertainty). Each hold buffer takes the start and
endpoint of the worst hold path through it. Where both ends are clocked, the
two clock paths are walked back to the clock port, and the table gives the
capture side's latency below the last instance they share.

Counts
------

The database holds more hold buffers than the flow's messages report at the
top, because the placement stage's own repair also inserted 296 (as
``HB4xp67``, since that stage reads no don't-use list) and no earlier count
included them.

.. list-table::
   :header-rows: 1

   * - Level
     - at placement
     - after the tree
     - at global route
     - in the database
   * - tile
     - 0
     - 1,317
     - 236
     - 1,553
   * - top
     - 296
     - 2,071
     - 112
     - 2,476

Tile
----

.. code-block:: text

   path class                   clock paths                          buffers endpoints unshared ps
   register to register         different gates or branches             1016       488         142
   other input ports            -                                        404       102           -
   scan shift, Q to SI          different gates or branches               86        56         143
   scan shift, Q to SI          same leaf net                             19        19           1
   scan shift, scan input port to SI -                                    15         4           -
   scan shift, Q to SI          same gate, parted at a tree buffer        13        13          30
   largest groups of start and endpoint
       508  u_table_banks.g_word[].g_slot[].g_used.fall_value[] -> u_table_banks.fall[]
       498  u_table_banks.g_word[].g_slot[].g_used.rise_value[] -> u_table_banks.rise[]
       250  tbl_data[] -> table_data[]
        79  smp_data[] -> sample_i[]

Two thirds of the tile's buffers delay the copy from the shadow bank into
the active bank at a swap. Each copy is a register-to-register path without
logic between two clock gates whose paths part at the tree's root buffer,
about 145 ps above each register at FF, and the active bank's registers
were clocked 5 ps after the shadow bank's. The input ports come next: their
minimum delay is zero from the mean clock arrival, and the table bus
registers sit 13 ps after the mean at FF. The scan links are few, since the
chains are already ordered by arrival.

Top
---

.. code-block:: text

   path class                   clock paths                          buffers endpoints unshared ps
   other input ports            -                                        730       144           -
   scan shift, Q to SI          same leaf net                            389       389           1
   AHB inputs                   -                                        307        52           -
   out of tile ports            different gates or branches              230       230         342
   scan shift, Q to SI          different gates or branches              167       139         107
   into tile ports              same gate, parted at a tree buffer       138        45         204
   register to register         different gates or branches              129        67         121
   into tile ports              -                                        116        20           -
   into SRAM pins               different gates or branches               70        69          33
   scan shift, Q to SI          same gate, parted at a tree buffer        66        65          30
   into tile ports              different gates or branches               58        51         204
   into SRAM pins               same gate, parted at a tree buffer        44         8          32
   scan shift, scan input port to SI -                                    16         5           -
   register to register         same gate, parted at a tree buffer        16         7         152
   largest groups of start and endpoint
       659  smp_data[] -> g_channel[].u_feeder.sample_data[]
       240  g_channel[].u_driver.drv_unary[] -> g_channel[].u_driver.drv_unary[]
       190  g_channel[].u_tile -> g_channel[].u_driver.drv_unary[]
       171  ahb_hwdata[] -> u_ahb_slave.request_wdata[]
       116  scan_in[] -> g_channel[].u_tile
       108  ahb_haddr[] -> u_ahb_slave.request_address[]
       101  g_channel[].u_feeder.sample_data[] -> g_channel[].u_feeder.sample_data[]
        63  u_regs.g_weight[].weight[] -> u_regs.g_weight[].weight[]

At the top the buffers follow the extra hold uncertainty that the flow
repairs against. The 552 port registers of the feeders, pipes and drivers
take 15 ps more than sign-off's 8 ps, the tiles' clock pins 17 ps more and
the SRAMs' 40 ps more. The 389 scan links between registers on one leaf net
need a buffer only because of that extra 15 ps, which was set for
functional paths: a shift from a neighbour on the same leaf has no
unshared clock path to lose. The sample inputs need five ``BUFx2`` each
(about 60 ps at FF) and the AHB inputs six, because the AHB inputs are
counted from the earliest register of ``clk_ahb`` and its gated registers
sit about 120 ps later. Every buffer but the placement stage's is a
``BUFx2``.

Not measured here: the paths' slack before repair, which the database no
longer holds, and the buffers that later stages removed.
