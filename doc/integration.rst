Coffeeberry-DEM integration notes
=================================

``dem_top`` is the dynamic-element-matching encoder of the eight transmit
chains. It is placed between the digital up-converters, which abut its west
edge, and the DAC retiming latches, which face its east edge across the
analog boundary. Every ``clk_core`` cycle each channel takes one 16-bit
sample and drives 31 unary and 5 binary LSB cells, 8 cycles later on every
channel. Software reaches the block through a 32-bit AHB-Lite slave on the
fabric clock at the north edge. Inside, eight copies of the channel tile
``dem_tile`` are stacked in one column with four table SRAMs in the west
strip. Function, floorplan and clocking are given in the Coffeeberry-DEM
specification, and every port and register in the Coffeeberry-DEM interface
description.

Outline and pins
----------------

The figures are read from the layouts of the first pass, the top's of run
``top_route_1`` and the tile's of run ``tile_route_2``. The outline, pins and
supply straps of both levels are unchanged in ``top_eco_1`` and
``tile_route_3``. Coordinates are in um from the lower left corner. Pins are
0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, whose track pitch is
0.048 um.

==================  ==============================  ===========================
Item                ``dem_top``                     ``dem_tile``
==================  ==============================  ===========================
die                 154.45 x 558.36                 116.316 x 54.0
core inset          1.08 on every side              0.54 west and east, 0.27
                                                    north and south
signal pins         M4 west and east, M5 north      M4 west and east
signal routing      M1 to M7                        M1 to M6
supply pins         M9                              M6
==================  ==============================  ===========================

=====  ============================================  ==============
Edge   Pins of ``dem_top``                           Spacing (um)
=====  ============================================  ==============
west   samples, 18 per channel in its tile's row     about 2.07
east   drives, 36 per channel level with the         1.296 to 1.344
       tile's drive pins, and ``clk_core``
north  scan, test, resets, ``clk_ahb``, AHB port     0.864 to 0.912
south  none
=====  ============================================  ==============

On the north edge ``scan_in[k]`` and ``scan_out[k]`` come in turn from the
west for k = 0 to 37 (x 1.548 to 68.316), then ``scan_en``, ``test_mode``,
``rst_core_n``, ``rst_ahb_n`` and ``clk_ahb`` (69.228 to 72.780), then the AHB
port (73.644 to 152.892). Tile 0 is northmost. From north to south a channel's
west pins are ``smp_valid``, ``smp_mark`` and sample bits 0 to 15, and its
east pins are unary bits 0 to 30, then binary bits 0 to 4. The sample pins
stay at least 1.08 um clear of the height of the SRAM beside the tile, which
sits against the west core edge (x 1.08 to 17.80).

=======  ==================  ===================  ===================
Channel  Tile row (y)        Sample pins (y)      Drive pins (y)
=======  ==================  ===================  ===================
0        460.08 to 514.08    477.804 to 513.036   467.340 to 513.420
1        395.28 to 449.28    396.300 to 431.580   402.540 to 448.620
2        330.48 to 384.48    348.204 to 383.436   337.740 to 383.820
3        265.68 to 319.68    266.700 to 301.980   272.940 to 319.020
4        200.88 to 254.88    218.604 to 253.836   208.140 to 254.220
5        136.08 to 190.08    137.100 to 172.380   143.340 to 189.420
6        71.28 to 125.28     89.004 to 124.236    78.540 to 124.620
7        6.48 to 60.48       7.500 to 42.780      13.740 to 59.820
=======  ==================  ===================  ===================

The LEF view obstructs every layer that the block uses over its whole
outline, so no chip wiring crosses the block.

Abutment and port budgets
-------------------------

The budgets are the specification's (section Timing budget), in the
functional mode at SS with 5% on-chip variation. Each is counted from the
mean clock arrival at the block's own port registers, with the minimum at 0.
Sign-off assumes a ``BUFx2_ASAP7_75t_R`` driving every input.

