Own checks 1: scan shift, power ratios, final floorplan, flat timing
====================================================================

The project's own checks cover what ``signoff`` does not measure. Each was
run on the routed netlists and databases that ``tile_route_2`` (the tile; the
power run took its second routed layout, which differs from the final one in
its four scan port buffers) and ``top_route_1`` (the top) describe, and each
was also run once on a damaged input, where it failed.

Scan shift (``make scan-shift``)
--------------------------------

``scripts/scan_shift/run.sh`` traces every chain from ``scan_out`` back to
``scan_in`` through QN and SI, across buffers and into each tile, and then
shifts a random stream through every chain at once in Icarus, in shift mode.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Lengths
     - Result
     - Time
   * - tile
     - 4
     - 2,352
     - 588 each
     - SCAN PASS
     - 63 s
   * - top with the tiles
     - 38
     - 20,884
     - 0 to 31: 588, 32 to 35: 393, 36: 394, 37: 102
     - SCAN PASS
     - 536 s

Chains of odd length invert, since every stage is an SDFH with only QN. A copy
with one SI moved to another flop's QN failed in the trace (a loop, and 83
flops on no chain in the tile), and a copy with the root clock gate's SE tied
low failed in the simulation (65 of 65 bits wrong). Both clocks run in phase
in the testbench, so a chain that mixed the two domains would still pass; the
floorplan check and the stitching keep one domain to a chain.

Power ratios (``make power-ratio``)
-----------------------------------

``scripts/power_ratio/power_ratio.py`` simulates the bench's three runs on the
routed netlists (the top netlist with the tile netlist in every copy), writes
the activity of a window in the steady part of each run, and computes
standard-cell power in ``sta`` at TT with each level's SPEF. The SRAMs are left
out of standard-cell power. The simulation has no cell delays, so glitch power
is not counted.

.. list-table::
   :header-rows: 1

   * - Run
     - Top (mW)
     - Eight tiles (mW)
     - Total (mW)
     - Of sustained
     - Limit
   * - sustained
     - 5.560
     - 94.415
     - 99.975
     - 100%
     -
   * - partial (channels 0 to 3)
     - 4.437
     - 46.241
     - 50.678
     - 50.69%
     - 58%
   * - idle (all disabled)
     - 3.420
     - 4.996
     - 8.416
     - 8.42%
     - 15%

The bench passed in all three runs on the routed netlists, and 99.96% of the
cell pins got activity. A disabled tile draws 0.625 mW, 72% of it in its
clock. With ``--idle-limit 8`` the check gave POWER FAIL, as it did with the
sustained activity given as the idle run.

Final floorplan (``make final-checks``)
---------------------------------------

.. code-block:: text

   SLVT share 0.48% (1,106 of 231,812 cells, the top's 12,852 and eight tiles of 27,370)
   tile utilization 58.5% (3,602 um2 of cells in a 6,161 um2 core), starting figure 52%
   tile height 54.0 um, 10 strap pitches; tile pitch 64.8 um, 12 strap pitches
   channels 10.8 um between every pair of tiles (limit 12 um)
   FINAL CHECKS PASS

With ``--max-channel 10 --max-slvt 0.4`` the check gave two FAIL lines.

Four-state reset simulation (``make xcheck``)
---------------------------------------------

``scripts/xcheck/run.sh`` passes on the RTL, with every channel enabled and
with every channel disabled. On a gate-level netlist the AHB slave's state
register and the bridge's reset request and pending flags, which have no
reset by design, stay unknown in a four-state simulation, although every
two-state start recovers (``gatesim`` passes from three random starts and from
all ones). This X-pessimism stands as a known weakness of the netlist run.

Flat timing (``make flat-timing``)
----------------------------------

``scripts/flat_timing/run.sh`` reads the top netlist and the tile netlist in
``sta``, links the top, reads the top's SPEF and the tile's SPEF once for each
copy (``read_spef -path``), and times every mode at SS and FF, one corner a
session, with the worst paths across the tile boundary in each direction. It
ran on the final routed tile and the routed top, for 1124 s at SS and
1048 s at FF:

.. code-block:: text

   func SS:  setup -5.1 ps (32 failing), hold 18.3 ps, top to tile 262.2/138.1, tile to top 499.2/59.2, inside tile -5.1/31.7
   shift SS: setup 7044.9 ps, hold 31.1 ps, top to tile 7044.9/85.0, tile to top 7337.3/59.2
   func FF:  setup 358.0 ps, hold -8.9 ps (37 failing), top to tile 607.9/12.9, tile to top 741.1/47.1
   shift FF: setup 7318.7 ps, hold -8.9 ps (37 failing)
   FLAT FAIL

The setup miss is the tile's own (``tile_route_2``, eight copies), and the
hold miss is the top's at the SRAM write data (``top_route_1``). The ASAP7
clock gate's falling-edge arc carries the condition
``(ENA) + (!ENA * SE)``, which turns off its clock arc in OpenSTA when
``scan_en`` is held at 1 and leaves every register behind a gate unclocked in
shift, so the script reads a run-time copy of the library without that
condition, as sign-off does in its own copy. A tighter period, a halved tile
SPEF, a missing SPEF, a missing tile netlist and a top netlist without
``dem_top`` each gave FLAT FAIL.
