Design review
=============

The plan was reviewed against the requirements before design work started,
and again when the specification changed it. Each finding below gives the
failing case in short, its severity, the fix taken into the specification,
and the test or run that covers it. Bench runs are named by their
``+test=`` plusarg, model tests by their file under ``model/tests``. The state
column says whether the covering test has run and passed on the design as it
stands. "Passed on RTL" means that the four-state reset simulation has run
on the RTL but not yet on a netlist.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Timing weight alone, rise 20 and fall 40 on every cell, constant k = 16: with the fall value added for an on cell, on cells cost more and 30 cells swap every second sample.
     - high
     - Timing term is the rise value for an off cell and minus the fall value for an on cell, with an offset of 255.
     - model test ``test_timing_term_alone_keeps_cells_in_place``; bench run ``timing_only`` (no cell switches once settled)
     - passed
   * - 2
     - A disabled channel freezes its last drive behind the stopped gates, gated flops miss the reset, and old samples come out on enable.
     - high
     - Disable sequence: ``chan_en`` falls first and clears feeder, tile and driver while clocks run, ``clk_en`` falls 8 cycles later; enable raises ``clk_en`` first; ``clk_en`` is held high in reset.
     - bench run ``enable``; four-state reset simulation with all channels disabled
     - passed on RTL
   * - 3
     - A load or swap arm sent to a disabled channel is lost under the stopped root gate.
     - high
     - Table banks and the swap flag sit on the tile's free clock branch behind their own leaf gates.
     - bench run ``load_swap``
     - passed
   * - 4
     - Weights (1, 1, 1) with multipliers and tables of 70 to 120 saturate every cost, so all cells tie and shaping is lost.
     - medium
     - Weights are right shifts; the specification gives term widths and the shifts for which the largest sum fits ``COST_W`` bits.
     - model test ``test_documented_shifts_fit_before_saturation``; saturation assertion in the cost unit during every bench run
     - passed
   * - 5
     - A stale acknowledge from a bridge half that missed a reset ends the master's next access.
     - high
     - Both halves reset together by either reset; an access not yet performed is dropped; each half rejoins after seeing the other's signal low.
     - bench runs ``core_reset`` and ``ahb_reset``
     - passed
   * - 6
     - A marked sample in the middle of a load swaps in half of the new set.
     - medium
     - A swap is taken only by a marked sample while no load to the channel is busy; a pending arm shows in ``STATUS``.
     - bench run ``load_swap``
     - passed
   * - 7
     - A narrow or single-half table write corrupts neighbouring cells.
     - medium
     - 32-bit pairs only, lower half first, a valid bit per half, ERROR otherwise.
     - bench run ``table_writes``
     - passed
   * - 8
     - The selection loop does not fit two cycles at SS in RVT.
     - high
     - Shift weights, the middle register inside the rank tree, LVT as base flavour, SLVT by repair within 25%.
     - placed timing of the tile at SS; SLVT share script
     - met at placement, open until routed
   * - 9
     - A root-gate enable register on the tile's ungated clock is far ahead of the gated registers and breaks the port-register skew.
     - high
     - ``clk_en`` is a tile input, registered in the top at the tile's clock tap.
     - the tile's sign-off clocks check at every corner
     - not run
   * - 10
     - A 100 by 50 um tile cannot hold 22,000 cells at 52%.
     - medium
     - The tile outline follows from the first synthesis at 52%, keeping 2:1.
     - first synthesis area and the floorplan check's utilization figure
     - passed
   * - 11
     - An M8 and M9 grid alone reaches neither the SRAMs nor the top's cells, and one feed point per bump exceeds the top's drop share.
     - medium
     - Rails and M5 to M7 straps in the top's own area, an M5 macro grid over each SRAM, each bump feeding the M9 strap length under its pad.
     - the top's sign-off grid, macros and ir checks
     - not run
   * - 12
     - Tile M6 straps at 5.4 um against a 62 um tile pitch miss the top's M8 straps on every second tile.
     - medium
     - Tile height and pitch are whole multiples of 5.4 um.
     - the top's sign-off grid check and the floorplan check of the pitch
     - floorplan check passed, grid not run

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 13
     - A first-order use count shapes mismatch by 1 - z^-1, whose gain at the IF (fs/4) is 1.41, so mismatch noise at the IF rises by 3 dB.
     - high
     - Each cell keeps w[n] = 31 sel[n] - k[n] - w[n-2], which shapes mismatch by 1 + z^-2; the cost term is 63 - w[n-2].
     - model test ``test_mismatch_is_shaped_at_quarter_rate`` (mismatch spectrum at fs/4 against thermometer and first-order selection)
     - passed
   * - 14
     - A compute reset shorter than a ``clk_ahb`` period resets only the compute half of the bridge, and ``ahb_hreadyout`` stays low for good.
     - high
     - A reset request per domain, held until the other domain echoes it; each half is held in reset while either request is seen.
     - bench run ``core_reset`` (pulse of a few ``clk_core`` cycles in mid-access)
     - passed
   * - 15
     - The tile cannot tell that a load is running, so a marked sample taken just before the first word copies a mixed set.
     - high
     - Tile input ``tbl_busy`` from the load command to the last word, aligned with ``tbl_write``; tile output ``swap_pending``.
     - bench run ``load_swap``
     - passed
   * - 16
     - A write issued in the first cycle after ``rst_ahb_n`` rises, with ``ahb_hready`` driven by another slave, is not recorded and gets OKAY.
     - high
     - Address-phase capture registers are cleared by no reset; a transfer captured in reset is answered with wait states and ERROR.
     - bench run ``ahb_reset`` with ``ahb_hready`` driven independently
     - passed
   * - 17
     - A table write that ends with ERROR on a compute reset may already be in the SRAM.
     - medium
     - The word is all old or all new; software rewrites the set before loading it.
     - bench run ``core_reset`` (reset between commit and acknowledge)
     - passed
   * - 18
     - With the transition count added for every cell, the busiest on cell is the one turned off when the code falls.
     - medium
     - The count is added for an off cell and subtracted for an on cell, with an offset of 31.
     - model test ``test_busier_cell_stays_on_when_code_falls``
     - passed

