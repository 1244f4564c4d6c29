Clock power 1: the clock network's share of standard-cell power at TT
=====================================================================

``scripts/power_ratio/power_ratio.py`` at commit dd00594 ran on the final
layouts of both levels, rebuilt from a checkout at 6028f4b (``6_final.v``,
``6_final.spef`` and the tile's ``dem_tile_typ.lib`` in
``build/BLOCK/results/asap7/BLOCK/eco``), with ``--jobs 3``. It simulated the
testbench's sustained, partial and idle runs on the netlists and timed the
same windows as the power ratios. The existing figures did not move. The
power table, the levels and the ratios are those of ``own_checks_3`` to the
last digit (idle 7.31%, partial 50.05% of 99.166 mW), and the unchanged
script of 6028f4b, run on the same windows' activity, printed the same
``RESULT`` lines in all six sessions.

Each power session now traces the clock network from the clock ports through
buffers, inverters and clock gates and classes every cell it reaches by its
timing arcs. The tiles and SRAMs end the trace. A cell on a clock net that
fits no class, or a register that the trace does not reach, fails the check,
and so does a tree whose power differs by more than 0.1% from the timer's
own clock group. The tree matched the timer's clock group to six digits at
both levels.

Classes
-------

Buffers and inverters are every cell that passes a clock on, with the
``clkload`` dummy loads and the top's trunk, tap and ``clock_sram`` cells.
The tile holds 366 (145 of them dummy loads) and 12 clock gates, and the
top 574 and 63. Each cell carries the switching power of the clock net that
it drives, wire and clock pins included, as the timer counts it. The column
"nets" gives that part of the tree's power.

Registers count only their internal power. Their output nets and leakage are
left with the data. Most of that internal power is clock-pin power, 70%
in the sustained window and 99% in idle. The
script finds the clock pin's part by timing the registers again with every
other pin's activity set to zero at its own duty, since the clock pin's
tables depend on the data state. The activities are then restored. The idle
window, in which the data is static, confirms the split. Its registers'
internal power there is 0.519 mW, of which 0.516 mW is clock-pin power.

Results
-------

Power in mW at TT (0.70 V, 25 C). The network is the buffers, gates and
registers' internal power together. The last column keeps only the
registers' clock pins.

.. list-table::
   :header-rows: 1

   * - Window
     - Level
     - Buffers and inverters
     - Gates
     - Registers
     - Clock pins
     - Network
     - Standard cells
     - Share
     - Share, clock pins only
   * - sustained
     - top
     - 1.757
     - 0.038
     - 1.183
     - 0.952
     - 2.978
     - 3.970
     - 75.0%
     - 69.2%
   * - sustained
     - 8 tiles
     - 17.101
     - 0.047
     - 17.062
     - 11.886
     - 34.211
     - 95.196
     - 35.9%
     - 30.5%
   * - sustained
     - design
     - 18.858
     - 0.085
     - 18.245
     - 12.838
     - 37.189
     - 99.166
     - 37.5%
     - 32.0%
   * - partial
     - design
     - 11.908
     - 0.069
     - 9.141
     - 6.698
     - 21.119
     - 49.629
     - 42.6%
     - 37.6%
   * - idle
     - design
     - 4.949
     - 0.053
     - 0.519
     - 0.516
     - 5.521
     - 7.254
     - 76.1%
     - 76.1%

The script's own table, by level and window:

.. code-block:: text

   Traced cells: top 574 buffers and inverters, 63 gates, 2089 registers; each tile 366, 12 and 2352.
   run        level    buffers   gates registers clock pins    nets    total    cells   share
   ------------------------------------------------------------------------------------------
   sustained  top        1.757   0.038     1.183      0.952   0.918    2.978    3.970  75.02%
   sustained  tiles     17.101   0.047    17.062     11.886   5.990   34.211   95.196  35.94%
   sustained  design    18.858   0.085    18.245     12.838   6.908   37.189   99.166  37.50%
   partial    top        1.568   0.029     0.819      0.712   0.832    2.417    3.031  79.75%
   partial    tiles     10.340   0.040     8.322      5.986   3.311   18.702   46.598  40.13%
   partial    design    11.908   0.069     9.141      6.698   4.143   21.119   49.629  42.55%
   idle       top        1.370   0.021     0.475      0.472   0.740    1.866    2.198  84.90%
   idle       tiles      3.579   0.032     0.044      0.044   0.632    3.655    5.056  72.29%
   idle       design     4.949   0.053     0.519      0.516   1.372    5.521    7.254  76.11%

The clock network takes 37.5% of the sustained standard-cell power. About
a third of the tree's power is in the clock nets (6.9 of 18.9 mW). The rest
is the tree cells' internal power, and most of the tile's tree cells are
BUFx24. In idle, three quarters of the standard-cell power is clock. A
one-off session on tile 0 put 0.431 mW of each tile's 0.457 mW idle clock
power in the 31 tree cells ahead of the clock gates, 21 of them delay
buffers (``delaybuf``). These cells run in every window and come to
3.45 mW over the eight tiles, about half of the idle figure.

First run
---------

The first run stopped in the top's sessions with ``POWER FAIL`` (``sta on
dem_top for run sustained failed``). The log ended after the parasitics
line, without an error. The tile's timing view holds two arc sets without a
from port, and the trace asked for that port's name. Commit dd00594 skips
such arc sets and ends the trace at the tiles before reading their arcs.
The second run is the one above (274 s with the testbench binary reused).

Not measured
------------

- The clock port nets are in no cell's power, in these figures as in the
  totals. Inside each tile, ``clk_core`` carries 13.8 fF from the port to
  its two first buffers, about 6.6 uW a tile at the clock rate. The top's
  own ports to their root buffers were not extracted for this record.
- The SRAMs' clock pins have no internal power in their model. Their pin
  capacitance is switched by the top's ``clock_sram`` buffers and counted
  there.
- The clock-pin split reads each pin's duty at three decimals, from the
  timer's pin property.
- Only TT and the functional mode were timed, without cell delays, so
  glitches on the data side are not counted. Scan shift power was not
  measured.
