Power scope 1: each tile copy reads its own activity
====================================================

The first own checks on ``top_regs_1`` put the standard cells 3.5% below
release 1.3 in the sustained window and 4.0% below in the partial one, with
the tile's layout unchanged:

.. code-block:: text

   sustained  top  3.747  tiles  80.232: 11.156 11.369 10.041 10.225 10.003 10.008 7.687 9.743
   Standard cells in mW against release 1.3
   sustained        87.052    83.979     -3.53%
   partial          41.483    39.823     -4.00%
   idle              3.039     3.073     +1.11%

Release 1.3's top was built again from tag ``v1.3`` (its final DEF and
netlist equal those of ``top_cal_7``, SHA-1 8711d1a5 and 7f5f91b6) and
measured by the same script: 87.052 mW sustained, as recorded, with tile 0
at 11.674 mW against 11.156 mW on the new top. The activity of tile 0's
instance in the two sustained files is identical line for line, yet the
tile's session gave different power. A file that holds only that instance
gave 11.677 mW from either.

Cause
-----

OpenSTA's ``read_saif -scope`` marks the scope when its instance opens, but
does not leave it when that instance closes, so every instance that follows
in the file is annotated into the design by its own names. The top's repair
and hold cells (``wireNNNN``, ``holdNNNN``, ``_NNNNN_``) share names with
cells of the tile, so the tile's pins took activity from top cells listed
after the tile in the file. The top's cells and their order changed with the
new synthesis, which moved the error in the tiles' power from 0.03% to 3.6%.

Fix
---

``scripts/power_ratio/power_ratio.py`` now writes, for each tile copy, a
file that holds the copy's instance alone under ``dut``, and each copy's
session reads its own file. The top's session still reads the whole file
with the scope ``dut``, which is its outermost instance. ``scope_saif``
fails when the copy's instance holds no activity.

Figures
-------

``make power-ratio`` on both layouts with the corrected script, standard
cells at TT in mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3, recorded
     - Release 1.3, corrected
     - ``top_regs_1``, first
     - ``top_regs_1``, corrected
   * - sustained
     - 87.052
     - 87.081
     - 83.979
     - 86.991
   * - partial
     - 41.483
     - 41.490
     - 39.823
     - 41.460
   * - idle
     - 3.039
     - 3.022
     - 3.073
     - 3.047
   * - idle window with the override standing
     - 3.038
     - 3.021
     - 3.072
     - 3.047
   * - tiles, sustained
     - 83.215
     - 83.244
     - 80.232
     - 83.244
   * - idle and partial ratios
     - 3.49%, 47.65%
     - 3.47%, 47.65%
     - 3.66%, 47.42%
     - 3.50%, 47.66%

With the correction the tiles draw the same on both tops, and the new top
is 0.10% below release 1.3 sustained, 0.07% below partial and 0.83% above
idle, where its own cells draw 2.036 mW against 2.011. Release 1.2's
figures (86.867, 41.390 and 3.020 mW) were taken by the uncorrected script
and were not measured again. The Makefile's reference is now release 1.3's
corrected figures.