Review of the specification changes
-----------------------------------

The changes of the second review (rows 13 to 18) were reviewed once more
before the RTL was written, with a small model of the selection loop.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 19
     - Zero input with one sample of -32768 (k = 16, 0, 16, 16 and so on): the signed terms read the drive of two samples back, so even and odd samples keep two different selections and 30 cells toggle every sample for ever.
     - high
     - A cell whose drive changed between samples n-3 and n-2 gets the neutral transition and timing terms.
     - model test ``test_no_toggle_lock``; every bench run that compares drives with the model
     - passed
   * - 20
     - The count c - floor(c / 8) never decays below 8, so a cell that switched once keeps a penalty for ever.
     - low
     - The decay is ceil(c / 8), and a transition adds 8, so the count still reaches its limit of 31.
     - model test ``test_count_decay``
     - passed
   * - 21
     - Table, busy and arm port registers on the root-gated branch and cleared by ``chan_en`` lose a load or an arm sent to a disabled channel.
     - high
     - Those port registers sit on the free branch and are never cleared by ``chan_en``.
     - bench run ``load_swap``
     - passed
   * - 22
     - A compute reset held for 1 us: the request clears once echoed, the fabric half rejoins, and a write issued during the reset is performed afterwards.
     - medium
     - The request stays set while its own reset is high.
     - bench run ``core_reset`` (long reset with an access during it)
     - passed
   * - 23
     - An echo synchronizer cleared by the half reset it drives never returns the echo, so both halves stay in reset.
     - low
     - Request and echo registers are cleared by no reset.
     - bench runs ``core_reset`` and ``ahb_reset``; four-state reset simulation
     - passed on RTL
   * - 24
     - Wait states for the whole fabric reset would break the AHB-Lite rule that ``HREADYOUT`` is high in reset.
     - medium
     - ``ahb_hreadyout`` is high whenever no captured transfer waits; only a transfer captured after the pin rises gets wait states and ERROR.
     - bench run ``ahb_reset``; four-state reset simulation
     - passed on RTL
   * - 25
     - A fabric reset after the compute side performed a write returns ERROR for a write that took effect.
     - medium
     - An access ended by either reset has no effect or its complete effect, and software repeats it.
     - bench runs ``core_reset`` and ``ahb_reset`` (read back after the ERROR)
     - passed
   * - 26
     - All-low drives are the lowest code, not the zero-sample code, so a disabled channel would sit at negative full scale.
     - medium
     - The interface states that all-low drives are the transmit-off state, in which the analog side mutes the channel.
     - none (an integration rule)
     - closed
   * - 27
     - Leaf gates opened only by loads, copies and arms never pass the reset, so ``swap_pending`` is unknown after reset.
     - low
     - Every leaf gate's enable includes the reset.
     - four-state reset simulation
     - passed on RTL
   * - 28
     - ``SWAP_ARM`` written before ``LOAD`` has no stated outcome.
     - low
     - The ordering table gives it: software loads, waits for load busy to clear, then arms.
     - bench run ``load_swap``
     - specified, not tested

Review of the first full pass
-----------------------------

The first routed layouts of both levels and their sign-off runs were reviewed
against the targets. Each finding names the run or test that answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 29
     - The top was routed from the first routed tile's views and from RTL before the AHB slave's state kept its binary code, and 24 scan-port nets had no parasitics.
     - high
     - The top is rebuilt from the frozen RTL and the final tile's views.
     - runs ``top_route_2`` and ``top_route_3``, sign-off with ``--record``
     - passed: rebuilt from the frozen RTL and the final tile's views, SIGNOFF PASS dem_top (``top_eco_1``, ``release_1_0``)
   * - 30
     - Tile setup misses by 5.1 ps at SS from the weight shifts (``shift_b``) through the cost shifter into ``lower_wins``; placement had +16.1 ps and global route +5.2 ps, with a repair margin of 5 ps.
     - high
     - The path stays single-cycle, because a weight may change while the channel runs. The routed tile is closed by threshold swaps, and the tile's setup margin after the tree is 20 ps, from the measured 10.3 ps loss to routing (specification, Timing budget).
     - runs ``tile_eco_1`` and ``tile_route_3``
     - passed (tile sign-off PASS); the 20 ps margin met setup without swaps in ``tile_route_3``
   * - 31
     - The ECO's threshold swaps opened 32 nets on M1, and its detailed route over the whole die ran over 20 minutes.
     - high
     - Swaps only between masters whose pins and obstructions are equal, listed from the kit's LEFs by ``flow/lib/equal_masters.tcl``, with no routing. The opens came from the incremental global route, which dropped the swapped cells' wires, not from pin shapes. Hold buffers still need a route over the whole die (pin access alone took 11.5 minutes), so they run only with a margin.
     - run ``tile_eco_1``
     - swaps passed; a bounded route for hold buffers is open
   * - 32
     - The top's clock is the tree builder's: latency 718 ps, skew 177 ps, 18 of 432 port registers 60.7 ps from the mean (at most 50.9), 4 flops at 100 ps clock slew at TT (at most 60).
     - high
     - Trunk, spines, taps at every tile row and port taps built by script, leaf trees by the builder below the taps, delay chains trimmed to the tiles' port registers (specification, Floorplan and clocking).
     - runs ``top_route_2`` and ``top_route_3``, sign-off clocks
     - passed (sign-off clocks)
   * - 33
     - The tile's clock is the stock tree with only a wire setting.
     - medium
     - The tile's tree is built by script from the data flow: root at the pin, every branch from the tile's centre, column taps, the active bank's own heads and taps, leaf buffers of at most 14 registers, no builder cell and no dummy load (specification, Tile clock tree). The builder's own placement had been kept after own settings were tried (``tile_clock_1``).
     - runs ``tile_clock_1``, ``tile_clock_3`` and ``tile_route_5``
     - closed: the tree is built by script (``tile_route_5``)
   * - 34
     - Hold misses at FF and in shift (-8.9 ps at 37 SRAM write-data pins, -24.1 ps from ``scan_in[32]``), and 1,915 hold buffers in each tile, 3,444 at the top.
     - high
     - The flow repairs hold into the SRAMs with 40 ps more uncertainty and at the chain heads against an input 100 ps earlier than sign-off's; the tile's chains are ordered by clock arrival after the tree.
     - runs ``top_route_2``, ``top_route_3``, ``tile_clock_1`` and ``tile_route_3``
     - passed: hold met at FF and in shift with the ECO's swaps (+3.5 ps, ``top_eco_1``, ``release_1_0``); the hold buffers are taken further down in rows 46 to 50
   * - 35
     - 792 n-wells in the top's GDS reach no tap, while the tile alone passes.
     - medium
     - The well check knows taps only by the masters of the top's own database, and the tile's taps are the LVT flavour. The top now uses the same tap master.
     - runs ``top_route_2`` and ``top_route_3``, sign-off lvs
     - passed
   * - 36
     - The AHB slave's state and the bridge's reset requests and pending flags stay unknown in a four-state simulation of the netlist.
     - high
     - After a reset held long enough for every state to settle (three quiet cycles for the slave, 7 ``clk_ahb`` or 21 ``clk_core`` cycles for the bridge), the state is forced to the value it has then reached anyway. The four-state simulation runs on the final netlists in ``make own-checks``.
     - four-state simulation on RTL and netlist; bench run ``ahb_reset``; review of the change
     - passed on RTL and netlists; the review showed the handshake bound holds only near the functional clock ratio, which the specification now states
   * - 37
     - Sign-off gives 3.70 mW per tile, the power script 11.8 mW.
     - medium
     - Sign-off averages channel 0 over the whole run from reset, the script takes the vector case; over one window they agree within 1%. The specification gives the sustained figure, its corner and window.
     - run ``own_checks_2``
     - closed
   * - 38
     - Seven mutants survive as unobservable at the ports, one of them (the bridge ready term) observable at another clock ratio.
     - medium
     - Tests for the bridge ready term and the loader's pending load (``clk_core`` at 100 MHz), the first link node's gate and the compute half's pending reset flag; the four that no stimulus can tell apart are listed as weaknesses with their reasons.
     - run ``mutants_2``
     - passed (top 29 of 30 and 18 of 20, tile 29 of 30 and 20 of 20)

