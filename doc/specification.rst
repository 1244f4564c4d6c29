Coffeeberry-DEM specification
=============================

Version 1.3.

The block is an eight-channel dynamic-element-matching (DEM) encoder for
mixing-mode RF-DACs, built on ASAP7 for a compute clock of 983.04 MHz. Each
channel turns one 16-bit two's-complement sample per cycle into drives for 31
unary DAC cells and 5 binary LSB cells. The channel logic is one tile,
``dem_tile``, hardened once and placed eight times. The top, ``dem_top``,
holds the tiles, four table SRAMs, an AHB-Lite register port on the fabric
clock, and the input and output pipelines. Throughput is one sample per
channel per cycle, 7.86 GS/s in all.

The ports, registers and the ordering rules at shared resources are given in
the Coffeeberry-DEM interface description. The findings of the plan's design
review, with the tests that cover them, are in the Design review.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Domain
   * - compute
     - ``clk_core``
     - 983.04 MHz
     - 1.01725 ns
     - tiles, SRAMs, pipelines, register file, table loader
   * - fabric
     - ``clk_ahb``
     - 250 MHz
     - 4.0 ns
     - AHB-Lite slave and its half of the clock-domain bridge

The compute clock is eight times 122.88 MHz and comes from the DAC sample
clock. The two clocks are asynchronous. Register and table traffic through
the clock-domain bridge works at any ratio of the two clocks, and the
testbench runs part of it with ``clk_core`` at 100 MHz. Resets are specified
at the functional clocks only, because the bridge's reset handshake is timed
for them (see Bridge reset). Setup uncertainty is 30 ps and hold
uncertainty 8 ps in every mode. Timing is signed off at SS (0.63 V, 100 C)
with 5% on-chip variation, and hold also at FF.

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1 and both clocks run at 100 MHz.

``rst_core_n`` and ``rst_ahb_n`` are asynchronous, active-low inputs. Each is
synchronized in its own domain by a ``dem_reset_sync`` and then used as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. In
``test_mode`` the synchronizer is bypassed, so that the reset pin controls the
reset directly during scan capture. The compute reset reaches every tile as
``rst_core`` through a pipeline of equal depth for all tiles, and each tile
registers it once more at its west edge.

Compute reset alone
  Every compute-domain register is reset: tiles (including their table banks
  and swap flags), feeders, drivers, the register file, the loader, the table
  write staging and the compute half of the bridge. The SRAM contents are
  kept. Samples are ignored and drives are low. While the reset is held,
  ``clk_en`` is held high to every tile so that the gated registers see the
  reset. After release every channel is disabled and not overridden, and
  clocks to the tiles stop once the disable sequence has run.

Fabric reset alone
  The AHB slave and the fabric half of the bridge are reset, and the compute
  half of the bridge is reset with them (see Bridge). The register file, the
  loader and the tiles run on with the last register values, so traffic is
  not disturbed. The staged halves of a table word and of a calibration
  pattern are discarded with the compute half of the bridge, which clears
  their valid bits. A calibration override and its committed pattern stand.

Bridge reset
  Both halves of the clock-domain bridge are reset together by either reset,
  however short or long the reset pulse is. A reset pulse must hold its pin
  low across at least one rising edge of its own clock. Each domain keeps a
  reset request register. Its own synchronized reset sets it and holds it set,
  and it clears only once that reset is low and the other domain has echoed
  the request back through a synchronizer pair. Each half is held in reset
  while its own reset, its own request or the synchronized copy of the other
  domain's request is high. A request rises only once the echo of the previous
  one has fallen, so the echo that clears a request is always its own. A reset
  that arrives while the previous echo is still high waits in a pending flag,
  which holds its own half in reset until the request can rise. The request
  registers, the pending flags and the synchronizers of the requests and their
  echoes are cleared by no reset, so the handshake always completes. A
  one-cycle reset in either domain therefore resets both halves for at least
  the round trip of the echo, and a long reset keeps the other half in reset
  for its whole length. Once a synchronized reset has been high for 7
  ``clk_ahb`` cycles (fabric) or 21 ``clk_core`` cycles (compute), its request
  is set and its pending flag cleared outright. The echo round trip takes at
  most three cycles of the other clock and four of its own (19.1 ns on the
  fabric side and 16.1 ns on the compute side at the functional clocks), so
  with both clocks running every state has reached that value by then, and
  the forcing only gives a four-state simulation a known handshake. The bound
  needs a ``clk_core`` period no longer than the ``clk_ahb`` period and a
  ``clk_ahb`` period at most 5.6 times the ``clk_core`` period, which is why
  resets are specified at the functional clocks only. With ``clk_core`` at
  18 ns the fabric request could clear on the previous echo and leave the
  port waiting for good. At power-up each reset pin must be held low for at least 10
  ``clk_ahb`` cycles with both clocks running.

AHB accesses during a reset
  While the bridge is in reset, an access on the AHB port ends with an ERROR
  response and has no effect. An access waiting on the bridge when a reset
  arrives also ends with ERROR. It has then either no effect, if the compute
  side had not performed it, or its complete effect, and software repeats
  it. The address phase of an access is captured by registers that no reset
  clears, so a transfer whose address phase falls after ``rst_ahb_n`` has
  risen but while the fabric reset is still being synchronized is answered
  with wait states and then ERROR, never with OKAY. ``ahb_hreadyout`` is high
  whenever no captured transfer waits, so it is high while ``rst_ahb_n`` is
  low, when masters issue only IDLE transfers. The slave state has no reset
  either. After three cycles of the synchronized fabric reset in which no
  transfer is taken, every state has ended in IDLE, and the state is then
  forced to IDLE so that a four-state simulation leaves the reset with it.
  At power-up the state starts unknown, so ``ahb_hreadyout`` can be low at
  first. It is high from the sixth ``clk_ahb`` edge at which ``rst_ahb_n``
  is low, within the 10 cycles for which the pin must be held.

