Mutants 2: tests for the survivors of the first draw
====================================================

The first draw left seven survivors (Mutants 1), six on the top and one on
the tile, all recorded as unobservable at the ports. Three of them can be
reached by stimulus within the interface description and the specification
and now have tests. The other four stay as weaknesses, and one more survivor
appeared because the reset logic of the bridge changed and the draw moved
with it. The design was not changed for any mutant.

Both levels were run with the new tests on commit 3ffa374 plus the working
tree's reset changes to ``dem_ahb_slave`` and ``dem_cdc_bridge`` (66 lines
added, 19 removed), the same files for both runs:

.. code-block:: text

   signoff run signoff/dem_top.toml --only bench,coverage,mutants -j 2
   PASS  bench        16 of 16 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 1549 s
     all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
     control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

   signoff run signoff/dem_tile.toml --only bench,coverage,mutants -j 2
   PASS  bench        15 of 15 items passed, 441 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 701 s
     all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Wall time was 1553 s for the top and 705 s for the tile, less than the sum
of the checks because the command runs them side by side. Coverage stays at 100% of lines (521 of
521 on the top, 137 of 137 on the tile) and of branches (221 of 221, 63 of
63). The twelve bench runs take 7.0 s of simulation on the top, against 7.5 s
before. The new survivor is reported as:

.. code-block:: text

   note: survivor 110 (control): rtl/top/dem_cdc_bridge.sv:145: '(rst_core | core_reset_pending) & ~core_reset_request & core_reset_echo' stuck at 0 in 'core_reset_pending <= 1'b0;', in the logic of u_bridge.core_reset_pending

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - top
     - all
     - 29 of 30, survivor 2
     - 29 of 30, survivor 2
   * - top
     - control
     - 15 of 20, survivors 93, 94, 96, 97, 98
     - 17 of 20, survivors 93, 98, 110
   * - tile
     - all
     - 29 of 30, survivor 7
     - 29 of 30, survivor 7
   * - tile
     - control
     - 20 of 20
     - 20 of 20

New tests
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Test and failure
   * - top 94, bridge ready ignores the acknowledge
     - ``table_writes``
     - Back-to-back reads of ``TABLE_SET`` and ``COST_WEIGHT`` with ``clk_core`` at 100 MHz. The slave raises the next request while the previous acknowledge is still high, so a read returns the data of the access before it.
   * - top 96, loader start ignores a pending load
     - ``table_writes``
     - At 100 MHz, ``LOAD`` of channels 6 and 7 with the upper half of a channel 7 word right behind it. The write reaches the SRAM in the cycle between the two loads, so channel 7's shadow bank takes the new word and its drives after the swap differ from the bench model.
   * - top 97, first link node's gate always open
     - ``core_reset``
     - The reset between commit and acknowledge now also runs on SRAM 0, with word 0 read back after each step. When the reset reaches the register file one edge after the commit, the node reloads the payload that the reset has just cleared, and the write lands on word 0 with zero data.

The first two need ``clk_core`` slower than ``clk_ahb``. A sweep of the period
on the mutated netlist of commit 3ffa374 caught 94 from 2 ns and 96 from 6 ns
on, in three seeds each, and 10 ns was taken because both clocks run at
100 MHz in shift. The bench already has the
twelve runs that the sign-off command allows, so the slow clock is a part of
``table_writes`` and not a run of its own. The clock generator reads its
period from the bench interface, and the run returns to 1.01725 ns before
the channels are enabled again, so the bench check still reads 1.017 ns
applied.

The specification gives ``clk_core`` only at 983.04 MHz in ``func`` and at
100 MHz in ``shift``. The slow part therefore rests on the bridge working at
any ratio of its two asynchronous clocks, which the specification does not
state yet. The part has no reset in it, because the forced reset values that
the bridge now takes after a long reset are timed for the specified clocks.

Weaknesses
----------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - top 2, shadow word gate's write term stuck at 1
     - The tile's table word and data registers load only together with the write flag, so the open gate reloads word 5 with the value it already holds. No stimulus tells the two apart.
   * - top 93, reset value of the first link node's load flag
     - The flag reaches the next node with address 0 and a zero payload, which starts no load, and every node leaves reset at the same edge. No stimulus tells the two apart.
   * - top 98, sequencer countdown stuck at 0
     - ``clk_en`` falls two cycles after ``chan_en``, which still clocks the clear into every stage. The difference shows only when a channel is enabled again within eight cycles of its disable: it then starts one cycle later. Two ``CHAN_EN`` writes are never that close at the specified clocks, and any start within 16 cycles is allowed.
   * - tile 7, reset value of a timing-shift copy
     - The copy reloads from ``cost_weight`` at the first clocked edge after reset, while ``chan_en`` is still low and clears every loop register, so the reset value is never used.

Survivor 110
------------

The reasoning first recorded for survivor 110 (that no access could be
waiting while the flag is set) was wrong: the access does not have to be
waiting when the echo falls, only when the fresh request returns. The
``core_reset`` run now gives a second compute reset of 2.5 ``clk_core``
cycles that ends exactly on an AHB edge, 2 to 6 AHB cycles after a first one,
with a write to ``TABLE_SET`` taken at the next edge. For every phase of the
two clocks one of the gaps puts the second pulse after the first request has
cleared and before its echo has, where only the pending flag holds the
compute half in reset. The write must end with ERROR and leave ``TABLE_SET``
unchanged. With the flag stuck at 0 the fabric half is never reset again and
the write ends OKAY:

.. code-block:: text

   core_reset, mutant: gap 3: the write ends OKAY, then TABLE_SET reads df02061f   (BENCH FAIL)
   signoff run signoff/dem_top.toml --only bench,coverage,mutants -j 2
   PASS  bench        446 s
   PASS  coverage     lines 521 of 521, branches 221 of 221
   PASS  mutants      all 29 of 30 caught; control 90 % (at least 70), 18 of 20 caught

The top's control draw then leaves survivors 93 and 98, and the all draw
survivor 2.

Not checked
-----------

Gate-level simulation was not run with the new tests, so the slow part and
the longer ``core_reset`` run have passed on RTL only. The weaknesses rest on
reasoning, and the sign-off command's proof was undecided within its time for
each of them.