Closure findings
----------------

Findings of the closure runs themselves, each with the run that showed it
and the run or check that answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 39
     - The tile's Liberty views, written by ``write_timing_model``, carry no timing derates and an ideal edge at the clock pin, so the top read hold into the tiles as met where flat timing found it 9.3 ps short at FF (``swap_arm``).
     - high
     - The views themselves carry the derates as tables over the data pin's transition, the top's clock edge at the pin and a shortest arc for each output, and the top's flow repairs the paths into the tiles against 3 ps more hold uncertainty for what they still leave out (specification, Timing budget). Until release 1.1 it was 17 ps, with the derates added to the hand-off views alone.
     - flat timing (``own_checks_3``); the tile-edge comparison (``tile_views_1``); hand-off read-back; ``flow/lib/view_ocv.py`` seen failing on a table with a row removed
     - views within 5.2 ps of flat timing at the tile's edge, and hold into the tiles within 1.9 ps at FF on every pin (``tile_views_1``); the top is not yet rebuilt with them
   * - 40
     - The flow's merge of the tile into the top's GDS read the tile's kit cells and vias a second time into cells of the same name: 133 kit cells and 9 vias held every shape twice.
     - medium
     - The merge reads a copy of the tile's GDS whose kit cells are empty and whose own cells carry the tile's name (``flow/lib/macro_gds.py``); the read-back compares placements with that prefix taken off.
     - GDS read-back of the top; sign-off drc and lvs of the top (``top_route_4``)
     - passed (sign-off drc and lvs of ``top_route_4`` and ``top_eco_1``)
   * - 41
     - The channels' port registers lost more hold than the 15 ps margin from global route to sign-off (79 of 5,347 endpoints at FF by up to 19 ps, ``top_route_3``). A 30 ps margin everywhere failed: 2,416 endpoints needed repair, and the repair stopped at its buffer limit (RSZ-0060, 3,546 buffers).
     - high
     - Only the 552 feeder, pipe and driver registers are repaired against 15 ps more hold uncertainty (23 ps in place of 8); the margin stays 15 ps elsewhere (specification, Timing budget).
     - run ``top_route_4``, sign-off slack
     - passed with the ECO: in ``top_route_4`` one pipe pair between two taps still lost the extra 15 ps (-3.9 ps at FF), closed by a threshold swap (``top_eco_1``)
   * - 42
     - A new placement put channel 7's driver clock gate in the west strip, 125 um from its registers, and after the trim the 432 port registers spread over 155 ps.
     - high
     - Before the taps are hung, every clock gate on ``clk_core`` more than 20 um from the middle of its registers is moved there (specification, Floorplan and clocking).
     - run ``top_route_4``: spread 9.8 ps in the flow; sign-off clocks
     - passed (sign-off clocks, ``top_route_4`` and ``top_eco_1``)
   * - 43
     - The flow counted the AHB inputs' hold from a register that moves with the placement, 130 ps ahead of it; in a new placement the repair started at -236 ps and ran out of buffers.
     - medium
     - The AHB inputs are counted from the earliest register of ``clk_ahb``, which no register that sign-off picks precedes (start -110 ps). A second tree call to balance ``clk_ahb`` alone stops with CTS-0065 in the same session, so that clock keeps the tree built with the compute clock's taps.
     - run ``top_route_4``, sign-off slack on the AHB inputs
     - passed: the AHB inputs hold with +13.9 ps at FF (``top_route_4``)
   * - 44
     - ``make signoff`` ran the two layouts, the two sign-off runs and the own checks one after another, about seven hours, and the layouts' thread counts were not fixed, so a rebuild did not repeat the recorded layouts.
     - medium
     - The tile's sign-off runs beside the top's layout and the own checks beside the top's sign-off, within the machine's 15 threads, and the layouts are built on 5 and 8 threads, the counts of the recorded runs.
     - the clean ``make signoff`` of runs ``make_signoff_1`` and ``release_1_0``
     - passed: 3 hours 55 minutes from a clean checkout of commit 1258f0c; at the release commit 13064ff, 3 hours 45 minutes to the last verdict, both levels SIGNOFF PASS with the release bars (``release_1_0``)
   * - 45
     - The rebuilt top came out of routing with one hold endpoint 3.9 ps short at FF and three hold buffers, added by global route's repair after the flow's last slew repair, over the 320 ps slew limit at SS. A hold buffer and four sized drivers in the ECO needed a detailed route over the whole die, which stood at 359 violations after two iterations of 20 minutes.
     - high
     - The ECO swaps threshold flavours between masters with equal abstracts and keeps every wire: drivers over 300 ps take a faster twin, hold paths under 5 ps a slower one on their data path (specification, Timing budget).
     - run ``top_eco_1``, sign-off slack and electrical
     - passed (SIGNOFF PASS dem_top, ``top_eco_1``)

