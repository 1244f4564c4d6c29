Top route 1: first routed top
=============================

The top was taken from synthesis to GDS with the tile as a hard macro. This
pass used the views and the GDS of the first routed tile (``tile_route_1``),
not those of the final tile (``tile_route_2``), because the top's placement
takes about half an hour and the final tile was not ready in time. The tile's
outline, pins and supply straps are the same in both.

Clock tree and tile latency
---------------------------

A first trial took the tile's views from its repaired placement, before its
tree was built. Their clock-tree arcs claimed 3.8 ns of insertion delay, so
the tree builder delayed the top's registers to match, and setup missed by
almost 3 ns:

.. code-block:: text

   max_clock_tree_path  values("3806.48706")
   [INFO CTS-0036]  inserted 1282 delay buffers
   g_channel[7].u_tile/chan_en (dem_tile)  1541.75  4519.49  -2977.73 (VIOLATED)

Views written from the routed tile give 295 to 339 ps at SS, and the tree
builder then added 93 delay buffers, which put the top's compute registers
about 900 ps down the tree, level with the tiles' own registers.

Two faults remained after the tree. Hold repair stopped at its buffer limit
with 3,520 buffers and the worst hold at -116 ps, all on chain SI pins:

.. code-block:: text

   final |     121 |    3520 |            0 |    +0.5% | -115.742 | -6175.657 | g_channel[4].u_pipe.up_first$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The chains are stitched by location before the tree exists, so neighbours on
a chain could be a register delayed to the tiles' latency and one that is
not, up to 300 ps apart. After the tree the top's own chains are now ordered
again by clock arrival in steps of 20 ps (``flow/dem_top/clock_chains.tcl``),
and hold repair then met its 15 ps margin with 3,444 buffers.

Setup missed by 195 ps on paths from ``test_mode`` to the fabric domain's
``ahb_hrdata`` registers. The flow's own constraints give ``scan_en`` and
``test_mode`` an input delay counted from the compute registers' mean arrival,
936 ps after the tree, and the bridge's one-period bound then applied from
that point. Both ports are constants in every sign-off mode, so after the
tree they are left untimed in the flow (``flow/dem_top/clock_constraints.tcl``)
while ``scan_en`` stays free, so that the shift paths are still repaired.

Routing and ECO
---------------

Global routing had no overflow (6.3% of M2 to M7 used) and met setup, and
detailed routing ended with no violation. The flow's final report gave +39.9 ps
setup slack at SS and -10.6 ps of hold. The ECO's hold step added 121 hold
buffers and had to route 424 nets again, but the incremental detailed route
went over the whole die and was still in its first pass after 20 minutes,
so it was stopped. The ECO stage now repairs hold only where a margin is
given, and this layout is the flow's route with no ECO change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, func (ps, flow's report)
     - +39.9, TNS 0
   * - hold (ps, flow's report)
     - -10.6
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - wire length (global route)
     - 201,487 um

Sign-off run
------------

``signoff run signoff/dem_top.toml`` on this layout, with the first routed
tile's views, gave SIGNOFF FAIL with 20 checks passed (lock, size, design,
placement, corners, grid, crossings, equiv, routing, bench, macros,
constrained, exceptions, sdc, rtl, coverage, gatesim, mutants, drc, goals)
and these failed:

.. code-block:: text

   FAIL  structure    fail unread_input: ahb_htrans[0]
   FAIL  parasitics   fail SS: 24 of 13572 loaded nets have no or partial parasitics: _00189_, _00575_, _01762_, scan_in_34_buffered, scan_in[32] and 19 more
   FAIL  electrical   fail slew/func/SS: 6 pins over; worst _06047_/Y 0.3419 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.008943 ns, g_pair[0].u_node.down_data[53]$_SDFF_PP0_/QN to g_pair[0].u_ram.u_ram/wd_in[53]; 37 of 5305 endpoints miss
                      fail hold/shift/SS: -0.024066 ns, scan_in[32] to g_pair[0].u_node.u_loader.set[1]$_DFFE_PP_/SI
   FAIL  clocks       fail port_skew/func/SS/clk_core: 0.060708 ns (at most 0.050863); 18 of 432 port registers over
                      fail slew/func/TT: 100.38 ps (at most 60), g_channel[7].u_pipe.down_first[3]$_DFF_P_/CLK; 4 of 2068 pins over
   FAIL  lvs          fail wells: 792 n-wells reach no tap (fill every row): 85.212,353.7 um ...
   ERROR power        the workload test=sustained fails on the final netlist: an AHB transfer hangs
   ERROR ir           (the same)
   FAIL  levels       dem_tile: build/signoff/dem_tile/report.json says FAIL, but changed since: rtl/top/dem_ahb_slave.sv
   ERROR record       runs/signoff.csv has no row for dem_top

The unread ``ahb_htrans[0]`` is now listed under ``[[allow]]`` with its
reason. The 24 nets without parasitics are those of the scan port buffers,
whose bracketed names the SPEF reader did not match; the buffers have been
renamed since. The power workload hung because synthesis had recoded the AHB
slave's unreset state one hot, and an all-zero start in the activity run
matched no arm of its case, so ``ahb_hreadyout`` stayed low. The gate-level
bench passed from three random starts and from all ones, which is why
``gatesim`` did not see it. The state now keeps its binary code, where every
start is a state of the case or its default arm. The other misses stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold (ps)
     - +39.9, -24.1
   * - placed standard cells, cell area
     - 12,852, 1,820 um2 (synthesized 6,984)
   * - cells over both levels
     - 193,604
   * - utilization (cells, taps and macros)
     - 65.1%
   * - clock latency, skew, port-register skew (ps)
     - 718, 177, 105
   * - wire length
     - 181,029 um
   * - router violations, DRC markers judged
     - 0, 0 (77,860 in 15 rules that stock blocks break too; 180 of 896 windows)
   * - coverage, mutants caught
     - 100% and 100%, 29 of 30 and 15 of 20