A table write that ends with ERROR because of either reset may already have
been committed to the SRAM, since the commit is a single 64-bit write and the
acknowledge takes up to two ``clk_ahb`` cycles to return. The word is then
either entirely old or entirely new, never a mix. Software must rewrite every
word of a set whose write ended with ERROR before it loads that set.

Channel tile
------------

Data flow
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - I
     - input register
     - captures ``smp_data``, ``smp_valid``, ``smp_mark`` and ``chan_en`` at the west edge, and ``cost_weight`` in one copy for each group of eight cells, placed with the group
   * - Q1
     - requantizer
     - error-feedback sum v and the six dropped bits r
   * - Q2
     - requantizer
     - saturation, offset binary, thermometer count k and the 5 binary LSBs
   * - L1
     - cost unit, comparators
     - 31 costs from the cell states, all 465 pairwise comparisons
   * - L2
     - rank and selector
     - each cell's rank count, selection, cell state update
   * - O
     - output register
     - ``drv_unary[30:0]`` and ``drv_binary[4:0]`` at the east edge

The other inputs (``rst_core``, ``tbl_write``, ``tbl_word``, ``tbl_data``,
``tbl_busy``, ``swap_arm``) are registered at the west edge on the free clock
branch and are never cleared by ``chan_en``, so loads and arms reach a
disabled channel and a disable during a load drops no word.

A cleared stage carries k = 0 and LSBs 0, not the zero-sample code, so a
cleared pipeline drives all low.

A cycle without ``smp_valid`` is a zero sample, because the DAC must be driven
every cycle and the noise-shaping states must keep running. ``smp_mark`` is
taken only together with ``smp_valid``.

Requantizer
~~~~~~~~~~~

The requantizer truncates the 16-bit sample x to 10 bits with fixed error
feedback. The noise transfer is (1 + z^-2)^2, with zeros at a quarter of the
sample rate, where the digital IF sits:

.. code-block:: text

   v[n] = x[n] - 2 r[n-2] - r[n-4]          (17-bit signed)
   r[n] = v[n] mod 64                       (the six dropped LSBs, 0 to 63)
   y[n] = floor(v[n] / 64), saturated to -512 ... 511
   code[n] = y[n] + 512                     (10-bit offset binary)
   k[n] = code[9:5]                         (0 to 31 unary cells)
   lsb[n] = code[4:0]                       (binary LSB drives)

Only the truncation error is fed back. The saturation error is not, so the
loop stays stable on overload. The loop spans two cycles, so r[n] feeds the
sum of sample n+2. All r history is zero after reset or clear.

Cell states
~~~~~~~~~~~

Each of the 31 unary cells i holds:

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Update
   * - mismatch-shaping state w
     - 7-bit signed, saturating at -64 and 63
     - w[n] = sat(31 sel[n] - k[n] - w[n-2])
   * - transition count c
     - 5-bit unsigned, saturating at 31
     - c[n] = min(31, c[n-1] - ceil(c[n-1] / 8) + 8 t[n])
   * - drive state d
     - 1 bit
     - d[n] = sel[n]
   * - previous drive state p
     - 1 bit
     - p[n] = d[n-1], kept as the change flag d[n] xor d[n-1]
   * - active rise and fall values
     - 8 bits each, unsigned
     - copied from the shadow values at a swap
   * - shadow rise and fall values
     - 8 bits each, unsigned
     - written by the table loader

Here sel[n] is 1 when the cell is selected for sample n, and t[n] is 1 when
sel[n] differs from sel[n-1]. The mismatch-shaping state has the form
w[n] + w[n-2] = e[n], with e[n] = 31 sel[n] - k[n] the cell's share of the
code error, so the mismatch of each cell is shaped by 1 + z^-2 and nulled at
the IF, like the requantizer's noise. The state needs the value of two samples
before, which the two-cycle selection loop provides: the ranking of sample n
reads w[n-2] and the update of sample n subtracts the same value, carried
through the loop's middle register.

Cost
~~~~

The ranking of sample n uses the cell states as they stood after sample n-2
(the selection loop takes two cycles), so w, c, d and p below are w[n-2],
c[n-2], d[n-2] and d[n-3]. Each cell's cost is the sum of three unsigned
terms, each shifted right by its weight, saturated to ``COST_W`` bits:

.. code-block:: text

   steady = (d == p)
   a = 63 - w                               mismatch shaping, 0 to 127
   b = !steady ? 31 : d ? 31 - c : 31 + c   transition count, 0 to 62
   e = !steady ? 255 : d ? 255 - fall : 255 + rise
                                            timing error, 0 to 510
   cost = min(2^COST_W - 1, (a >> s_a) + (b >> s_b) + (e >> s_e))

The timing-error and transition terms are the cost of selecting the cell
against leaving it as it is. For a cell that is off, selecting it causes a
rise, so the rise value and the count are added. For a cell that is on,
selecting it avoids a fall, so the fall value and the count are subtracted.
The offsets 255 and 31 keep the terms unsigned. A busy cell that is on is
thus kept on, and a busy cell that is off is left off, which spreads switching
across the cells.

The ranking cannot see the drive of sample n-1, which is decided in the same
cycle. The drive two samples back stands in for it only while the cell is
steady (its drive did not change between samples n-3 and n-2). A cell that has
just switched gets the neutral values 31 and 255 instead. Without this rule a
cell that toggles is rewarded for repeating its state of two samples before,
and the even and odd samples lock into two different selections with that cell
switching every sample.