Review of release 1.0
---------------------

Release 1.0 was read as a block owner would, for what its hold repair and
clock tree cost. Each finding names the run that showed it and the run that
answers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 46
     - Two thirds of the tile's 1,553 hold buffers (1,006 on 488 endpoints) delay the copy from the shadow bank into the active bank, between two clock gates whose paths part at the tree's root, 145 ps above each register at FF.
     - high
     - The active bank has a branch of its own with one stage fewer than the gated branch, and each shadow word's gate a second buffer (specification, Tile clock tree). Until release 1.1 its gate was hung from the first tree net at least 50 ps ahead of its balanced tap at SS.
     - runs ``hold_class_1``, ``tile_clock_2b``, ``tile_clock_2c``, ``tile_clock_3`` and ``tile_route_5``
     - passed: the copy takes no hold buffer and is the tile's worst hold path at +12.3 ps at FF (``tile_route_5``)
   * - 47
     - Every hold buffer was a ``BUFx2``: the platform's don't-use list bars every xp cell, the kit's hold buffers with them.
     - medium
     - Hold is repaired with ``HB1xp67`` to ``HB4xp67`` free, after setup has been repaired with them barred (``flow/lib/hold_repair.tcl``).
     - runs ``tile_clock_2a`` and ``top_clock_1a``
     - passed in the flow (tile 1,553 to 694 alone, top 2,364 to 1,332 after the tree)
   * - 48
     - At the top, 389 scan inputs between registers on one leaf net each took a hold buffer, because the port registers' extra 15 ps of hold uncertainty, set for functional paths, applied to them too.
     - high
     - Hold is repaired in two passes: the functional paths with the extra uncertainty and every scan input excepted, then every path against sign-off's 8 ps (specification, Timing budget).
     - run ``top_clock_1c``
     - passed in the flow: 389 such buffers to none (``top_clock_1c``); shift hold at FF in sign-off (``release_1_1``)
   * - 49
     - ``clk_ahb``'s gated registers sat 120 ps at SS after its free ones, and each AHB input, counted from the earliest register, took six ``BUFx2`` (307 in all).
     - medium
     - After the tree each free leaf net gets delay stages until its registers meet the gated registers' mean (``flow/dem_top/clock_ahb.tcl``), three stages at SS.
     - run ``top_clock_1b``; sign-off clocks and slack on the AHB inputs
     - passed: 307 AHB input buffers to 51; sign-off clocks and slack pass (``top_route_5``, ``release_1_1``)
   * - 50
     - The flow's hold-buffer count (RSZ-0032) gives only the last pass of a repair, and the placement stage's own hold buffers were never counted: release 1.0's top held 2,476 hold buffers, not 2,183.
     - medium
     - Hold buffers are counted in the database by ``make hold-class``, which also classes each by path and clock relation.
     - run ``hold_class_1``; ``make hold-class`` seen failing on a database without hold buffers
     - closed
   * - 51
     - The top met the tiles' port registers at the mean of the tile view's shortest and longest clock paths; with the active bank ahead, the shortest path no longer tells where the port registers sit.
     - high
     - The tile writes its port registers' mean clock latency beside each view, and the top's trim meets that (specification, Floorplan and clocking).
     - flat timing across the hierarchy; sign-off clocks of both levels
     - passed: flat timing across the hierarchy (``release_1_1``)
   * - 52
     - Ordered by arrival, each of the tile's chains ended on the early active bank, and the flop that drives ``scan_out`` counts as a port register: 51.1 ps from the mean at SS, against 50.9 ps (sign-off clocks on ``tile_clock_2c``).
     - high
     - Each chain ends on the flop nearest its ``scan_out`` pin among those within 10 ps of the mean arrival (specification, Scan).
     - sign-off clocks of ``tile_route_4``; scan shift
     - passed: 0 of 171 port registers over, the farthest 27.0 ps from the mean (``tile_route_4``, ``release_1_1``)
   * - 53
     - Hold buffers could not be added after routing (row 45).
     - medium
     - The ECO routes only the new buffers' nets, with every other wire held as fixed shapes and the nets over the new cells left free (``flow/lib/eco_route.tcl``).
     - run ``top_eco_route_1``: 37 buffers, 0 router violations, 10 other nets changed, sign-off drc passed; runs ``tile_route_4`` and ``top_route_5``
     - passed: the release adds 1 hold buffer in the tile (below 12 ps) and 34 at the top (below 15 ps), and both layouts sign off (``release_1_1``)
   * - 54
     - The clock network draws 37.5% of the sustained standard-cell power (37.2 of 99.2 mW), 31 tree cells of each tile sit ahead of its clock gates and run in every window, and the tile's tree is built of ``BUFx24``.
     - medium
     - The tile's tree is built by script with ``BUFx4`` leaves and no dummy load, and only the root, the free head and repeaters and the free registers' chain run ahead of the gates (specification, Tile clock tree). The top's tree is unchanged.
     - runs ``clock_power_1`` and ``clock_power_2``
     - passed: buffers and inverters 8.29 mW in the sustained window (18.92), the clock network 30.7% of 87.21 mW, idle standard cells 3.08 mW (``clock_power_2``)
   * - 55
     - The testbench cannot show that the copy into the active bank still works with its clock ahead, since it runs on zero-delay netlists.
     - medium
     - The copy is covered by sign-off's setup and hold on the routed tile and by flat timing; the bench is locked in this release, so no timed gate-level test was added.
     - sign-off slack of ``tile_route_4``; flat timing
     - open: no timed simulation
   * - 56
     - The first bounded route on the release's top left one corner-spacing marker on M2 between a rerouted net and a held net 0.3 um beside a new buffer, which the router kept only to minimum spacing from held shapes.
     - high
     - Nets with M1 or M2 wiring within 1 um across and one row of a new cell stay free in the route (``flow/lib/eco_route.tcl``).
     - sign-off routing on ``top_route_5`` before and after
     - passed (sign-off routing, ``top_route_5`` and ``release_1_1``)
   * - 57
     - The top's setup slack at SS fell from +74.0 to +19.9 ps, on the sample inputs, whose hold is now made up by ``HB4xp67``, whose delay grows more from FF to SS than a ``BUFx2`` chain's.
     - low
     - None; setup is met with the flow's margins.
     - run ``top_route_5``
     - open: margin noted