======================================  ============  ================  =====
Ports                                   Clock         Budget (max)      Load
======================================  ============  ================  =====
``smp_data``, ``smp_valid``,            ``clk_core``  410 ps input
``smp_mark``
``drv_unary``, ``drv_binary``           ``clk_core``  510 ps output     10 fF
AHB inputs                              ``clk_ahb``   1.8 ns input
``ahb_hreadyout``, ``ahb_hrdata``,      ``clk_ahb``   1.8 ns output     5 fF
``ahb_hresp``
``scan_in[36:0]``, ``scan_out[36:0]``   ``clk_core``  1.8 ns each way   5 fF
``scan_in[37]``, ``scan_out[37]``       ``clk_ahb``   1.8 ns each way   5 fF
======================================  ============  ================  =====

The scan budgets apply in shift. The up-converters and the retiming latches
must be clocked later than the block's clock pins by its insertion delay (see
Clocks). The up-converters deliver a sample on every channel in every cycle
with no backpressure. A cycle with ``smp_valid`` low is a zero sample, and
``smp_mark`` counts only together with ``smp_valid``. All-low drives are the
off state of the cell arrays, not the zero-sample code (interface description,
section Enable and disable at the ports). The latency is the same on every
channel and a table swap does not change it (specification, section Latency).

Clocks
------

============  ==========================  ===========  =======
Clock         Pin                         Functional   Shift
============  ==========================  ===========  =======
``clk_core``  east edge, M4, y 260.268    983.04 MHz   100 MHz
``clk_ahb``   north edge, M5, x 72.780    250 MHz      100 MHz
============  ==========================  ===========  =======

``clk_core`` is eight times 122.88 MHz, derived from the DAC sample clock,
and enters in the channel between tiles 3 and 4. ``clk_ahb`` is asynchronous
to it, and every crossing goes through the clock-domain bridge. Sign-off
holds 30 ps of setup and 8 ps of hold uncertainty on every clock, and the
sources' jitter must fit in those figures. Both clocks must run whenever a
reset is held, because each reset acts through a synchronizer. ``clk_ahb``
may stop while no transfer waits and neither reset is held. In shift the
two clocks can come from separate sources, since every chain stays in one
domain.

Figures from the run named; later runs are recorded in runs/.

============================================  ================  ===============
Figure at SS                                  ``tile_route_3``  ``top_eco_1``
============================================  ================  ===============
mean ``clk_core`` arrival at the registers    331 ps            573 ps
port registers from the mean (func)           16.5 ps           35.1 ps
clock slew at TT, worst                       23.8 ps           53.8 ps
============================================  ================  ===============

The top's tree is the scripted trunk, spines and taps described in the
specification (Floorplan and clocking). The mean ``clk_ahb`` arrival at the
top's registers is 149 ps at SS (``top_eco_1``).


Resets
------

``rst_core_n`` and ``rst_ahb_n`` are asynchronous and active low. Each reaches
only the first stage of its own synchronizer, so neither needs a timing
relation to either clock. With ``test_mode`` at 1 the synchronizers are
bypassed and the pins drive the resets directly.

``rst_core_n`` alone resets every compute-domain register, the tiles' table
banks and swap flags included, and the clock-domain bridge, and it keeps the
SRAM contents. Every drive is low within 16 ``clk_core`` cycles of its falling
edge. After release every channel is disabled and the tile clocks stop 8
cycles later. ``rst_ahb_n`` alone resets the AHB slave and both halves of the
bridge, while the register file, the loader and the tiles run on with the
last register values, so samples and drives are not disturbed. A
calibration override stands through it, and only a staged ``CAL_UNARY``
half is lost.

The two resets can be asserted and released in either order, alone or
together, since either one resets both halves of the bridge through a
handshake that always completes (specification, section Bridge reset). At
power-up each reset pin must be held low for at least 10 ``clk_ahb`` cycles
with both clocks running. While ``rst_ahb_n`` is low, masters issue only IDLE
transfers. An access that meets a reset ends with ERROR, with either no effect
or its complete effect, and software repeats it. In the first cycle after a
reset ends an access either completes normally or ends with ERROR and no
effect. A table write that ends with ERROR because of a reset may already be
in the SRAM, so software rewrites the whole set before loading it.