The shifts s_a, s_b and s_e are the fields of ``cost_weight`` (bits 3:0, 7:4
and 11:8). A shift of 9 or more removes any term. The weighted sum fits
``COST_W`` bits before saturation when the largest terms, shifted, add up to
at most 2^COST_W - 1, so saturation never hides the mismatch-shaping state:

.. list-table::
   :header-rows: 1

   * - ``COST_W``
     - Documented shifts (s_a, s_b, s_e)
     - Largest sum
   * - 5
     - (3, 4, 6)
     - 15 + 3 + 7 = 25
   * - 6
     - (2, 3, 5)
     - 31 + 7 + 15 = 53
   * - 7
     - (1, 2, 4)
     - 63 + 15 + 31 = 109

The reset value of ``cost_weight`` in the register file is the documented
setting for the chosen ``COST_W``.

Selection
~~~~~~~~~

Cell j beats cell i when cost_j < cost_i, or cost_j = cost_i and j < i. The
rank of cell i is the number of cells that beat it, and the cell is selected
when its rank is less than k[n]. Exactly k[n] cells are selected. The rank
compare is folded into each cell's carry-save count by adding -k as an
operand and taking the sign.

The loop is two cycles. L1 of sample n+1 runs in the same cycle as L2 of
sample n. The register between the loop's two cycles holds the 465 pair
results (one bit for each pair of cells, set when the lower index wins), with
k, the binary LSBs and w[n-2] beside them. Its place is chosen from placed
timing: with the comparators alone in L1 the two cycles are about equal, and
the register can move into the first levels of the count if L2 turns out
long. The next states for a selected and an unselected cell are
computed in parallel with the rank count, and the selection only multiplexes
them.

Table banks and swap
~~~~~~~~~~~~~~~~~~~~

The shadow bank is written one 64-bit word at a time. Word m (0 to 7) holds
cells 4m to 4m+3; cell 4m+j takes the rise value from bits 16j+7:16j and the
fall value from bits 16j+15:16j+8. Slot 31 (word 7, bits 63:48) is unused.

A swap copies every shadow value into the active bank. It is armed by a pulse
on ``swap_arm`` and taken by the first marked sample whose ranking follows the
arm while ``tbl_busy`` is low. ``tbl_busy`` is driven by the top from the
acceptance of a load command to the last word written, aligned with
``tbl_write``, so the copy never happens during a load. The marked sample's
own ranking uses the new values. The copy is made at the edge that moves the
marked sample from Q1 to Q2, and it is taken when, ahead of that edge, the arm
flag is set, the sample in Q1 is marked and the registered ``tbl_busy`` is
low. An arm that arrives at the same edge as a copy leaves the flag set. The
flag drives ``swap_pending``. The arm and the mark travel with fixed latency,
so the swap never moves the sample-to-drive latency.

Enable and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

The tile's clock tree has three branches. The root-gated branch holds the
input register, requantizer, cost, rank, state and output registers and
stops when ``clk_en`` is low. The free branch holds the shadow bank's eight
words, the table bus registers (gated by ``tbl_write``) and the swap flag,
each behind its own leaf gate, and four free registers, so that a table
load or a swap arm reaches a disabled channel. The active bank has a branch
of its own behind its gate, which opens only for the copy. Every gate is a ``dem_clock_gate`` whose test
enable is ``scan_en``. No operand isolation sits inside the selection loop,
because the root gate already stops it.

While the registered ``chan_en`` is low, the input register, every pipeline
and cell-state register and the output register load zero at each edge, so the
drives are all low two edges after ``chan_en`` falls at the tile port. The
table banks, the swap flag and the free-branch port registers keep their
values. The tile's reset does the same and also clears the table banks and
the swap flag. Every leaf gate's enable includes the reset, so the reset
reaches every register behind it.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``dem_ahb_slave``
     - 32-bit AHB-Lite slave, wait states while the bridge works, two-cycle ERROR response
   * - ``dem_cdc_bridge``
     - four-phase request and acknowledge between ``clk_ahb`` and ``clk_core``, with held address and data
   * - ``dem_regs``
     - channel enables and their sequencers, cost weights, table set per channel, load and swap commands, status, calibration override
   * - ``dem_table_loader``
     - reads eight words per channel from its SRAM into the tile's shadow bank
   * - ``dem_table_ram``
     - wrapper around ``fakeram_256x64``, four instances, one per channel pair
   * - feeders
     - per channel, port register at the west edge, cleared and gated with the channel
   * - drivers
     - per channel, port register at the east edge, cleared and gated with the channel, or loaded with the calibration pattern
   * - ``dem_clock_gate``, ``dem_sync``, ``dem_reset_sync``
     - wrappers around the ICG cell and the synchronizer flops

SRAM p holds channels 2p and 2p+1, 128 words each: 16 band and temperature
sets of eight 64-bit words. Channel c's set s, word m is at SRAM address
128 (c mod 2) + 8 s + m. The SRAMs are clocked by ``clk_core``.

Enable and disable sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a sequencer in the register file that drives two signals,
``chan_en`` and ``clk_en``, through pipelines of equal depth to the tile row.
The last ``clk_en`` stage sits at the tile's clock tap in the west strip.

An enable raises ``clk_en`` at the first edge after the request and
``chan_en`` at the second, from a registered copy of the request, also when
the clock still runs from a disable, so that every channel of one write starts
at the same edge. The tile's gated registers are clocked, and still clearing,
before the first sample enters. A disable lowers ``chan_en`` first; while it
is low the feeder, every tile pipeline and state register and the driver clear
synchronously, so the drives go all low within two cycles of ``chan_en`` at
the tile row. ``clk_en`` falls 8 cycles later, once the clear has been taken,
and the feeder's and driver's leaf gates stop with it. The first drive after
an enable is the one that the reference model gives from reset.