Review of the tile clock tree
-----------------------------

The tile's clock plan (specification, Tile clock tree) was reviewed once
with the specification and the requirements alone, working the bank copy,
the scan links, the port registers, idle power, slew at TT and the
selection loop's setup from the kit's tables. Rows 58 to 65 are
that review's findings, rows 66 to 68 those of the runs that built the
tree, and rows 69 to 72 those of the top's rebuilds on the new tile.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 58
     - The four free port registers appear to hang on the clock pin behind three ``BUFx2`` and would be clocked about 155 ps before the port registers' mean at SS, with ``swap_arm`` into the swap flag 70 ps short of hold.
     - high
     - The plan's wording was wrong, not the tree: the four registers hang on the west repeater behind three ``BUFx2`` and a leaf, in place of a gate and its buffers (specification, Tile clock tree).
     - ``make clock-report`` after the tree and at global route; sign-off clocks
     - passed: 0 of 171 port registers over, the farthest 14.4 ps from the mean at SS (sign-off clocks, ``tile_route_5``)
   * - 59
     - The port registers spread wider than the plan's 30 ps window: the table bus about 25 ps after the mean and the swap flag about 30 ps before it, since no branch is balanced by load.
     - medium
     - The swap flag's gate, with one register, takes a second ``BUFx2``; the chains' first and last flops are taken near the mean; the window is stated as 40 ps.
     - ``make clock-report`` (PORTS line); sign-off clocks
     - passed: port registers -10.4 to +5.2 ps around their mean at SS after routing, 14.4 ps from the mean in sign-off (``tile_route_5``)
   * - 60
     - The selection loop's cycle budget leaves out skew between the columns' taps and leaves, about 26 ps at SS on a path from a far leaf of an outer column to a near leaf of an inner one; and the worst setup paths start at the weight copies, not at the active bank.
     - medium
     - The gated branch's registers lie within 20 ps of each other after routing; the tile keeps its 20 ps setup margin; the specification's sentence on the worst paths is corrected.
     - sign-off slack of the rebuilt tile
     - passed: setup +13.6 ps at SS; the gated branch's registers lie between 202.9 and 217.4 ps at SS after routing (``tile_route_5``)
   * - 61
     - The chain order by arrival is taken at SS, while the branches' order can turn at FF, where the wire's share is larger.
     - medium
     - The order stays at SS; hold at FF on scan links is repaired by the flow and measured by class.
     - ``make hold-class``: scan links 55 to 69 hold buffers at global route in the variants of ``tile_clock_3``
     - passed: hold +12.3 ps at FF in both modes after routing (``tile_route_5``)
   * - 62
     - The active bank's groups are not tied to the shadow words that they copy, so a word near the centre copying into a far group could lose its ordering at FF.
     - low
     - Groups cut by location were kept: taps per shadow word (variant 16 of ``tile_clock_3``) gave more hold buffers (344 against 315), because a word's registers spread over half the tile.
     - run ``tile_clock_3``
     - closed
   * - 63
     - No routing layer is named for the root run and the free head nets; on M2 and M3 the latency and TT slew would exceed the targets.
     - low
     - The estimates use M5's resistance; the routed tile's extracted latency and slew are judged by sign-off.
     - sign-off clocks of the rebuilt tile
     - passed: extracted latency 198.5 ps beside the slow view, clock slew 51.9 ps at TT (``tile_route_5``)
   * - 64
     - The specification describes two clock branches with the active bank on the free one, does not name the table bus gate's enable, and gives the setup margin as 5 ps and 20 ps.
     - low
     - Enable and clock gating now names three branches and the table bus gate's enable, and the timing budget states 20 ps for the tile.
     - reading
     - closed
   * - 65
     - The idle list leaves out the clock pins of the root gate, the active gate and the four free registers.
     - low
     - Listed (specification, Tile clock tree).
     - ``make clock-report`` (idle tree cells 0.075 mW a tile at TT)
     - closed
   * - 66
     - At FF the wires take a larger share of each clock path, so a branch fed by a long run (the active bank's gate at the clock pin, or eight taps on one head) was ahead at SS and behind its shadow word at FF: 351 copy paths under the hold margin.
     - high
     - Every branch starts at the tile's centre; each order is checked at FF as well as SS by ``make clock-report``.
     - run ``tile_clock_3`` (variants 5 to 8)
     - passed: the copy is the tile's worst hold path at FF, +12.3 ps, with the active bank 20 ps ahead of the shadow words at FF (``tile_route_5``)
   * - 67
     - The shadow bank must follow the active bank that it is copied into and not lag the table bus registers that write it, whose 64 data inputs take hold buffers at the tile's edge: with the table bus late each took two (128), with the shadow early the copy took up to 166.
     - high
     - One gate stage and one ``BUFx2`` after every free gate, and a second ``BUFx2`` after each shadow word's gate.
     - run ``tile_clock_3`` (variants 11 to 17)
     - passed: 198 hold buffers in the routed tile with the ECO's 10 (249 in release 1.1); the copy takes none, the table bus's writes into the shadow words 24 (``tile_route_5``)
   * - 68
     - The tree's cells were held as dont_touch before global_connect ran, which leaves such cells alone, so 172 of them had their supply pins on no net: sign-off grid and ir failed on the first routed tile of the new tree (variant 15).
     - high
     - The structure is tied before it is held.
     - sign-off grid and ir
     - passed: sign-off grid and ir, drop 0.24% (``tile_route_5``)
   * - 69
     - The top's port registers missed sign-off's skew (52.1 ps at SS against 50.9 ps, ``top_route_6``): the west strip's spine and trunk nets, routed on M5 beside the sample and table buses, carried twice the extracted capacitance of the east strip's over the same lengths, so the west registers came out 52 ps after the east ones, where the trim's placement estimate had them equal.
     - high
     - Every net of the top's structure ahead of the taps is routed at double spacing, and each strip's port taps are trimmed on their own (specification, Floorplan and clocking).
     - sign-off clocks (port_skew); runs ``top_route_7`` and ``top_route_8``
     - passed: 11.7 ps at SS, the strips' port registers within 1 ps (``top_route_7``); 14.6 ps at SS (``top_route_8``)
   * - 70
     - Double width and spacing on those nets left about 100 shapes on M2 that the kit allows only as rectangles, at the wide wires' junctions with the cells' pins, and detailed routing did not converge.
     - medium
     - Double spacing alone.
     - first build of ``top_route_7``, stopped in detailed routing
     - closed: the build at double spacing routed with no violation (``top_route_7``)
   * - 71
     - The top took 1,375 hold buffers (840 in release 1.1, ``top_route_6``): the flow repaired hold into the channels' port registers against 15 ps of extra uncertainty, kept for the strips' spread that row 69 removes; the ECO added 405 below 15 ps where before it only 21 endpoints were under 8 ps; and the repair after placement added 191 against ideal clocks, before the tree moved every register.
     - medium
     - 5 ps of extra uncertainty into the port registers, hold buffers from the ECO below 8 ps, and no hold repair before the tree (``flow/dem_top/place_repair.tcl``).
     - hold buffers counted in the database (``make final-checks``), sign-off slack; runs ``top_route_7`` and ``top_route_8``
     - passed: 851 (``top_route_7``), then 707 with hold +10.1 ps at FF in both modes (``top_route_8``)
   * - 72
     - Cells other than clock-tree cells and hold buffers are 207,238 over both levels against release 1.1's 207,097 (``top_route_7``): each tile holds 11 more repair buffers (long-wire and load buffers) and the top's repair after placement 45 more long-wire buffers than release 1.1's, on the placement that the corrected tile views gave.
     - low
     - A 30% slew margin at global route in place of 40%, judged at global route (``top_route_9``) and not taken.
     - final checks' cell count; runs ``top_route_7`` to ``top_route_9``
     - open: 207,243 (``top_route_8``: tile 24,841, top 8,515); the 30% margin took 71 fewer buffers at global route (``top_route_9``), still above the target; listed under Open items

Review of the calibration override
----------------------------------

The calibration override (specification, Calibration override) was
reviewed with the requirements, the specification, the interface
description and the RTL, working concrete cases through the registers, the
drivers, the resets, the scan chains and the floorplan. Rows 73 to 85 are
that review's findings, row 86 is the timing of the broadcast, and rows 87
to 99 record what the ECO's runs showed, up to its sign-off at
``top_cal_7``. Rows 73 to 99 were judged on release 1.3 (tag ``v1.3``), in
which the override was an ECO on release 1.2's top. Their bench runs were
the patched testbench's on the patched RTL, and these and the model tests in
``test_calibration.py`` passed in the design and bench checks of the ECO's
sign-off configuration (``dem_top-eco``, all twelve bench runs). The
override is now part of the design's own sources and is built by the flow
like the rest of the top, so a fix, covering run or state that names the
ECO, its layout or ``dem_top-eco`` belongs to release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 73
     - The specification and the integration notes count 84 new flops (a load pulse for each channel), but the RTL shares one ``cal_load``: 8 + 1 + 31 + 36 + 1 = 77. No document names the chain that takes them, and the scan table gives release 1.2 the first routed top's lengths.
     - medium
     - 77 flops, appended to the end of chain 35 after its last flop and ahead of its output buffer. The scan table gives chain 35 as release 1.2's length plus 77 and no length that is not recorded.
     - scan shift through every chain of the ECO's layout
     - passed: chain 35 has 474 flops on the ECO's layout and shifts clean (``top_cal_7``)
   * - 74
     - Compute reset with an enabled channel overridden: ``cal_enable`` clears at the reset's first edge, about two cycles before the reset reaches the driver, which checks ``cal_enable`` first, so the ports show the encoder's drives for up to 2 cycles between the pattern and all low. The interface put the reset first in the driver's order.
     - low
     - The interface's order no longer lists the reset. The reset is described by what the ports show (pattern, then up to 2 cycles of encoder drives on an enabled channel, then all low), within the 16-cycle rule.
     - bench run ``core_reset`` (two channels overridden at the reset)
     - passed
   * - 75
     - A ``CAL_EN`` write for channel 3 alone opens the driver gates of all eight channels for one edge, since ``cal_load`` is one wire. The documents said that a gate opens only for its own channel's change, and that the override runs no clock while nothing is written, which leaves out the clock pins of the four new gates.
     - low
     - Every driver's gate opens for one edge at each ``CAL_EN`` write or commit, and a driver whose drives do not change loads them again. The idle statement holds apart from the clock pins of the four new gates.
     - bench runs ``random``, ``enable`` and ``idle``; power ratios on the ECO's layout
     - passed in the bench; on the ECO's layout idle is 0.62% above release 1.2's (row 95, ``top_cal_7``)
   * - 76
     - With channel 2 overridden, step 3 of the calibration steps writes 0x20 to ``CAL_EN`` for channel 5 and ends channel 2's override: a ``CAL_EN`` write replaces all eight bits, where the step said it keeps the others.
     - low
     - Steps 3 and 7 read ``CAL_EN``, set or clear bit c and write it back. The interface states that a write replaces all eight bits.
     - bench runs ``registers`` and ``random`` (``CAL_EN`` read back after writes of several bits)
     - passed
   * - 77
     - A unary half staged before a compute reset: the interface said the staged half is 0 after the reset, so a ``CAL_BINARY`` write would commit a unary half of 0. The bridge reset clears only the valid bit, and the write ends with ERROR.
     - low
     - After either reset the staged half is discarded (its valid bit cleared), not 0.
     - bench run ``core_reset`` (a unary half staged before the reset, ``CAL_BINARY`` after it)
     - passed
   * - 78
     - The specification placed the register file in the west strip at about x 17 to 30 um and y 390 to 545 um. The west strip ends at x 27.08 um (1.08 + 26.0), the tiles fill x 27.08 to 143.4 um, and SRAM 0 covers x up to 17.8 um at y 434 to 476 um, so no strip holds that box, and the broadcast's length was taken from it.
     - low
     - The register file's cells sit in the west strip and the north band: release 1.2's within x 16.6 to 30.3 um and y 387 to 546 um, the new ones in the north band from x 21.5 um, where the spines' heads and the enable lines' repair buffers run east toward the drivers' strip.
     - the ECO's placement and floorplan check
     - passed: the 277 new cells of the north band lie within x 21.5 to 143.3 um and y 515.2 to 539.5 um, 45 of them beyond x 52 um (heads and repair buffers) (``top_cal_7``, layout picture)
   * - 79
     - The integration notes and the specification sent the reader to the README for release 1.3's figures, where only release 1.2's stand, and the notes quote figures of ``top_eco_1``, which reads as the calibration ECO's run.
     - low
     - No figure of release 1.3 is quoted. The notes say that ``top_eco_1`` is release 1.0's repair, that no release 1.3 figure is measured yet, and that the ECO's runs will be recorded in runs/.
     - reading
     - closed
   * - 80
     - "Within 0 ``clk_core`` cycles of completion" gives no bound to check. In the RTL the drives switch two ``clk_core`` edges after the compute side accepts the write, 8 or 9 edges after the AHB port accepts it and 10 to 14 edges before its completion.
     - low
     - The drives switch no later than the write's completion on the AHB port, while the ``clk_core`` period is at most three ``clk_ahb`` periods, with the measured edges stated.
     - every bench run that writes the override (each write's switch edge is checked between its acceptance and its completion)
     - passed
   * - 81
     - Channel 2 overridden and enabled is disabled, and ``CAL_EN`` is cleared less than 8 cycles later. The disable reaches the driver through the sequencer and the pipe, so the drives after the clear can be the encoder's drives of the last samples, where the interface said all low.
     - low
     - Both outcomes are stated. Software that needs all-low drives from the clear waits until ``STATUS`` shows the channel inactive.
     - bench runs ``enable`` and ``random``
     - passed
   * - 82
     - A channel enabled under the override starts within 16 cycles, channels enabled together at one edge, but the start cannot be seen at its ports, and the interface did not say so.
     - low
     - Stated. After the clear the drives are the reference model's from that start.
     - bench run ``enable`` (one model for each edge at which the tile may have started)
     - passed
   * - 83
     - ``STATUS`` read for an overridden channel: the documents did not say whether channel active follows ``CHAN_EN`` or the override.
     - low
     - Channel active shows the channel's own enable state, overridden or not.
     - bench run ``random`` (``STATUS`` against ``CHAN_EN`` with overrides standing)
     - passed
   * - 84
     - The specification said that no clock runs while a static pattern stands, but an enabled overridden channel's driver and tile are clocked every cycle.
     - low
     - The statement is made for disabled channels. An enabled overridden channel keeps its clocks.
     - bench run ``idle`` (override window); power ratios on the ECO's layout
     - passed in the bench; the idle window with a pattern standing draws 99.99% of idle (``top_cal_7``)
   * - 85
     - A ``CAL_BINARY`` write that ended with ERROR was said to mean a lost unary half. A narrow write also ends with ERROR and keeps the staged half, and one met by a fabric reset may already have committed.
     - low
     - All three causes are listed, and software writes both halves again in every case.
     - bench runs ``registers`` and ``ahb_reset``; model tests ``test_narrow_accesses_end_with_error`` and ``test_fabric_reset_drops_staged_half_only``
     - passed
   * - 86
     - The pattern and ``cal_load`` paths run about 660 um from the register file to channel 7's driver in one cycle, ending at the drivers' flops and clock gate enables.
     - medium
     - Repeaters along the east strip, timed at sign-off.
     - sign-off timing of the ECO's layout
     - passed: setup +4.28 ps at SS at sign-off (``top_cal_7``)

What the calibration ECO's runs showed
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - \#
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 87
     - Copying the patched netlist's cones into the start database would add 1,041 cells at the drivers and 427 at the bridge's response data, against 800 cells for the whole change.
     - high
     - The change is written by hand from the RTL's function, on the start database's registers and instances, with the synthesized names of the new flops and gates.
     - sign-off's ``equiv`` on the ECO's layout against the patched synthesis
     - passed: ``equiv`` 6 of 6 once the read-back decodes the word index alone (row 91, ``top_cal_4``)
   * - 88
     - A load pulse for each channel and a pattern held true took 847 cells at global route, 293 of them repair buffers on eight more long wires and 36 inverters.
     - medium
     - One load pulse for the eight drivers, the staged half and the pattern held inverted so that the scan flops' QN gives them true, the override ahead of reset in the driver, slew repaired after global route.
     - cell count at global route (``top_cal_1``); ``frozen`` cells added
     - passed: 750 cells added with hold buffers, ``frozen`` 7 of 7 (``top_cal_7``)
   * - 89
     - With four-fold buffers along the pattern, the routed path to channel 4 missed setup by 221 ps: 180 to 250 ps a buffer stage, and the new registers clocked 148 ps after the drivers.
     - high
     - Three 12-fold buffers along each pattern bit and the load pulse, one beside the register and one at the middle of each half of the column.
     - sign-off timing of the ECO's layout
     - passed with changed spines (row 92): setup +4.28 ps at SS (``top_cal_7``)
   * - 90
     - The bounded route left a short on M3 between a pattern wire and the fill of a VSS via stack at the same spot through two reroutes, a blockage and a move that the legalizer did not make.
     - medium
     - The cells of a net that keeps a violation are started beside its column before they are legalized, and the net may take the two layers above.
     - the ECO's route ending with no violation
     - passed with another fix (row 93): the route ends with no violation (``top_cal_3``, ``top_cal_4``)
   * - 91
     - The read-back took the write decode's register window, but the register file's read data decodes only the word index, so an access outside the window at an offset of 0x14 to 0x1C loaded zero where the RTL loads the calibration registers: 31 response bits differed in ``equiv``.
     - high
     - The read-back decodes address bits 5 to 2 alone.
     - sign-off's ``equiv`` and ``rtl`` on the ECO's layout
     - passed (``top_cal_4``)
   * - 92
     - Wires of 260 um between spine buffers on M2 to M4 passed up to 721 ps of slew at SS and left setup at -94.6 ps; one 12-fold buffer on 81 scan enable pins passed 356 ps; four new gates on one leaf took its clock slew to 63.9 ps at TT.
     - high
     - A spine buffer for each pair of channels, a second slew repair, six scan enable leaf buffers, ICGx3 gates on leaf buffers, one new gate on each sibling leaf.
     - sign-off's ``slack``, ``electrical`` and ``clocks``
     - passed with the heads moved (row 99): worst data slew 307.3 ps at SS, on a start cell's input (``top_cal_7``)
   * - 93
     - The bounded route kept one short or spacing miss to the fill of a supply via stack in every round of one session; the stage's own repair marks kept the hold ECO from a start path whose hold the rerouted nets moved to -7.4 ps.
     - medium
     - What the first route leaves is routed again in a new session with up to twelve passes; the marks are taken off before the route.
     - the ECO's route ending clean; sign-off's hold
     - passed: hold +5.25 ps at FF (``top_cal_3``, ``top_cal_4``)
   * - 94
     - Driver gated-clock nets beside new cells were routed again and moved the drivers' clock by up to 61 ps; with them held, the new wires' coupling onto the east clock spine still adds up to 16 fF and the port-register skew reads 51.5 ps against 50.9. The spines run on M5 beside that spine for about 100 um each; the layer range that the stage sets for them is not held by the incremental route.
     - high
     - The clock trunk nets below the taps keep one row and 1.08 um clear of new cells. Keep-outs of 0.6 um beside the clock structure's wires were tried and cost 51 ps of setup. Keep-outs of one spacing beside every held clock wire and every held wire with a non-default rule on M4 to M7, while the router runs (row 97).
     - sign-off's ``clocks`` (port skew)
     - passed: 17.9 ps at SS (``top_cal_6``, ``top_cal_7``)
   * - 95
     - Standard-cell power in the idle window is 3.058 mW, 1.27% above release 1.2's, against at most 1%; sustained and partial are within 0.3%.
     - medium
     - The keep-outs of row 97 keep new wires at twice the spacing from the clock nets, whose coupling the idle window pays at every edge.
     - the own power check against release 1.2
     - passed: idle 3.039 mW, +0.62% (``top_cal_6``, ``top_cal_7``)
   * - 96
     - Three corner-spacing markers, two between new wires and held clock wires with a non-default rule, which the router keeps only to the LEF's spacing, and one between two new nets at the register file (also the deck's M2.S.6).
     - medium
     - The keep-outs of row 97. Two of the three markers went with the rule's nets alone; the last, against a port tap's delay net, went once every held clock net had them.
     - sign-off's ``routing`` and ``drc``
     - passed: no marker (``top_cal_7``)
   * - 97
     - The route holds unchanged nets as fixed special wires, which it keeps only to the LEF's spacing and against which it checked no corner spacing. New wires ran at the least spacing beside the east clock spine on M5 and broke the corner spacing against held clock wires.
     - high
     - While the router runs, each held shape on M4 to M7 of a clock net or a net with a non-default rule stands inside an obstruction one spacing larger on every side, in all three sessions that route (``eco/keepouts.tcl``). The obstructions are removed before anything is written.
     - sign-off's ``clocks``, ``routing`` and ``drc``; the own power check
     - passed (``top_cal_7``)
   * - 98
     - A non-default rule of twice the spacing on the 185 spine nets, against their coupling to each other, took 47 repair buffers at global route and left 6,342 violations after the first detailed route iteration, most on M2 and M3 at the spines' pins; on M4 to M7 alone it left -14.2 ps at global route and a first iteration of over five minutes.
     - medium
     - Not kept. The heads move instead (row 99).
     - the ECO's route (``top_cal_5``)
     - closed: not kept
   * - 99
     - With the keep-outs the enable's path to channels 6 and 7 missed setup by 30.2 ps, 279 ps of it in the two INVx2 select inverters on 37 and 36 loads; the first span of a spine, about 190 um from beside the register, still passed 319.5 ps of slew into the first pair's buffer.
     - high
     - INVx6 and INVx4 select inverters; each spine's head a quarter of the way from its register toward the column.
     - sign-off's ``slack`` and ``electrical``
     - passed (``top_cal_7``)
