Runs
====

One row for each run that decided something. Slack is at SS (0.63 V,
100 C) with 5% on-chip variation and 30 ps setup uncertainty, in ps; hold is
at FF. Until the clock tree is built the clock is ideal. Area is the placed
standard-cell area. A dash means that the stage was not reached or the figure
was not measured. Each run has a record beside this file, and so does the
first mutant draw (``mutants_1``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``tile_synthesis``
     - tile
     - synthesis
     - +159.6
     - 0
     - -
     - -
     - -
     - 3,128
   * - ``tile_place_1``
     - tile
     - placement, timing repair
     - -2.3
     - -3.9
     - +4.7
     - -
     - -
     - 3,577
   * - ``top_place_standin``
     - top
     - detailed placement
     - +138
     - 0
     - -10
     - -
     - -
     - -
   * - ``tile_place_2``
     - tile
     - placement, timing repair
     - +15.8
     - 0
     - +5.0
     - -
     - -
     - 3,462
   * - ``top_place_1``
     - top
     - detailed placement
     - +226.1
     - 0
     - -10.1
     - -
     - -
     - 1,352
