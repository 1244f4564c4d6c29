Mutants 1: survivors of the first draw
======================================

``signoff run --only mutants`` on both levels passes its bars with the
default draw, in CI and by hand:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 634 s      (dem_top, -j 6)
   PASS  mutants      2 of 2 items passed, 419 s      (dem_tile, -j 3)

The first run left three survivors of the 30 drawn over all modules of the
top and five of the 20 in control logic, and two of the tile's. Three were
then caught by better tests, and the design was left as it was:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Test or reason
   * - top 15, ``dem_reset_sync`` bypass of ``u_ahb_reset`` stuck
     - caught
     - ``ahb_reset`` pulses the reset pin in test mode under an access in flight (``core_reset`` does the same for the compute reset)
   * - top 24, bit 0 of the transition term, channel 3
     - caught
     - ``partial`` runs channel 3 with the transition term alone at full resolution
   * - tile 20, bit 2 of a fall value stuck at 0
     - caught
     - ``partial`` runs channel 0 with a fine timing shift
   * - top 2, shadow word gate's write term stuck at 1
     - unobservable
     - the tile's table port registers change only on a write, so the open gate reloads the same word
   * - top 93, reset value of the first link node's load flag
     - unobservable
     - every node leaves reset on the same edge with address 0, and the payload it loads is already zero
   * - top 94, bridge ready ignores the acknowledge
     - unobservable at the specified clocks
     - the acknowledge falls within one ``clk_ahb`` cycle of the request; it shows only when three ``clk_core`` periods exceed 4 ns (seen failing at a 1.5 ns period)
   * - top 96, loader start ignores a pending load
     - unobservable
     - no AHB access can reach the node in the cycles between a load command's arrival and its start, and a running load holds the access by itself
   * - top 97, first link node's gate always open
     - unobservable
     - its registers change only on the edges at which the gate opens anyway (a power-only enable)
   * - top 98, sequencer countdown stuck at 0
     - unobservable
     - ``clk_en`` then falls two cycles after ``chan_en``, which still clocks the clear into every stage; the driver keeps the drives low
   * - tile 7, reset value of a timing-shift copy
     - unobservable
     - the copy reloads from ``cost_weight`` on the first edge after reset, long before the channel can be enabled

Not checked
-----------

The unobservable verdicts rest on reasoning and on runs at other clock
periods; the sign-off command's own proof was undecided within its time for
each of them.