Software sequences
------------------

The registers, and the outcome where requests meet, are given in the
interface description (sections Register map and Where requests meet).
Cycles are ``clk_core`` cycles from the completion of the AHB write.

===========  ========================================  ========================
Sequence     Writes for channel c                      Done when
===========  ========================================  ========================
enable       1 to bit c of ``CHAN_EN``                 ``STATUS`` bit c is 1,
                                                       within 16 cycles
disable      0 to bit c of ``CHAN_EN``                 drives all low within
                                                       8 cycles
table write  two 32-bit writes a word to the table     the upper half commits
             window, lower half first                  the word
load         set s to field c of ``TABLE_SET``, then   ``STATUS`` bit 8 + c
             1 to bit c of ``LOAD``                    clears
swap         after the load, 1 to bit c of             ``STATUS`` bit 16 + c
             ``SWAP_ARM``                              clears
pattern      ``CAL_UNARY``, then ``CAL_BINARY``        the ``CAL_BINARY`` write
                                                       completes
override     ``CAL_EN`` read, bit c set, written back  the write completes
return       ``CAL_EN`` read, bit c cleared, written   the write completes
             back
===========  ========================================  ========================

Set s, word m of channel c is word 128 (c mod 2) + 8 s + m of SRAM c / 2
(specification, section Top). After an enable the drives are the reference
model's from reset. A disable keeps the table banks and a pending swap, and a
disabled channel can be loaded. A swap is taken by the channel's next marked
sample, so the up-converter marks the first sample of the new table, and a
disabled channel sees no marks.

Calibration
-----------

A foreground calibration measures the DAC cells' current with a programmed
pattern on a channel's drives in place of the encoder's (interface
description, section Calibration override at the ports). One step on
channel c runs as follows:

1. Disable channel c (0 to bit c of ``CHAN_EN``), or leave it enabled. The
   override wins either way. A disabled channel's tile and driver clocks
   stop, and an enabled channel's keep running under the override.
2. Write ``CAL_UNARY`` with the unary cells in bits 30:0, then
   ``CAL_BINARY`` with the binary LSB cells in bits 4:0. The second write
   commits both halves.
3. Read ``CAL_EN``, set bit c and write the value back. A ``CAL_EN`` write
   replaces all eight bits, so a write of bit c alone would end the override
   of every other channel.
4. Wait until the write completes on the AHB port. The drives show the
   pattern no later than that, under the clock condition of the interface
   description (section Calibration override at the ports).
5. Measure.
6. For the next pattern, write ``CAL_UNARY`` and ``CAL_BINARY`` again.
   Every overridden channel takes it at one edge, no later than the
   ``CAL_BINARY`` write's completion.
7. Read ``CAL_EN``, clear bit c and write the value back. The channel then
   drives all low if it is disabled, or the encoder's drives, and an enable
   that follows starts it as usual.

The pattern is written before ``CAL_EN``, because an overridden channel
drives whatever pattern is committed (all low after a compute reset). One
pattern serves every overridden channel, so channels that need different
patterns are calibrated in turn. ``STATUS`` bit c shows the channel's own
enable state throughout. A channel enabled while it is overridden starts
underneath at an edge that its ports do not show. A channel disabled less
than 8 cycles before step 7 can show the encoder's drives of its last
samples after the clear, so where the drives must be all low from the
clear, software waits until ``STATUS`` bit c reads 0 before step 7.

A fabric reset loses a staged ``CAL_UNARY`` half but keeps ``CAL_EN``, the
committed pattern and the drives, so after it software writes both halves
again. A ``CAL_BINARY`` write ends with ERROR when no unary half is staged,
when it is not a 32-bit access (the staged half is then kept), or when a
fabric reset meets it (it may then have committed, and the pattern is the
old or the new one). In every case software writes both halves again. A
compute reset ends every override. Before its drives go low, an overridden
channel keeps the pattern, or if it is enabled shows the encoder's drives
for up to 2 cycles. Afterwards ``CAL_EN`` and the pattern read 0, a staged
half is discarded and every channel is disabled.