During the compute reset every ``clk_en`` stage is held high. After the reset
the sequencers run a disable, so the tile clocks stop 8 cycles after the
release. The reset pipeline to the tile plus the tile's own reset register
must stay shorter than those 8 cycles, so that every tile register has left
reset before its clock stops.

Table loads and table writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load command for channel c reads set ``TABLE_SET[c]`` from the channel's
SRAM, word 0 to 7 on consecutive cycles, and writes them into the tile's
shadow bank. The loader of an SRAM serves its two channels one at a time, the
lower channel first when both wait. The load is busy from the command's
acceptance until the last word is written, and ``tbl_busy`` covers that whole
time at the tile. The loader has priority over AHB access to the same SRAM,
so an AHB table access waits while a load to that SRAM runs.

Table writes from the AHB port pass the bridge into a 64-bit staging register
and then down a pipeline in the west strip to each SRAM. The SRAM has no byte
mask, so table writes are accepted only as 32-bit pairs to one word, lower
half first, and the upper half commits the word. Each half has a valid bit,
cleared on commit and on either reset. A narrow write, or an upper half with
no matching lower half, ends with ERROR and writes nothing.

Calibration override
~~~~~~~~~~~~~~~~~~~~

For a foreground calibration of the DAC cell arrays, software drives a
programmed 36-bit pattern onto any set of channels in place of the encoder's
output (interface description, section Calibration override at the ports).
The override acts only at the drivers, so the tiles, their timing, table
swaps and sample paths are as without it.

The register file holds four groups of registers for it, each behind a clock
gate of its own:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Gate
     - Gate opens for
     - Reset by
   * - ``cal_enable``
     - 8
     - ``u_cal_enable_gate``
     - a ``CAL_EN`` write
     - compute reset
   * - ``cal_staged``, ``cal_staged_unary_n``
     - 32
     - ``u_cal_stage_gate``
     - a ``CAL_UNARY`` or committing ``CAL_BINARY`` write
     - bridge reset (valid bit)
   * - ``cal_unary_n``, ``cal_binary_n``
     - 36
     - ``u_cal_pattern_gate``
     - a committing ``CAL_BINARY`` write
     - compute reset
   * - ``cal_load``
     - 1
     - ``u_cal_load_gate``
     - a ``CAL_EN`` or committing ``CAL_BINARY`` write, and the edge that ends the pulse
     - compute reset

The four groups hold 77 flops. Every gate also opens while its reset is
high. A ``CAL_UNARY`` write sets the valid bit ``cal_staged``, and a
``CAL_BINARY`` write commits only when it is set, copying the staged half
into ``cal_unary_n`` and the write's bits 4:0 into ``cal_binary_n`` and
clearing the valid bit. Without the valid bit the write ends with ERROR.
Like the table staging register's, the valid bit is cleared by the bridge
reset, which either reset raises. A reset therefore discards a staged half,
and a fabric reset keeps the committed pattern. The staged half and the
pattern are held inverted, because the scan flops have only an inverted
output, which then gives the true pattern to the drivers and the read-back
with no inverter.

``cal_load`` is a one-cycle pulse after every ``CAL_EN`` write and every
commit, shared by the eight drivers. Each driver's gate enable is ``clk_en``
or reset or ``cal_load``, so every driver's gate, closed or not, opens for
that one edge, and a driver whose drives do not change loads the same drives
again. One wire thus serves all eight, where one for each channel would need
seven more repeated wires down the column.

Each driver chooses its next drives in the order ``cal_enable`` (the
committed pattern), reset or disabled channel (all low) and the tile's
drives. The compute reset clears ``cal_enable`` in the register file at its
first edge, about two cycles before the reset reaches the drivers through
the channel pipes. A disabled overridden channel keeps the pattern until the
reset arrives and then drives all low. An enabled overridden channel loads
the tile's drives for up to two edges after the pattern and before all low.
Both stay within the 16 cycles in which every drive must be low.

If the bridge raises ``access_start`` for a write at edge A, the registers
change at edge A+1 and every affected driver at edge A+2, all 36 bits of
every affected channel together. No cycle mixes pattern and encoder bits or
two patterns. When the override is cleared, the driver takes what the
channel would drive without it at that edge, because the tile underneath
was never disturbed.

The register file is placed by the flow with no region of its own. In
release 1.2 its cells lay in the west strip and the north band, within
x 16.6 to 30.3 um and y 387 to 546 um. The west strip ends at x 27.08 um
(the 1.08 um inset and 26.0 um), the tiles fill x 27.08 to 143.4 um, and
SRAM 0 covers x up to 17.8 um between y 434 and 476 um. The drivers sit in
the east strip at about x 146 um, one group beside each tile from y about
16 to 510 um, on a die of 154.45 x 558.36 um. The pattern's 36 bits are
broadcast down the east strip to all eight drivers with ``cal_load``, and
each channel's ``cal_enable`` runs to its own driver. From the register
file's place in release 1.2 the longest path, to channel 7, runs about
660 um (about 130 um east and 530 um south). These are single-cycle paths
at 1017 ps with repeaters along the east strip, because the load pulse lasts
one cycle and the driver loads at the edge after the registers change. The
pattern paths end at the drivers' flops and the ``cal_load`` paths at the
drivers' clock gate enables.

Floorplan and clocking
----------------------

