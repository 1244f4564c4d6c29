Top with the register-file repairs: the flow's own layout
==========================================================

Commit 134e482, in the checkout's build, and again at cee3eb7 with the
final tests. The sources hold the calibration override (release 1.3's change, no
longer a patch) and two repairs of the register file:

- The enable sequencer gave a channel whose clock still ran from a disable
  ``chan_en`` one edge earlier than a stopped channel, so one ``CHAN_EN``
  write could start two channels one edge apart. ``chan_en`` now follows a
  registered copy of the request, two edges after it, for every channel.
- One swap-pending window covered the round trip to every tile's flag, and
  each ``SWAP_ARM`` write reloaded it, so writes for other channels kept a
  taken swap pending in ``STATUS``. Each channel now has its own window.

The two bench tests that show the faults fail on release 1.3's register
file and pass on the repaired one:

.. code-block:: text

   release 1.3's register file
   error: enabled by one write, channel 0 starts at edge 8399 and channel 1 at edge 8400
   BENCH FAIL 2 errors in test enable
   error: STATUS read starting at edge 16222, after channel 0 took the swap
     marked at edge 16205: 000300ff, expected bit 16 clear and bit 17 set
   BENCH FAIL 1 errors in test load_swap

   repaired register file
   enable within the clock hold: writes complete 7 cycles apart, channels 0
     and 1 start at edges 8400 and 8400
   swap between arms: marked at edge 16205, STATUS read from edge 16222 gives 000200ff
   BENCH PASS (both tests)

The bench cannot bring two ``CHAN_EN`` writes to the register file in
consecutive cycles: the bridge's handshake spaces them 7 ``clk_core``
cycles apart at 50 MHz, which is still inside the 8-cycle clock hold. The
swap test checks one ``STATUS`` read, 17 edges after the mark, and not
reads at other spacings.

Layout
------

The tile was built first (``make BLOCK=dem_tile NUM_CORES=5 eco abstract``,
34 min), and its final DEF and netlist equal release 1.3's (SHA-1 b7c48098
and 2e5be6e3). ``make signoff signoff_flags=--record`` then built the top
on 8 threads from synthesis (35 min to the ECO's GDS) and ran both
sign-offs and the own checks, 57.6 min in all, exit 0.

.. code-block:: text

   synthesis      7807 cells (release 1.2: 7081)
   placement      54726 um2, 65% of the core
   tree           hold buffers 581 + 127, worst hold +11.4 ps (flow)
   global route   0 overflow; 2 setup endpoints repaired, worst the clock
                  gate enable of g_channel[6].u_driver, WNS +26.0 ps;
                  hold buffers 24 + 8
   detailed route 3233, 249, 153, 0 violations
   ECO            0 swaps, 2 hold buffers, 4 nets routed again;
                  setup +13.26 ps, hold +8.84 ps (flow)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record
     slack      setup +13.26 ps at SS (u_regs.cal_enable[7] to
                g_channel[7].u_driver.drv_unary[12]), hold +10.57 ps at FF
                (func and shift), +25.4 ps at SS
     clocks     port skew 16.3 ps at SS (at most 50.9), 432 registers;
                clk_ahb 3.8 ps; clock slew 45.9 ps at TT (at most 60)
     electrical worst slew 289.1 ps at SS (at most 320)
     ir         0.62% (at most 2%), at the clock buffer of SRAM 0
     routing    0 violations, 0 shorts, 0 opens; drc 0 judged markers
     size       7795 synthesized cells, 7239 without buffers and ties
     mutants    96.7% of all (29 of 30), 85% of control (17 of 20)
     coverage   100% of lines (556), 100% of branches (238)

The top's draw left four survivors. A new step at the end of the bench's
``core_reset`` run swaps the cleared shadow banks in with only the
timing-error weight, and catches survivor 22 (a shadow fall bit of channel
3). The other three are unobservable at the ports: pair 0's ``down_load``
set during a reset (the address is cleared at the same edges, so no load
starts), channel 6's swap-pending window not cleared by the compute reset
(no access reaches the register file within the window's 9 edges after a
reset unless ``clk_core``'s period is at least twice ``clk_ahb``'s), and
channel 1's clock hold that never ends (only power shows it). At a 40 ns
``clk_core`` the first ``STATUS`` read after a compute reset can still show
a swap pending from before it, outside the clocks at which the
specification states resets. A further step at the end of ``enable`` arms a
swap after a disable with every sample marked and checks that it stays
pending until the enable.

``make signoff signoff_flags=--record`` ran again at commit cee3eb7, with
these tests and the layouts unchanged (stamps current), from 01:37 to
02:18, exit 0:

.. code-block:: text

   SIGNOFF PASS dem_tile: 27 passed (mutants 29 of 30 and 20 of 20)
   SIGNOFF PASS dem_top: 29 passed
     mutants    100% of all (30 of 30), 85% of control (17 of 20;
                survivors 94, 99 and 109)
     coverage   100% of lines (556), 100% of branches (238)
   SCAN PASS, FLAT PASS, FINAL CHECKS PASS, xcheck PASS, POWER PASS

Own checks
----------

.. code-block:: text

   SCAN PASS: tile chains 588 flops; top chains 32 to 36 of 417 and 418
     flops, chain 37 (clk_ahb) of 106; each break is rejected (SCAN FAIL)
   FLAT PASS: func SS setup +13.3 ps, hold +13.4 ps; func FF hold +10.6 ps;
     shift FF hold +10.6 ps
   FINAL CHECKS PASS: SLVT 0.87% of 212,671 cells; cells over both levels
     212,671 (clock tree 2,288, hold buffers 2,326, other 208,057)
   xcheck PASS on the RTL and on the netlists, override included
   POWER PASS: standard cells at TT, against release 1.3
     sustained 83.979 mW (-3.53%), partial 39.823 mW (-4.00%),
     idle 3.073 mW (+1.11%); idle 3.66% and partial 47.42% of sustained;
     idle with a static pattern standing 99.98% of idle

These power figures were wrong: the tiles' sessions took activity from
top cells of the same names (``power_scope_1``). With the corrected script
the standard cells draw 86.991 mW sustained, 41.460 mW partial and
3.047 mW idle, 0.10% and 0.07% below and 0.83% above release 1.3's layout
measured the same way; the ratios are 3.50% and 47.66%.

Against release 1.3 (``release_1_3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``top_regs_1``
   * - setup at SS, top and flat
     - +4.28, +4.3 ps
     - +13.26, +13.3 ps
   * - hold at FF, top and flat
     - +8.02, +8.0 ps
     - +10.57, +10.6 ps
   * - port-register skew at SS
     - 17.9 ps
     - 16.3 ps
   * - clock slew at TT
     - 58.6 ps
     - 45.9 ps
   * - worst data slew at SS
     - 307.3 ps
     - 289.1 ps
   * - top's hold buffers (flow and ECO)
     - 707 and 1
     - 740 and 2
   * - IR drop at the top
     - 0.53%
     - 0.62%
   * - routed wire
     - 213,959 um
     - 203,377 um
