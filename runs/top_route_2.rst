Top route 2: frozen RTL, final tile views and the scripted clock structure
==========================================================================

The top was rebuilt from synthesis at commit 41da6e9 plus the clock
structure of 8116de0 (then uncommitted), with the views of the final tile
(``tile_eco_1``), on 8 threads. Besides the reset changes in the RTL it was
the first top built with the scripted trunk, spines and taps, the flow-only
hold margins at the SRAM clock pins (40 ps) and the chain heads (100 ps), a
slew margin of 40%, and the tiles' LVT tap master. It routed clean and was
judged by a part of sign-off only, because its netlist could not be read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement repair
     - setup +183.7 ps, 17,219 instances
   * - clock tree, before trim
     - port registers 574 ps (west 600, east 561), tile port registers 635 ps
   * - clock tree, trimmed
     - 432 port registers, mean 630.8 ps, spread 16.2 ps; 782 hold buffers
   * - global route
     - setup +35.7 ps, hold +9.5 ps, no overflow; 249 more hold buffers
   * - detailed route
     - 2,766, 197, 115 and 0 violations in four iterations, 52.6 minutes
   * - final report (flow)
     - setup +90.7 ps, hold +1.3 ps
   * - ECO
     - no swap (setup above the 5 ps margin)

Faults found
------------

The own four-state check and the scan shift simulation stopped on the
netlist, because the clock structure gave each buffer's output net the
buffer's own name, and Verilog keeps nets and instances in one name space:

.. code-block:: text

   6_final.v:25057: error: 'clock_delay_0' has already been declared in this scope.

Sign-off's power and IR checks stopped on the same line, and its parasitics
check found the 82 nets of the structure without parasitics, so their wire
delay was missing from every clock arrival:

.. code-block:: text

   FAIL  parasitics   SS: 82 of 11176 loaded nets have no or partial parasitics (unrouted or open?):
                      clock_register_root, clock_east_delay_0, clock_delay_5, clock_delay_4, clock_west_head and 77 more
   FAIL  slack        hold/func/SS: -0.065862 ns (at least 0), ahb_hwdata[13] to
                      u_ahb_slave.request_wdata[13]$_DFFE_PP_/D; 52 of 5347 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk_core: 0.070192 ns (at most 0.050863),
                      g_channel[6].u_feeder.sample_data[8]$_SDFF_PP0_/CLK at 0.3951, mean 0.4653;
                      144 of 432 port registers over
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed (wells: 0 n-wells reach no tap)
   PASS  placement    4 of 4 items passed

The electrical pass closes the six slew misses of ``top_route_1``, and the
lvs pass the 792 untapped n-wells. The other two faults were read from the
reports:

- The fabric clock's leaf trees are built in the same call as the compute
  clock's, without insertion-delay balancing, so the AHB slave's gated
  registers sit about 120 ps after its ungated ones (0.218 against 0.095 ns
  at SS). Sign-off counts the AHB inputs from the ungated register nearest
  the mean, and the flow, which picks one reference for all corners, had
  seen them met.
- The trim balanced the port registers to the tiles' port registers, but
  the other registers of the top sit below leaf trees and came out about
  85 ps later (mean of all registers 654 ps, port registers 587 ps, placement
  parasitics on this layout), and the port budgets count from the mean of
  all registers.

Fixes taken into ``top_route_3``: the structure's nets take a ``clknet_``
prefix, the flow repairs AHB input hold against an input 130 ps earlier, and
the trim first brings the mean of all registers to the tiles' port
registers, then delays each port tap until the port registers meet that
mean. DRC, the function checks and the rest of sign-off were not run on this
layout.