The tile is wide east to west, and its data flows that way: input register
and requantizer at the west, the 31 cell slices with the comparator array and
rank counts in the middle, output register at the east. Every input enters on
the west edge with ``clk_core`` at its middle, and every output leaves on the
east edge. The tile routes on M1 to M6. Its grid has M1 and M2 rails and M5
and M6 straps, and the M6 straps, at a pitch of 5.4 um (20 rows), are its
supply pins. The VSS straps sit half a pitch from the VDD straps, so that the
top's M8 straps over them can be wide.

The tile's outline follows from its synthesized area at 52% starting
utilization, with the height held to whole strap pitches and the width taking
up the rounding:

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - tile height
     - 54.0 um
     - 10 strap pitches, nearest to 2:1 for about 3,180 um2 of cells at 52%
   * - tile width
     - 116.3 um
     - core area over the height, on the site grid
   * - channel
     - 10.8 um
     - 2 strap pitches, within the 12 um limit
   * - tile pitch
     - 64.8 um
     - 12 strap pitches, so every tile's M6 straps lie under the top's M8 straps
   * - west strip
     - 26.0 um
     - 16.72 um SRAM plus its macro grid and the feeders
   * - east strip
     - 10.0 um
     - drivers
   * - north band
     - 43.2 um
     - AHB slave, bridge, register file, loader control, reset synchronizers
   * - die
     - 154.5 x 558.4 um
     - the column of eight tiles with strips, band and margins

The top is a single column of the eight tiles, tile 0 northmost. SRAM p sits
in the west strip, mirrored so that its M4 pins face east, centred on the
channel between tiles 2p and 2p+1, next to the two tiles it serves. Samples
enter on the west edge and drives leave on the east edge at each tile's row,
and the AHB, test, reset and ``clk_ahb`` pins are on the north edge. The top
routes on M1 to M7, over the tiles on M7 only, and its grid is M8 and M9, with
M1 and M2 rails and M5 to M7 straps in its own area and an M5 macro grid over
each SRAM. The 3% static drop per rail is shared as 1% in the tile and 2% in
the top, because the drops add. The supplies are fed from bumps at a 50 um
pitch per rail, and each SRAM counts 3 mW.

``clk_core`` enters on the east edge at mid-column. The top's tree is built
by script before the tree builder runs, and has two parts below a root
buffer at the port. The tile tree is a trunk through the channel between
tiles 3 and 4 to a spine in the west strip, split into a north and a south
half with repeaters, ending in one tap beside each tile's clock pin, so that
all eight tiles see the same arrival. The register tree starts behind a
chain of delay buffers and has a spine in each strip, with a general tap
and a port tap at every tile row and a tap for the north band. A port tap
drives only the clock gate of that row's feeder or driver registers, so the
432 port registers all sit behind paths of one shape. The tree builder then
builds the leaf trees below the taps and the gated nets under them, without
an insertion-delay target. After the tree, the delay chain is trimmed until
the port registers' mean arrival meets the tile's port registers, taken as
the tile's clock pin arrival plus its port registers' mean clock latency at
SS, which the tile writes beside its slow view, and a second chain ahead of the nearer strip's head
brings the two strips together. Each strip's port taps then get delay
stages until that strip's port registers meet the mean arrival of all
registers, which the port budgets count from. The channels have no rows, so
the trunk crosses them without a buffer. Every net of the structure from
the root to the taps is routed at double spacing: without a rule of its
own, the west strip's spine, beside the sample and table buses, carried
twice the capacitance of the east strip's over the same lengths on M5, and
the west port registers came out 52 ps after the east ones, where the
placement estimate that the trim reads had them equal (run
``top_route_6``). Each SRAM clock pin is connected after the
tree to a copy of the nearest register leaf buffer on the same net, so that
its 25 fF pin does not slow that leaf's registers. The register that drives
each tile's ``clk_en`` is placed beside that tile's clock tap. Before the
taps are hung, every clock gate on ``clk_core`` more than 20 um from the
middle of the registers it clocks is moved there, because the placer weighs
a gate's output net like any other: one placement put channel 7's driver
gate in the west strip, 125 um from its registers, where the nearest port
tap left those registers and channel 7's feeder 150 ps late (run
``top_route_4``). The tile's own tree is described below.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's tree is built by script from the data flow and has no cell from
the tree builder. ``clk_core`` enters at the middle of the west edge, and
the registers fill the whole 116 x 54 um. The gated branch's 1,288 registers
run west to east with the data (input register, requantizer, cell slices,
output register). The active bank's 496 registers lie over the cell slices
in the northern two thirds, each shadow word's 48 or 64 near its four cells,
and the 67 table bus registers, the swap flag and the four free registers
(``rst_core``, ``tbl_write``, ``tbl_busy`` and ``swap_arm``) along the west
edge. The tree is built from the middle of the tile outwards, so that every
branch starts from the same point after the same wire.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Place
     - Drives
   * - root
     - ``BUFx12f``
     - beside the clock pin
     - a 57 um run along the middle row to the tile's centre, where every
       branch starts
   * - gated branch
     - root gate, ``BUFx16f`` head
     - tile centre
     - four taps (``BUFx16f``), one at the middle of each 29 um column on
       the middle row
   * - active bank
     - active gate, two ``BUFx24`` heads
     - middle of the bank
     - 13 taps (``BUFx8``), each at the middle of a group of at most 40
       bank registers in its head's half, which it clocks directly
   * - free branch
     - ``BUFx12f`` head
     - tile centre, two rows up
     - a repeater (``BUFx12f``) at the middle of each half, which drives
       that half's leaf gates, each moved to the middle of its registers
       with a ``BUFx2`` after it, and a second one after a shadow word's
       gate
   * - leaves
     - ``BUFx4``
     - at the middle of their registers
     - at most 14 registers each, grouped by cutting a tap's or gate's
       registers across the longer side of their box

