Own checks 2: the final layouts of this pass
============================================

``make -k -j 5 own-checks NUM_CORES=2`` ran on the layouts of
``tile_eco_1`` (the tile) and ``top_route_3`` (the top), beside the top's
sign-off run, at the commit after 9408380 that changed only the four-state
check's list of outputs (see below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift, tile
     - SCAN PASS
     - 4 chains of 588, 61 s of simulation
   * - scan shift, top with the tiles
     - SCAN PASS
     - 38 chains, 20,905 flops, longest 588, 583 s
   * - scan shift on a broken tile (SI moved, root gate's SE tied low)
     - SCAN FAIL, as it must
     - the broken netlist is rejected in the trace; 65 of 65 bits wrong
   * - power ratios
     - POWER PASS
     - idle 7.02%, partial 49.91% of 97.85 mW (standard cells, TT), 1,516 s
   * - final checks
     - FINAL CHECKS PASS
     - SLVT 0.50% of 230,068 cells; tile utilization 58.5%; channels 10.8 um; pitch 64.8 um
   * - four-state reset simulation, RTL
     - xcheck PASS
     -
   * - four-state reset simulation, final netlists
     - xcheck PASS
     - no unknown output after reset, nor after an enable and disable
   * - four-state simulation of the first pass's netlist
     - xcheck FAIL, as it must
     - 8,880 unknown samples
   * - flat timing
     - FLAT FAIL
     - func SS setup +6.3 ps, hold +10.0 ps; shift SS hold +27.2 ps; func FF hold -9.3 ps (28 endpoints, TNS -49.4 ps); shift FF hold -9.3 ps (4 endpoints)

Four-state simulation on the netlists
-------------------------------------

Its first run on the final netlists failed on ``scan_out[37]`` alone:

.. code-block:: text

   error at 105.872 ns: scan_out unknown: x1111111111111111111111111111111111111
   xcheck FAIL after reset: 86 errors

Each chain ends on whatever flop its stitch put last, and the fabric chain
ends on a data register of the AHB address phase, which no reset clears by
design. The synthesized netlist, on which the check had passed, ties the scan
outputs low. ``scan_out`` is therefore left out of the four-state check, and
the scan shift simulation covers it; the check still fails on the first
pass's netlist, with its unknown AHB state. The drives, ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` are all known from 16 ``clk_ahb`` cycles
after the reset on.

Flat timing
-----------

``scripts/flat_timing/run.sh`` reads the top's netlist and the tile's netlist
in all eight places, each with its own SPEF, and times both modes at SS and
FF with the ASAP7 clock-gate arc condition repaired in a run-time copy of the
library, as sign-off does (25 minutes a corner on 2 threads, beside the
sign-off run):

.. code-block:: text

   func slow: setup 6.3 ps (TNS 0.0, 0 failing), hold 10.0 ps (TNS 0.0, 0 failing), setup/hold top to tile 319.9/82.7, tile to top 412.5/90.9, inside tile 6.3/30.4, unannotated 0
   shift slow: setup 7033.9 ps (TNS 0.0, 0 failing), hold 27.2 ps (TNS 0.0, 0 failing), ...
   func fast: setup 409.0 ps (TNS 0.0, 0 failing), hold -9.3 ps (TNS -49.4, 28 failing), setup/hold top to tile 632.0/-9.3, tile to top 635.9/88.1, inside tile 413.2/10.8, unannotated 0
   shift fast: setup 7319.3 ps (TNS 0.0, 0 failing), hold -9.3 ps (TNS -23.5, 4 failing), setup/hold top to tile 7319.3/-9.3, ...
   FLAT FAIL

The tile's setup miss of the first pass is gone (+6.3 ps inside the tile, the
ECO's swaps). The worst hold runs from ``g_channel[1].u_pipe.swap_arm_row`` at
the top into the tile's ``arm`` register: the tile's views hold-check their
inputs at zero input slew, and ``make handoff-boundary`` on the first pass
found them up to 20 ps optimistic at FF on hold into the tile, so the top,
which was repaired against the views, needs that margin at the tile inputs.
Only the worst paths were read, so which of the 28 endpoints are the sample
inputs that miss in the top's own sign-off (``top_route_3``) is not known.

Power
-----

.. code-block:: text

   run                window ns cycles  internal switching  dynamic  leakage    cells  SRAMs    total of sust.
   sustained     9507.7-12494.4   2936    56.532    41.045   97.577    0.273   97.850   12.0  109.850  100.00%
   partial        4083.8-6053.1   1936    28.877    19.632   48.509    0.323   48.832   12.0   60.832   49.91%
   idle            622.0-1574.2    936     4.757     1.747    6.505    0.367    6.872   12.0   18.872    7.02%
   sustained  top  3.878  tiles  93.972: 13.008 13.318 11.739 11.974 11.854 11.759 9.059 11.262
   idle       top  2.223  tiles   4.648: 0.581 0.581 0.581 0.581 0.581 0.581 0.581 0.581

The SRAM figure is an estimate (3 mW each, from the specification), because
the SRAM model is typical only. The top's own cells draw 2.2 mW at idle,
against 3.4 mW in ``own_checks_1`` with the tree builder's clock. The power
script also fails on a missing SPEF, on the top's SPEF given as the tile's
(27,324 driven nets unannotated), on a cut SPEF and on a tighter limit
(``--idle-limit 8``), each seen once while it was written.

The tile's sign-off power check gives 3.70 mW, because it averages channel 0
over the whole sustained run from reset, of which the vector case is less
than a quarter; over the same window (9583.0 to 12569.6 ns, seed 1, channel
0) it gave 12.95 mW and the power script 13.06 mW, within 1%.
