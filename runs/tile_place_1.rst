Tile placement 1: weight fan-out
================================

The first placement of the tile at ``COST_W`` = 6 (outline 113.562 x 54.000
um, 52.0% at the start, scan flops and clock gates in, ideal clock) ended
timing repair 2.3 ps short at SS:

.. code-block:: text

   place repair timing report_wns
   wns max -2.28
   place repair timing report_tns
   tns max -3.90
   clk_core period_min = 1019.53 fmax = 980.84

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -36.1
     - -1,129
   * - detailed placement
     - -35.6
     - -1,258
   * - timing repair
     - -2.3
     - -3.9

Hold was met with +4.7 ps (ideal clock). Of 29,613 instances 29,553 were
LVT, 37 RVT and 23 SLVT (0.08%). Placed utilization was 59.6%.

Cause
-----

The worst path ran from the registered ``cost_weight`` through a tree of four
buffers to all 31 cells (263 ps to the first gate), then through the shift,
sum and saturation (355 ps) and a comparator (335 ps) into the middle
register:

.. code-block:: text

   Startpoint: weights[6]$_SDFF_PP0_
   Endpoint: u_selection_loop.u_comparator_array.g_row[26].g_pair[5].lower_wins$_SDFF_PP0_
     103.60  103.60 v weights[6]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_R)
      34.02  137.66 v place7802/Y (BUFx6f_ASAP7_75t_L)
      32.30  184.41 v place7801/Y (BUFx6f_ASAP7_75t_SL)
      27.98  221.87 v place7800/Y (BUFx6f_ASAP7_75t_L)
      41.62  263.53 v place7799/Y (BUFx2_ASAP7_75t_L)

The second cycle of the loop had 105 ps to spare, its worst path being the
code k fanning out to all 31 rank counts (290 ps).

Fix
---

The weight register and the code register after the middle register were
replicated once for each group of eight cells, each copy kept apart in
synthesis and placed with its cells (run ``tile_place_2``). The middle
register stays at the comparator outputs, because the second cycle has only
about 100 ps to give.