Each group is cut in proportion to the number of leaves that each side
will hold, so the leaves of one tap differ by at most one register. No
dummy load is used, since every leaf has its registers and no branch is
balanced by load. The swap flag's gate, with a single register, takes a
second ``BUFx2``, since its one leaf is lightly loaded and would clock the
flag early. The four free registers hang on the west repeater behind three
``BUFx2`` in place of a gate and its buffers. The tree builder is still
called by the flow's tree step, and it is given a net with a single
register, which it leaves alone.

Every gated register sees the root, the root gate, the head, a tap and a
leaf. Every table bus register sees the root, the free head, a repeater,
its leaf gate, a buffer and a leaf, so the free branch meets the gated one
without the tree builder's delay buffers, and a shadow register one buffer
more. The active bank has one stage fewer than the gated branch and three
fewer than the shadow bank,
because it is written only by the copy from the shadow bank at a swap: a
path with no logic but the synchronous clear, between gates whose clock
paths part at the tile's centre. Balanced, the copy took two thirds of the
tile's hold buffers (run ``hold_class_1``). Ahead of the shadow bank it
needs almost none. Paths from the active bank into the comparators gain
the same time for setup, although the tile's worst setup paths start at
the weight copies (Timing budget). The shadow bank is written from the
table bus registers, so it must not be much later than they are, and
their 64 data inputs each need one hold buffer at the tile's edge already.
With one gate stage and one buffer in every free path, and a second
buffer for the shadow words, the order at FF is active bank, gated branch
and table bus, shadow bank (122, 132, 133 and 145 ps at global route in
run ``tile_clock_3``). The wires take a larger share of
each path at FF, where they do not scale with the corner, so the order is
checked at FF as well as SS.

The tree aims at a mean latency of the port registers of at most 250 ps at
SS, measured from the clock pin without derate, with every port register
within 40 ps of that mean. The clock pins' slew stays under 50 ps at TT. The
estimates use the clock wire's resistance on M5, and the tree's nets are
routed by the global router like any other. In idle (root gate closed, no
table write) the root, the free head and its repeaters, the free
registers' chain, and the clock pins of every gate and of the four free
registers still run. The tree's figures after the tree and after routing
are in run ``tile_clock_3``.

Each chain is then ordered again by clock arrival at SS in steps of 5 ps, as
at the top, and its first and last flops are taken near the mean (Scan).

Scan
~~~~

Every flop is an ASAP7 scan flop, which has only an inverted output, so each
stage of a chain inverts. The chains are stitched by location after global
placement. The tile's 2,352 flops are walked along horizontal stripes of ten
rows, west to east and back, and cut into four chains of 588. The top's
compute-domain flops are walked along vertical stripes of 5.4 um and cut into
chains 32 to 36, and its fabric-domain flops form chain 37. A synchronizer's
first stage is put into its chain directly before its own second stage, so
that it drives nothing else and never ends a chain. The order by arrival
would start each of the tile's chains on its latest leaf and end it on its
earliest, and a chain's first flop takes ``scan_in`` and its last drives
``scan_out``, so both count as port registers. Each chain therefore starts
on the flop nearest its ``scan_in`` pin and ends on the flop nearest its
``scan_out`` pin among those within 10 ps of the mean arrival at SS and
outside any synchronizer.

The calibration registers (``cal_enable``, ``cal_load``, the staged half
with its valid bit, and the committed pattern) are compute-domain flops of
the top and are stitched into chains 32 to 36 like the others.

Timing budget
~~~~~~~~~~~~~

A ``clk_core`` cycle is 1017.25 ps. Setup uncertainty takes 30 ps, and a scan
flop's clock-to-output and setup take about 130 ps at SS with the 5% late
derate, which leaves about 860 ps of logic and wire per cycle. Each of the
selection loop's two cycles is designed to that figure: the costs and the
comparators in the first, the rank count, selection and state update in the
second. The tile's port budgets give 400 ps from the mean clock arrival to
each side of the tile boundary, because every tile port meets a top register
at the tile's clock tap. The top's own port budgets are the specification's:
410 ps of input delay on the samples, 510 ps of output delay on the drives,
and 1.8 ns each way on the AHB and scan ports.

Timing is repaired after the clock tree with a setup margin of 5 ps (20 ps
in the tile, derived below) and a
hold margin of 15 ps, and again at global route. Setup is repaired first
with the kit's hold buffers barred, so that no data path is buffered with a
delay cell, and hold then with ``HB1xp67`` to ``HB4xp67`` free, which the
platform bars with every other xp cell. ``HB4xp67`` delays 1.9 times as much
per unit of area as ``BUFx2`` at FF (run ``tile_clock_2``).

At the top, hold is repaired against more uncertainty than sign-off's on
three kinds of functional path. The paths into the channels' port registers
(feeders, pipes and drivers, 552 registers) take 5 ps more. In
``top_route_3`` those were the only endpoints that lost more than the
margin from global route to sign-off (79 of 5,347 at FF, by up to 19 ps):
the sample inputs, whose reference register sign-off picks at each corner
apart, and paths between the pipes, feeders and drivers of opposite strips,
and they took 15 ps more until ``top_route_6``. The strips' spread came
from the west spine's neighbours (Floorplan and clocking); with the
structure at double spacing the strips' port registers agree within 1 ps
once routed, and before the ECO no endpoint was under +9.4 ps at FF
(``top_route_7`` and ``top_route_8``). The repair after placement, which
times the clocks as ideal, repairs setup only, and the ECO on the routed
top adds hold buffers below 8 ps.
The paths into the tiles take 3 ps more, for what the tile's views leave
out (below). The paths into the SRAMs take 40 ps more, because their clock
pins join the tree after it is built and came out later once routed. The
shift paths between neighbours on a chain lose none of this, so the top
repairs hold in two passes: the functional paths with the extra uncertainty
and the scan inputs excepted, then every path with sign-off's 8 ps. In one
pass the extra 15 ps took a buffer into each of 389 scan inputs whose two
registers share a leaf net (run ``hold_class_1``).