Supply
------

The top's supply pins are vertical M9 straps 1.6 um wide over the core height
(y 1.071 to 557.289), 14 for each net. The VDD straps start at
x = 2.28 + 10.8 k, and each VSS strap lies 5.4 um east of a VDD strap. Below
them, horizontal M8 straps 1.6 um wide repeat every 5.4 um for each net (VDD
centred at y = 2.247 + 5.4 k, VSS 2.7 um above) and land on the M6 strap pins
of every tile. The tile's pins are horizontal M6 straps 0.288 um wide, ten
for each net, VDD centred at y = 1.167 + 5.4 k and VSS 2.7 um above.

The M9 straps are fed from bumps at a pitch of 50 um for each rail. The
static drop is at most 3% on each rail, shared as 1% in the tile and 2% in
the top because the drops add. The analysis holds each rail at the supply
along its M9 pins, so the drop from the bumps to those pins is in neither
share. Each SRAM is counted at 3 mW. The tile's drop was 0.43%
(``tile_route_3``) and the top's 0.52% (``top_eco_1``).

Scan
----

Every flop is an ASAP7 SDFH scan flop, which has only an inverted output, so
every stage of a chain inverts, and a chain of odd length inverts from
``scan_in`` to ``scan_out``. Patterns must allow for both. While the chains
shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 100 MHz and
the reset pins are held high. ``scan_en`` is also the test enable of every
clock gate. Only the functional and shift modes are timed. The tiles'
lengths were traced in run ``own_checks_1``, where a random stream shifted
through every chain gave SCAN PASS, and the top's in run ``top_regs_1``.

=========  ============  ====================================  ===========
Chains     Clock         Flops                                 Length
=========  ============  ====================================  ===========
0 to 31    ``clk_core``  tile c, in chains 4c to 4c + 3        588
32 to 36   ``clk_core``  the top's compute domain, the         417 or 418
                         calibration registers included
37         ``clk_ahb``   the top's fabric domain               106
=========  ============  ====================================  ===========

The flow cuts the top's compute-domain flops into five chains whose lengths
differ by at most one (417, 418, 417, 418 and 418).

Hand-off views
--------------

``make handoff`` writes, for each level, the GDS (the top's with the tiles'
layout merged), the LEF abstract, Liberty at SS, TT and FF with VDD and VSS
as supply pins, the netlist with and without supply pins, the SPEF and the
SDC of each mode, with a manifest that names the commit and the database.
The Liberty views are the flow's own, with the supply pins added, so the top
is built and signed off with the views that are handed over. They come from
OpenROAD's ``write_timing_model`` and are corrected in the session that
writes them, as the specification's Timing budget describes. The setup and
hold arcs carry the 5% on-chip variation of the functional constraints as
tables over the data pin's transition, the tile's clock pin is timed with the
edge that the top drives (28.5, 21 and 17 ps at SS, TT and FF), and each
clocked output has a second, shorter arc from its shortest path for hold.
The delay arcs are nominal, and a chip's own derates apply to them as to any
cell. Where a chip drives the tile's clock pin with another edge, a hold
requirement into the tile moves by up to 0.24 ps for each picosecond at FF.

``make handoff-boundary`` times the top's ten worst paths of each kind across
the tile's edge with the tile's view and flat, with the tile's netlist and
SPEF. On release 1.1's layouts the views read them as follows (view less
flat, in ps, so that a positive figure is optimistic; run ``tile_views_1``).

======  ============  ================  ==================  ===============
Corner  Check         Release 1.1       Release 1.1         Corrected
                      flow views        hand-off views      views
