Clock power 2: the clock network with the tile's scripted tree
==============================================================

``make own-checks`` ran ``scripts/power_ratio/power_ratio.py --jobs 4`` on
the final layouts of ``tile_route_5`` and ``top_route_6`` (``6_final.v``,
``6_final.spef`` and the tile's ``dem_tile_typ.lib``), from the working tree
at commit 14b869b, whose power script is unchanged since ``clock_power_1``. It
simulated the testbench's sustained, partial and idle runs on the netlists
(bench built in 369 s, run 623 s) and timed the same windows as the power
ratios, at TT (0.70 V, 25 C). The classes are those of ``clock_power_1``.

.. code-block:: text

   Traced cells: top 600 buffers and inverters, 63 gates, 2089 registers; each tile 186, 12 and 2352.
   run        level    buffers   gates registers clock pins    nets    total    cells   share
   ------------------------------------------------------------------------------------------
   sustained  top        1.766   0.038     1.184      0.953   0.880    2.989    3.804  78.57%
   sustained  tiles      6.522   0.047    17.179     11.985   4.503   23.748   83.406  28.47%
   sustained  design     8.288   0.086    18.363     12.937   5.383   26.736   87.209  30.66%
   partial    top        1.577   0.029     0.820      0.713   0.794    2.426    2.870  84.51%
   partial    tiles      3.554   0.040     8.380      6.035   2.429   11.974   38.722  30.92%
   partial    design     5.130   0.069     9.199      6.748   3.223   14.399   41.592  34.62%
   idle       top        1.379   0.021     0.476      0.473   0.701    1.875    2.054  91.31%
   idle       tiles      0.586   0.033     0.044      0.044   0.354    0.662    1.028  64.45%
   idle       design     1.965   0.053     0.520      0.516   1.056    2.538    3.081  82.35%

   run                window ns cycles  internal switching  dynamic  leakage    cells  SRAMs    total of sust.
   sustained     9507.7-12494.4   2936    47.202    39.743   86.944    0.265   87.209   12.0   99.209  100.00%
   partial        4083.8-6053.1   1936    22.612    18.666   41.278    0.315   41.592   12.0   53.592   47.69%
   idle            622.0-1574.2    936     1.567     1.156    2.723    0.358    3.081   12.0   15.081    3.53%

Against ``clock_power_1`` (release 1.0's layouts) and release 1.1's run, in
mW of standard cells at TT:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clock_power_1``
     - ``release_1_1``
     - this run
     - target of version 1.2
   * - buffers and inverters, sustained, design
     - 18.858
     - 18.92
     - 8.288
     - at most 12.0
   * - of which the eight tiles
     - 17.101
     - -
     - 6.522
     -
   * - buffers and inverters, idle, tiles
     - 3.579
     - -
     - 0.586
     -
   * - clock network, sustained, design
     - 37.189 (37.5%)
     - 37.25 (38.3%)
     - 26.736 (30.7%)
     -
   * - standard cells, sustained
     - 99.166
     - 97.20
     - 87.209
     - at most 92.0
   * - standard cells, idle
     - 7.254
     - 6.13
     - 3.081
     - at most 6.13
   * - idle and partial ratios
     - 7.31%, 50.05%
     - 6.30%, 49.50%
     - 3.53%, 47.69%
     - at most 15%, 58%

The tiles' tree cells fell from 17.1 to 6.5 mW in the sustained window,
since the tree has 186 cells of mostly ``BUFx4`` in place of 366 of mostly
``BUFx24``, and in idle from 3.6 to 0.6 mW, since only the root, the free
head and repeaters and the free registers' chain run ahead of the gates.
Against release 1.1 the tiles' standard-cell power fell from 93.40 to
83.41 mW. The top's own
figures barely moved: its tree was not changed (1.766 mW against 1.757).

Not measured
------------

As in ``clock_power_1``: the clock port nets, the SRAMs' clock pins'
internal power, glitches and scan shift power. The top's tree sizes were
left as they are, since its buffers draw 1.8 mW of the 8.3.