The top is built and signed off with the tile's Liberty views, which
``write_timing_model`` writes without the derates, from an ideal edge at
every pin, and with one delay for each output, that of its longest path.
The session that writes a view therefore corrects it. The clock pin is
timed with the edge that the top's ``BUFx12f`` tap gives it, the mean over
the eight pins: 28.5, 21 and 17 ps at SS, TT and FF. Every setup and hold
arc is timed again with the derates at input transitions from 0 to 400 ps
and becomes a table over the data pin's transition, since the top's wires
bring edges of 20 to 280 ps to the tile's pins at SS. Each clocked output
gets a second arc from its shortest path, which the top takes for hold. The
delay arcs stay without derates, because the top derates them as it does
any cell's.

Against flat timing of release 1.1's layouts the corrected views read the
top's ten worst paths of each kind across the tile boundary within 5.2 ps,
and the paths through every functional data pin of the eight tiles within
7.1 ps (run ``tile_views_1``). Hold into the tiles reads from 2.0 ps
pessimistic to 1.9 ps optimistic at FF, and up to 3.7 ps optimistic at SS,
where every such path has at least 141 ps of hold slack flat. The remainder
at FF is what the views still leave out: each tile's own clock edge, which
lies between 16.1 and 18.2 ps at FF and moves a hold arc by at most 0.24 ps
for each picosecond, the interpolation between the table's transitions, and
the pin's load, which the view lumps into one capacitance where flat timing
spreads it over the tile's wire.

The extra 3 ps on the paths into the tiles is the measured 1.9 ps rounded
up, and 1 ps for the clock edge at the tile pins of a rebuilt top to lie up
to 4 ps from the views' 17 ps. A larger move of that edge calls for new
views.

``clk_ahb``'s tree is built in the same call as the compute clock's, which
balances none of its two gated branches: its 52 gated registers sat about
55 ps at FF (120 ps at SS) after its 54 free ones. Once the tree is built,
each free leaf net gets delay stages ahead of its free registers until their
mean arrival meets the gated registers' (three stages at SS in
``top_route_5``). The AHB inputs are still counted in the flow from the
earliest register of ``clk_ahb``, which no register that sign-off picks
precedes, and that register now lies within a few picoseconds of the rest.
Before the stages each AHB input took six ``BUFx2`` for hold. A second tree
call for ``clk_ahb`` alone, with its gates balanced, stops with CTS-0065 in
the same session.

On the first routed tile (run ``tile_route_2``) the
worst setup slack at SS was +16.1 ps after global placement, met with the
margin after the tree, +5.2 ps at global route and -5.1 ps once routed and
extracted, so detailed routing took 10.3 ps from the worst paths. These run
from the registered weight shifts (``shift_b``) through the cost shifter
into a comparator's ``lower_wins``. The weights are quasi-static, but a
weight written while the channel runs takes effect at the next ranking
after it reaches the tile, and a two-cycle path would let one ranking see a
cost made of old and new weight bits. The path therefore stays a
single-cycle path, and the miss is closed on the routed database by
threshold swaps. The tile's setup margin after the
tree follows from the measured loss: 10.3 ps to routing, with as much again
in reserve for a different route, gives 20 ps.

What routing leaves is repaired on the routed database by threshold swaps
between masters whose abstracts are equal (cell, pins and obstructions), which
keep every wire: setup paths under 5 ps take faster twins, drivers over 300 ps
of slew take the first faster twin that brings them under the kit's 320 ps,
and at the top hold paths under 5 ps take slower twins on their data path.
Each swap is checked against setup, slew and the hold through the cell. Hold
paths that the swaps leave under a margin then get hold buffers, 12 ps in the
tile and 8 ps at the top. The tile's worst hold paths are scan links from QN
straight into SI, which no swap can slow. The new buffers are legalized with
every old cell locked, and only their nets are routed, with every other net
held as fixed shapes and the nets over the new cells left free to move
(``flow/lib/eco_route.tcl``). A plain detailed route over the whole die
stood at 359 violations after two iterations of 20 minutes on the top (run
``top_eco_1``); the bounded route placed 37 buffers there with no violation
in five minutes (run ``top_eco_route_1``).

Latency
-------

.. list-table::
   :header-rows: 1

   * - Edge
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Register
     - top west port (feeder)
     - tile I
     - Q1
     - Q2
     - L1 (middle)
     - L2 (cell state)
     - tile O
     - top east port (driver)

The sample-to-drive latency is 8 cycles on every channel: the drive of a
sample leaves the east port register at the eighth ``clk_core`` edge, counting
the edge that captures the sample at the west port as the first. The limit is
12 cycles, and the 4 spare cycles are kept for timing fixes. The binary LSBs
are delayed through L1 and L2 to stay aligned. A swap changes no stage, so the
latency is the same before and after it.
The calibration override changes no stage either. It replaces a channel's
drives at the driver while it stands.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Sign-off ceiling
   * - ``dem_tile``
     - 22,000 cells
     - 44,000
   * - ``dem_top`` own logic
     - 9,000 cells
     - 18,000
   * - total
     - about 185,000 placed cells and four SRAMs
     -