======  ============  ================  ==================  ===============
SS      setup into    +32.6 to +113.4   +13.4 to +87.9      +3.4 to +5.2
SS      setup out     +3.7 to +4.3      +3.7 to +4.3        -3.6 to -3.0
SS      hold into     -16.3 to +14.2    -40.4 to -5.8       -2.5 to +2.2
SS      hold out      +17.3 to +17.9    +17.3 to +17.9      +3.7 to +4.1
FF      setup into    +21.2 to +80.1    +6.0 to +66.3       +1.2 to +3.6
FF      setup out     +1.1 to +1.9      +1.1 to +1.9        -1.5 to -0.7
FF      hold into     -1.1 to +11.6     -13.3 to -1.7       -1.1 to +0.8
FF      hold out      +9.4 to +9.9      +9.4 to +9.9        +1.2 to +1.7
======  ============  ================  ==================  ===============

Timed through every functional data pin of the eight tiles, the corrected
views read setup into the tiles within +7.1 ps at SS and hold into them
from -2.0 to +1.9 ps at FF.

On the tile with the scripted clock tree (``tile_route_5``) and the top
built on its views (``top_route_8``), ``make handoff`` followed by ``make
handoff-boundary`` gave these largest differences, view less flat, in ps:

======  ==========  =========  ==========  =========
Corner  setup into  setup out  hold into   hold out
======  ==========  =========  ==========  =========
SS      +6.0        -4.6       -3.9        +4.8
FF      +3.1        -2.0       -1.8        +2.2
======  ==========  =========  ==========  =========

No path across the tile's edge differs by more than 10 ps, and hold into
the tiles reads at most 1.8 ps pessimistic at FF, inside the 3 ps of extra
hold uncertainty that the top repairs with (specification, Timing budget).
The tile's views are each written in a session with one corner loaded.

Table SRAM model
----------------

The four SRAMs are ``fakeram_256x64`` macros of 16.72 x 42.0 um, mirrored so
that their M4 pins face the tiles. The model is an abstract only, and the
top's GDS holds an empty cell for it, to be replaced by the memory's own
layout. Its timing view is typical only (0.7 V, 25 C), so the constraints
derate it by 10% instead of 5% at every corner. It has no usable power data,
so each SRAM is counted at 3 mW. Every figure that rests on this model is an
estimate.

Releases 1.2 and 1.3
--------------------

Release 1.3 (tag ``v1.3``) added the calibration override to release 1.2's
top as an ECO, whose layout was built from commit 5ab939a. Its figures are
from its release run (``release_1_3``) and in the README's version 1.3
table. The override is now part of the design's sources, and the top is
built with it by the flow, with the tile unchanged. Release 1.2's top is
rebuilt from the checkout of tag ``v1.2``. The override adds no port, so
the outline, pins and supply straps above are unchanged by it. Every figure
in these notes is from the run that it names, on layouts up to release 1.2
(``top_eco_1`` is release 1.0's hold and slew repair, not the calibration
ECO).

Open items
----------

Both levels pass sign-off on the layouts of release 1.2 (``release_1_2``),
and ``signoff/pending`` is empty. What remains open for integration:

- The SRAM model is typical only and has no power data; the SRAM's share
  of power and IR drop is an estimate.
- Version 1.0 is released at commit 13064ff (tag ``v1.0``): one clean
  ``make signoff`` there rebuilt the layouts of the runs named above byte
  for byte, and both levels passed sign-off with the release bars
  (``release_1_0``). A later clean ``make signoff`` on another machine
  gave the same verdicts and figures (``release_1_0_rerun``).
- Version 1.1 (tag ``v1.1``) and version 1.2 (tag ``v1.2``) are released
  the same way (``release_1_1``, ``release_1_2``). Release 1.2's run was
  one clean clone of commit f5edac0, with nothing changed while it ran.
- The cells other than clock tree and hold buffers are 146 above release
  1.1's count, a target of version 1.2 that is missed (``release_1_2``).
- Version 1.3, the calibration ECO on release 1.2's top, is released the
  same way as 1.2, from one clean clone of commit 5ab939a (tag ``v1.3``,
  ``release_1_3``). Its layout passed sign-off with port-register skew
  17.9 ps and idle power 0.62% above release 1.2's (``top_cal_7``).
- The top built by the flow with the calibration override and the
  register-file repairs passed sign-off on both levels (``top_regs_1``),
  and has had no release run.
