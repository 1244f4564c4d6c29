Own checks 3: the layouts of the clean rebuild, before and after the top's ECO
===============================================================================

``make own-checks`` ran twice on the tile of ``tile_route_3``: inside
``make_signoff_1`` (commit 1258f0c, ``-k -j 2``) on the top of
``top_route_4``, and again (``make -k -j 2 own-checks``, commit 45ad3d8)
on the top of ``top_eco_1``, beside that layout's sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_route_4``
     - ``top_eco_1``
   * - scan shift, tile (4 chains of 588)
     - SCAN PASS, 36 s of simulation
     - SCAN PASS
   * - scan shift, top with the tiles (38 chains, 20,905 flops)
     - SCAN PASS, 431 s
     - SCAN PASS
   * - scan shift on a broken tile (SI moved; root gate's SE tied low)
     - SCAN FAIL and SCAN FAIL, as they must
     - SCAN FAIL and SCAN FAIL, as they must
   * - flat timing, func and shift, SS
     - setup +9.0 ps, hold +7.5 ps
     - setup +9.0 ps, hold +27.5 ps
   * - flat timing, func and shift, FF
     - FLAT FAIL: hold -3.9 ps, 1 endpoint (``g_channel[1].u_pipe.up_second``)
     - FLAT PASS: hold +3.5 ps; top to tile +10.6 ps, tile to top +86.5 ps, inside the tile +10.6 ps
   * - power ratios (standard cells, TT)
     - POWER PASS: idle 7.31%, partial 50.05% of 99.17 mW
     - POWER PASS: idle 7.31%, partial 50.05% of 99.17 mW
   * - final checks
     - FINAL CHECKS PASS: SLVT 0.82% of 225,696 cells
     - FINAL CHECKS PASS: SLVT 0.82% (1,841 cells)
   * - four-state reset simulation, RTL
     - xcheck PASS
     - xcheck PASS
   * - four-state reset simulation, final netlists
     - xcheck PASS
     - xcheck PASS

The flat timing times both netlists with their SPEF, each tile copy with
its own, at SS and FF in both modes. Its one miss on ``top_route_4`` is the
pair that the top's own sign-off also read at -3.9 ps; after the ECO's swap
of ``place3217`` to the RVT flavour it reads +3.5 ps flat and +5.5 ps in the
ECO's own timing. Hold from the top into the tiles is +10.6 ps at FF, where
``own_checks_2`` read -9.3 ps before the top repaired against the tiles'
derates and clock edge.

The final checks also give the tile's utilization (57.7% of logic cells in
the 6,161 um2 core, 52% at the start), the tile pitch (64.8 um, whole strap
pitches) and the channels between tiles (10.8 um, at most 12).

Power
-----

.. code-block:: text

   run                window ns cycles  internal switching  dynamic  leakage    cells  SRAMs    total of sust.
   sustained     9507.7-12494.4   2936    57.245    41.636   98.880    0.286   99.166   12.0  111.166  100.00%
   partial        4083.8-6053.1   1936    29.324    19.968   49.292    0.337   49.629   12.0   61.629   50.05%
   idle            622.0-1574.2    936     4.992     1.880    6.872    0.382    7.254   12.0   19.254    7.31%
   sustained  top  3.970  tiles  95.196: 13.162 13.474 11.891 12.126 12.008 11.911 9.211 11.413
   idle       top  2.198  tiles   5.056: 0.632 0.632 0.632 0.632 0.632 0.632 0.632 0.632

TT, 0.70 V and 25 C, on the routed netlists with their SPEF, over the
testbench's sustained, partial and idle runs without cell delays (glitches
are not counted), each from sample row 64 of its vector case to its last.
The SRAMs are counted at 3 mW each, an estimate, since the SRAM model is
typical only. The five swapped cells of the ECO did not move the figures
at the printed precision.

Hand-off views
--------------

``make NUM_CORES=2 handoff`` on the ECO's layouts wrote both levels' views
and read them back (READBACK PASS). The tile's check arcs grew by up to
25.8 ps at SS, 18.9 ps at TT and 15.0 ps at FF (428 arcs), the top's by up
to 41.6, 28.9 and 21.8 ps (800 arcs). The manifests name commit 45ad3d8 with
the change to ``scripts/handoff/view_ocv.tcl`` that commit 4bca0e3 then
made, uncommitted at the time, so they mark the checkout as dirty.
``make handoff-boundary`` timed the top's worst paths across the tile
boundary with the tile's view and flat (Liberty less flat):

.. code-block:: text

   largest difference fast hold into: -2.6 ps
   largest difference fast hold out: +10.3 ps
   largest difference fast setup into: +35.5 ps
   largest difference fast setup out: +1.8 ps
   BOUNDARY DONE

Hold into the tile is now read 0.7 to 2.6 ps worse by the view than flat,
where the first pass's views were up to 20 ps better. Hold out of the tile
is read about 10 ps better by the view, on paths with 86 ps or more of
slack, and setup into the tile up to 35.5 ps better, on paths with over
700 ps of slack: the views' delay arcs are nominal and their clock edge is
ideal, so an integrator must not take those two sides closer than that.