About 2,200 flops per tile: 31 cells of states, active and shadow tables (992),
the loop's middle register, and the pipeline. ``COST_W`` is the one sizing
parameter.

Power
-----

The block's sustained power is 109.2 mW at TT (0.70 V, 25 C). Standard cells
draw 97.20 mW of it (96.93 mW dynamic and 0.27 mW leakage), and each of the
four SRAMs is counted at 3 mW. The SRAM share is an estimate, because the
SRAM model is typical only and has no usable power data. The standard-cell
figure comes from the testbench's sustained run on the routed netlists of
both levels with their SPEF, over the vector case from its 64th sample to its
last (2,936 ``clk_core`` cycles with all eight channels enabled). Glitches
are not counted, because the simulation has no cell delays. In this window
the tiles draw 93.40 mW together (8.98 to 13.25 mW by channel), and the
top's own cells draw 3.80 mW. The clock network (tree buffers with the
nets they drive, clock gates and the registers' internal power) draws
37.25 mW of the 97.20, 38.3%.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (cycles)
     - Dynamic (mW)
     - Leakage (mW)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Total (mW)
     - Of sustained
   * - sustained
     - 2,936
     - 96.93
     - 0.27
     - 97.20
     - 12.0
     - 109.20
     - 100%
   * - partial (channels 0 to 3)
     - 1,936
     - 47.80
     - 0.32
     - 48.12
     - 12.0
     - 60.12
     - 49.5%
   * - idle (all channels disabled)
     - 936
     - 5.76
     - 0.37
     - 6.13
     - 12.0
     - 18.13
     - 6.3%

The ratios are on standard-cell power: 6.3% at idle (at most 15%) and 49.5%
with four channels (at most 58%). These figures are from run
``release_1_1``, on the layouts of ``tile_route_4`` and ``top_route_5``.

With the tile's tree built by script (layouts of ``tile_route_5`` and
``top_route_8``, run ``release_1_2``) the standard cells draw 86.87 mW in
the sustained window, 41.39 mW in the partial one and 3.02 mW in idle, so
the ratios are 3.48% and 47.65%. The clock tree's buffers and inverters
draw 8.25 mW of the sustained figure, and the clock network 26.70 mW,
30.7%.

The tile's sign-off power check reports 3.7 mW, because it averages channel 0
over the whole run from reset. The vector case fills less than a quarter of
that run, and the register writes and table loads before it run with the
tile's root clock gate closed, at 0.87 mW. Over the same window the two
methods agree within 1%. The idle and partial ratios are taken on
standard-cell power over the windows of the idle and partial runs.

Apart from the clock pins of its four gates, the calibration override adds
no clock that runs while nothing is written. Every register of the override
is behind one of those gates, which opens only for a write or a reset (and,
for ``cal_load``, the edge that ends the pulse). Each ``CAL_EN`` write and
each commit opens every driver's gate for one edge, whichever channels it
changes. Between such writes a disabled channel's driver and tile stay
stopped while a static pattern stands. An enabled channel's tile and driver
are clocked every cycle, overridden or not. On the top built by the flow
(``power_scope_1``) the standard cells draw 86.99 mW sustained, 41.46 mW
partial and 3.047 mW idle, and the idle window with channel 4 disabled and
overridden by a standing pattern draws 3.047 mW, 99.99% of idle.

RTL freeze
----------

The RTL is frozen with ``COST_W`` at 6. The bench reaches every line and
branch of both levels. Two changes were made after the freeze, each called
for by a run or a review and named in its commit and run record: the AHB
slave's state keeps its binary code, because one-hot recoding hung the
gate-level workload from an all-zero start (run ``top_route_1``), and the
slave's state and the bridge's reset requests take a known value once a
reset has been held long enough, so that a four-state simulation of the
netlist leaves the reset with every control output known. Neither changes
the behaviour at the ports. Two later changes to the register file meet
rules of the interface description that it had missed at slow compute
clocks: the enable sequencer takes ``chan_en`` from a registered copy of the
request (Enable and disable sequence), and the swap-pending window is counted
for each channel. A change to the function that is asked for as an
ECO leaves the frozen RTL and flow scripts as they are, so that make
rebuilds the frozen database, and is a script on that database with any RTL
or test change as a patch. Release 1.3's calibration override was made that
way, and it is now part of the sources (Version 1.3).

``COST_W`` was chosen at the first synthesis, where widths of 5, 6 and 7 gave
20,909, 22,275 and 23,542 tile cells without buffers and ties, and 6 came
nearest the planned 22,000. The tile has since grown by the steady-drive
state and the per-group register copies, and synthesizes to 25,782 cells
(23,384 without buffers and ties), within the 44,000 ceiling. A width of 5
might now come nearer 22,000, but it would shorten the cost's range for no
gain in timing, which the tile meets at 6, so the width stays.

Version 1.3
-----------

Release 1.3 (tag ``v1.3``) added the calibration override (Calibration
override) to release 1.2's final top as an ECO. Its layout was built from
commit 5ab939a (run ``top_cal_7``, release run ``release_1_3``), and the
ECO's scripts, patch and sign-off configuration, which stay in the tree, run
only at that commit. The override is now part of the design's RTL,
reference model and testbench. The top is synthesized and laid out with it
by the flow like the rest of its logic and is signed off with the top's own
configuration, and the tile is unchanged. Release 1.2's top is rebuilt from
the checkout of tag ``v1.2``. Run ``top_regs_1`` is the first top built
this way. It meets setup at SS by 13.3 ps, on a path from ``CAL_EN`` to
channel 7's driver, and hold at FF by 10.6 ps. The top's other runs
named in this specification are of release 1.2's top or of the ECO.
