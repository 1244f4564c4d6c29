Top clock 1: hold buffers at the top, by cause
==============================================

The classification of release 1.0 (``hold_class_1``) found the top's 2,476
hold buffers on three causes that the flow itself sets: the extra hold
uncertainty, which the 389 scan inputs between registers on one leaf net
needed only because of the port registers' extra 15 ps; ``clk_ahb``'s
unbalanced gated branches, which left each AHB input six ``BUFx2`` to make
up; and the ``BUFx2`` itself, where ``HB4xp67`` does the same work in one
cell. Each run below was built from synthesis (or from the previous run's
placement, where only the tree step changed) with the tile views of
``tile_clock_2c`` on 8 threads, and judged after the tree and at global
route. Counts are hold buffers in the database.

``top_clock_1a``
   The kit's hold buffers (``flow/lib/hold_repair.tcl``) and a first form
   of the two-pass repair, which held ``scan_en`` and ``test_mode`` at 0 in
   the functional pass. That left the scan inputs timed, since the top's
   scan flops' hold checks at SI stayed active under the case analysis, so
   the run shows the hold buffers alone.

``top_clock_1b``
   As 1a, with ``flow/dem_top/clock_ahb.tcl``: after the tree, the free
   registers of each ``clk_ahb`` leaf net get delay stages until their mean
   arrival meets the gated registers'. Three stages on four leaf nets took
   the gap from about 120 ps to 6.6 ps at SS.

``top_clock_1c``
   As 1b, with the functional pass leaving the scan inputs out by a hold
   false path to every SI pin, removed again before the second pass, which
   repairs every path against sign-off's 8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - 1a
     - 1b
     - 1c
   * - hold buffers at placement
     - 296
     - 43
     - 43
     - 43
   * - hold buffers after the tree, in all
     - 2,364
     - 1,332
     - 1,281
     - 823
   * - hold buffers at global route, in all
     - 2,476
     - -
     - -
     - 906
   * - AHB input buffers
     - 307
     - 104
     - 52
     - 52
   * - scan input buffers, registers on one leaf net
     - 389
     - 381
     - 381
     - 0

Run 1c at global route: setup +32.5 ps in the flow's own timing and no
overflow. Its worst hold there reads +0.6 ps, because the flow's timing
keeps the extra uncertainty on every path, also on the shift paths that the
second pass repaired against sign-off's 8 ps alone. Its classes:

.. code-block:: text

   path class                   clock paths                          buffers endpoints unshared ps
   other input ports            -                                        251       144           -
   register to register         different gates or branches              168       166         120
   scan shift, Q to SI          different gates or branches              156       156          92
   into tile ports              different gates or branches               85        85         204
   into SRAM pins               different gates or branches               66        66          41
   AHB inputs                   -                                         52        52           -

The placement stage's own repair inserted 43 hold buffers here, against 296
in release 1.0: the new tile views (``tile_clock_2c``) give the top fewer
paths that miss hold with an ideal clock. 1a and 1b were stopped after the
tree, once 1c had shown the cause of the scan inputs' buffers. The sample
inputs remain the largest class, at about two ``HB4xp67`` each.
