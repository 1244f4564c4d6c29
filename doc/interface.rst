Coffeeberry-DEM interface
=========================

This is what is seen at the ports and registers of ``dem_top`` and of the
channel tile ``dem_tile``. Function and timing inside the channel are in the
Coffeeberry-DEM specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     -
     - east, mid-column
     - compute clock, 983.04 MHz
   * - ``clk_ahb``
     - in
     -
     - north
     - fabric clock, 250 MHz
   * - ``rst_core_n``
     - in
     - async
     - north
     - compute reset, active low
   * - ``rst_ahb_n``
     - in
     - async
     - north
     - fabric reset, active low
   * - ``smp_data[127:0]``
     - in
     - ``clk_core``
     - west
     - channel c in bits 16c+15:16c, two's complement
   * - ``smp_valid[7:0]``
     - in
     - ``clk_core``
     - west
     - sample valid; a cycle without it is a zero sample
   * - ``smp_mark[7:0]``
     - in
     - ``clk_core``
     - west
     - marks the sample that takes an armed table swap; counts only with ``smp_valid``
   * - ``drv_unary[247:0]``
     - out
     - ``clk_core``
     - east
     - channel c in bits 31c+30:31c, one bit a unary cell
   * - ``drv_binary[39:0]``
     - out
     - ``clk_core``
     - east
     - channel c in bits 5c+4:5c, binary LSB cells
   * - ``ahb_hsel``
     - in
     - ``clk_ahb``
     - north
     - slave select
   * - ``ahb_haddr[15:0]``
     - in
     - ``clk_ahb``
     - north
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - ``clk_ahb``
     - north
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - ``clk_ahb``
     - north
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - ``clk_ahb``
     - north
     - 0 byte, 1 halfword, 2 word
   * - ``ahb_hwdata[31:0]``
     - in
     - ``clk_ahb``
     - north
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - ``clk_ahb``
     - north
     - bus ready, from the interconnect
   * - ``ahb_hreadyout``
     - out
     - ``clk_ahb``
     - north
     - this slave's ready
   * - ``ahb_hrdata[31:0]``
     - out
     - ``clk_ahb``
     - north
     - read data
   * - ``ahb_hresp``
     - out
     - ``clk_ahb``
     - north
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - static
     - north
     - 1 in ``shift``
   * - ``test_mode``
     - in
     - static
     - north
     - 1 in ``shift``; bypasses the reset synchronizers
   * - ``scan_in[37:0]``
     - in
     - see below
     - north
     - scan chain inputs
   * - ``scan_out[37:0]``
     - out
     - see below
     - north
     - scan chain outputs

Scan chains 4c to 4c+3 are tile c's four chains. Chains 32 to 36 are the
top's compute-domain chains and chain 37 its fabric-domain chain. Every chain
is in one clock domain. In the RTL the scan outputs are tied low; the chains
are stitched after placement.

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not ports, because the
slave does not use them.

Tile ports
----------

Every tile input enters on the west edge, with ``clk_core`` at the middle of
that edge, and every output leaves on the east edge. All are on ``clk_core``.
Each functional input except ``clk_en`` is registered at the tile's west edge.
``scan_en`` goes straight to the scan flops and the clock gates' test enables.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - compute clock
   * - ``rst_core``
     - in
     - synchronous reset, active high
   * - ``clk_en``
     - in
     - enable of the tile's root clock gate, from a top register at the tile's clock tap
   * - ``chan_en``
     - in
     - channel enable; low clears the pipeline and cell states
   * - ``smp_data[15:0]``, ``smp_valid``, ``smp_mark``
     - in
     - sample from the top's feeder
   * - ``cost_weight[11:0]``
     - in
     - shifts s_a (3:0), s_b (7:4), s_e (11:8)
   * - ``swap_arm``
     - in
     - one-cycle pulse that arms a table swap
   * - ``tbl_write``
     - in
     - writes ``tbl_data`` into shadow word ``tbl_word``
   * - ``tbl_word[2:0]``
     - in
     - shadow word, cells 4m to 4m+3
   * - ``tbl_data[63:0]``
     - in
     - rise and fall bytes of four cells
   * - ``tbl_busy``
     - in
     - high from a load command's acceptance to its last ``tbl_write``; no swap is taken while it is high
   * - ``scan_en``
     - in
     - scan shift enable and clock-gate test enable
   * - ``scan_in[3:0]``
     - in
     - scan chain inputs
   * - ``drv_unary[30:0]``, ``drv_binary[4:0]``
     - out
     - cell drives
   * - ``swap_pending``
     - out
     - an armed swap has not been taken yet
   * - ``scan_out[3:0]``
     - out
     - scan chain outputs

AHB-Lite port
-------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high in the address phase. IDLE and BUSY transfers get a
zero-wait OKAY. Every other transfer crosses the bridge to the compute
domain, and the data phase holds ``ahb_hreadyout`` low until the compute side
has answered. An ERROR response takes two cycles: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. ``ahb_hresp`` is low during wait
states. Read data is valid in the last cycle of the data phase.

A transfer ends with ERROR, and has no effect, when:

- its address is not naturally aligned for ``ahb_hsize``, or ``ahb_hsize`` is
  more than 2;
- it is to the register window and is not a 32-bit access;
- it is to an address that no register or table word occupies;
- it is a write to a read-only register;
- it is a table write that is not a 32-bit access, or an upper half with no
  staged lower half of the same word;
- it is a ``CAL_BINARY`` write with no staged ``CAL_UNARY`` half;
- the bridge is in reset when the transfer is taken, or the reset arrives
  while the transfer waits on the bridge.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CHAN_EN``
     - RW
     - 0
     - bit c requests channel c enabled
   * - 0x0004
     - ``LOAD``
     - W, reads 0
     - 0
     - writing 1 to bit c starts a load of ``TABLE_SET`` field c into channel c
   * - 0x0008
     - ``SWAP_ARM``
     - W, reads 0
     - 0
     - writing 1 to bit c arms a table swap on channel c
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 channel active, 15:8 load busy, 23:16 swap pending
   * - 0x0010
     - ``TABLE_SET``
     - RW
     - 0
     - bits 4c+3:4c, the table set of channel c
   * - 0x0014
     - ``CAL_EN``
     - RW
     - 0
     - bit c puts channel c under the calibration override
   * - 0x0018
     - ``CAL_UNARY``
     - RW
     - 0
     - bits 30:0, unary cells of the calibration pattern. A write stages them, and a read returns the committed half.
   * - 0x001C
     - ``CAL_BINARY``
     - RW
     - 0
     - bits 4:0, binary LSB cells of the calibration pattern. A write commits the pattern, and a read returns the committed half.
   * - 0x0020 + 4c
     - ``COST_WEIGHT`` c
     - RW
     - documented shifts for ``COST_W``
     - bits 11:0, shifts s_a (3:0), s_b (7:4), s_e (11:8)
   * - 0x2000 to 0x3FFF
     - table window
     - RW
     - kept
     - SRAM p = address bits 12:11, word = bits 10:3, half = bit 2

Unused register bits read 0 and ignore writes. Channel active is the
sequencer's ``chan_en``, so it shows the channel's own enable state also
while the channel is overridden. Load busy runs from the ``LOAD`` write to the last
word written into the tile, and ends within 30 ``clk_core`` cycles of the
write's completion. Swap pending runs from the ``SWAP_ARM`` write to the third
edge after the one at which the tile takes the swap.

In the table window the lower half (bit 2 clear) holds bits 31:0 of the SRAM
word and the upper half bits 63:32. Reads of any naturally aligned size return
the whole 32-bit half. A table read returns the SRAM, never the staging
register.

The calibration pattern is written in two halves, ``CAL_UNARY`` first. A
``CAL_UNARY`` write stages bits 30:0, and a second one before the commit
replaces them. A ``CAL_BINARY`` write commits the staged unary half and its
own bits 4:0 together at one ``clk_core`` edge and discards the staged
half, so every pattern needs both writes. Any other access between the two halves
leaves the staged half as it is, and so does a ``CAL_BINARY`` write that is
not a 32-bit access, which ends with ERROR. ``CAL_UNARY`` and ``CAL_BINARY``
read the committed pattern, never the staged half. Either reset discards the
staged half. A ``CAL_EN`` write replaces all eight bits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB table access and a load on one SRAM
     - The load has priority. The AHB access waits until no load of that SRAM waits or runs, then completes.
   * - Loads of the two channels of one SRAM
     - Served one at a time, the lower channel first when both wait.
   * - ``LOAD`` for a channel whose load is busy
     - Ignored for that channel. Other bits of the write act.
   * - ``TABLE_SET`` written while a load waits or runs
     - The load uses the set that stood at its ``LOAD`` write.
   * - Load against swap
     - A swap is not taken while the channel's load is busy. The first marked sample after the load takes it.
   * - Swap armed again while pending
     - One pending swap. The flag stays set.
   * - Register write against status update
     - A ``STATUS`` read that starts after a ``CHAN_EN``, ``LOAD`` or ``SWAP_ARM`` write has completed sees its effect, unless the effect has already ended.
   * - Disable during a load
     - The load completes into the shadow bank, which the disable does not clear.
   * - ``SWAP_ARM`` written before ``LOAD``
     - A marked sample that reaches the tile's requantizer before the load's busy reaches the tile, which is within 6 ``clk_core`` cycles of the ``LOAD`` write's completion, takes the swap with the previous shadow bank. Software loads, waits for load busy to clear, then arms.
   * - Disable or enable with a swap armed
     - The flag is kept. A disabled channel sees no marks, so the first marked sample after the enable takes the swap. A marked sample already in the tile when the disable arrives can still take the swap, and ``STATUS`` shows whether it did.
   * - ``COST_WEIGHT`` written while the channel runs
     - It reaches the tile within 6 ``clk_core`` cycles of the write's completion and takes effect from the next ranking after that. The order against the samples in flight is free.
   * - Two lower halves to one word
     - The second replaces the first.
   * - Lower half to word A, upper half to word B
     - The upper half ends with ERROR and writes nothing. The staged half of A is kept.
   * - Narrow table write
     - ERROR. Neither the SRAM nor the staging register changes.
   * - Access that starts during a compute reset
     - ERROR, no effect. While ``rst_ahb_n`` is low, masters issue only IDLE transfers.
   * - Access waiting on the bridge when either reset arrives
     - ERROR. The access has either no effect or its complete effect, and software repeats it.
   * - Access in the first cycle after either reset ends
     - Either ERROR with no effect (while the bridge still completes its reset round trip) or a normal response; never an OKAY write that is lost.
   * - Table write whose upper half ends with ERROR on a compute reset
     - The SRAM word is either old or new, never mixed. Software rewrites the set before loading it.
   * - ``CHAN_EN`` written for an overridden channel
     - Nothing changes at the channel's ports. The tile starts or stops underneath as usual, and ``STATUS`` shows it. An enabled channel starts as in Enable and disable at the ports, but the start cannot be seen at the ports while the channel is overridden. When the override is cleared, the drives follow the channel's state at that edge.
   * - ``CAL_EN`` and ``CHAN_EN`` written in one sequence to enter calibration
     - Each write acts as it does alone, in the order written. With ``CAL_EN`` first the drives go from the encoder's to the pattern, and the disable that follows changes nothing at the ports. With ``CHAN_EN`` first the drives go to the pattern at the ``CAL_EN`` write, after all low if the disable has reached the driver by then. Both orders end with the pattern at the ports and the channel disabled.
   * - ``CAL_EN`` and ``CHAN_EN`` written in one sequence to leave calibration
     - Each write acts as it does alone, in the order written. With ``CAL_EN`` cleared first the drives go all low, and the enable that follows starts the channel as in Enable and disable at the ports. With ``CHAN_EN`` set first the tile starts underneath at an edge that the ports do not show, and from the clear the drives are those that the channel shows without the override (all low until it starts, then the reference model's from that start). Both orders end with the encoder's drives.
   * - Table swap on an overridden channel
     - The tile takes the swap at its marked sample as usual, and swap pending clears. The ports show the pattern. After the override is cleared the drives are the reference model's with the swapped tables.
   * - Pattern written while channels are overridden
     - The ``CAL_UNARY`` write changes no drive. Every overridden channel takes the new pattern at one edge, two edges after ``access_start`` of the ``CAL_BINARY`` write rises, and no later than that write's completion on the AHB port (Calibration override at the ports).
   * - ``CAL_BINARY`` written with no staged ``CAL_UNARY`` half
     - ERROR. ``CAL_EN``, the committed pattern and the drives keep their values.
   * - ``CAL_BINARY`` write that is not a 32-bit access
     - ERROR. The staged half, ``CAL_EN``, the committed pattern and the drives keep their values.
   * - ``CAL_BINARY`` write that ends with ERROR
     - No staged half, a narrow access or a fabric reset (below) is the cause, and the response does not say which. Software writes both halves again in every case.
   * - Two ``CAL_UNARY`` writes before the ``CAL_BINARY`` write
     - The second replaces the first. The commit takes the second.
   * - Fabric reset between the ``CAL_UNARY`` and ``CAL_BINARY`` writes
     - The staged half is lost, and the ``CAL_BINARY`` write ends with ERROR and has no effect. ``CAL_EN``, the committed pattern and the drives are unchanged. Software writes both halves again.
   * - ``CAL_UNARY`` or ``CAL_BINARY`` write that ends with ERROR on a fabric reset
     - No staged half is left. The committed pattern is either the old or the new one, never a mix, and an overridden channel drives the one that stands. Software writes both halves again.
   * - Compute reset during an override
     - A disabled overridden channel keeps the pattern until it drives all low. An enabled one shows the encoder's drives for up to 2 cycles after the pattern and before all low. Every drive is all low within 16 ``clk_core`` cycles of ``rst_core_n`` falling. After the reset ``CAL_EN``, ``CAL_UNARY`` and ``CAL_BINARY`` read 0, a staged half is discarded, and every channel is disabled and not overridden.
   * - ``CAL_EN`` cleared less than 8 cycles after a disable of the channel
     - The disable reaches the driver through the sequencer and the channel's pipe, so after the clear the drives are either all low or the encoder's drives of the channel's last samples, and all low from the edge at which the disable arrives. Software that needs all-low drives from the clear waits until ``STATUS`` shows the channel inactive before clearing ``CAL_EN``.

Enable and disable at the ports
-------------------------------

After a write that clears bit c of ``CHAN_EN`` completes on the AHB port, the
drives of channel c are all low within 8 ``clk_core`` cycles and stay low
while the channel is not overridden.
All-low drives are the off state of the DAC cell arrays in a transmit-off
slot, in which the analog side mutes the channel. They are not the zero-sample
code, which turns 16 unary cells on.
After a write that sets it completes, the channel starts within 16 cycles.
Every channel that one write enables starts at one edge.
From the edge at which it starts, the drives are those that the reference
model gives from reset for the samples taken from that edge on, because the
disable cleared every cell state, the requantizer history and the pipeline.
With zero samples at the start, the first drive that is not all low (16 unary
cells on, binary LSBs 0) is the drive of the first sample taken.

A swap armed by a ``SWAP_ARM`` write reaches the tile's flag within 16
``clk_core`` cycles of the write's completion. After ``rst_core_n`` falls,
every drive is low within 16 ``clk_core`` cycles. Until then the drives of a
channel that is not overridden are free.

Calibration override at the ports
---------------------------------

For a foreground calibration of the DAC cell arrays, software can drive a
programmed pattern onto any set of channels in place of the encoder's drives.
While bit c of ``CAL_EN`` is set, ``drv_unary[31c+30:31c]`` is the committed
``CAL_UNARY[30:0]`` and ``drv_binary[5c+4:5c]`` the committed
``CAL_BINARY[4:0]``. One pattern serves every overridden channel. Outside a
compute reset (below), each channel's drives are chosen in this order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Drives of channel c
   * - bit c of ``CAL_EN`` set
     - the committed pattern
   * - channel c disabled
     - all low
   * - otherwise
     - the encoder's drives

The override therefore wins over a disabled channel's all-low drives, and
calibration can run in a transmit-off slot. It acts only at the top's output
registers. The tile runs or stops underneath as ``CHAN_EN`` says, and loads,
swaps and weight writes reach it as usual. Channels that are not overridden
keep the encoder's drives and their 8-cycle latency.

A write changes every drive that it affects at one ``clk_core`` edge, all 36
bits of a channel and every affected channel together. A ``CAL_EN`` write
affects the channels whose bit it changes, and a committing ``CAL_BINARY``
write every channel whose ``CAL_EN`` bit is set. No cycle shows a mix of
pattern and encoder bits, or of two patterns. If the bridge's
``access_start`` for the write rises at edge A, ``CAL_EN``, the committed
pattern and a one-cycle load pulse change at edge A+1, and the drives at edge
A+2, two edges after the compute side accepts the write. The write's answer
then crosses back through the bridge's synchronizers, and the write
completes on the AHB port at least three ``clk_ahb`` cycles after edge A+1.
So the drives show the write's effect no later than the write's completion
on the AHB port whenever the ``clk_core`` period is at most three
``clk_ahb`` periods, which holds at the functional clocks and at any
``clk_core`` of 84 MHz or more against the 250 MHz fabric clock. At the
functional clocks the drives switch 8 or 9 ``clk_core`` edges after the AHB
port accepts the write and 10 to 14 edges, about three ``clk_ahb`` cycles,
before its completion.

A disabled channel's output register is not clocked once its clock gate has
closed, 8 cycles after the disable. Every ``CAL_EN`` write and every commit
opens the gate of every channel's output register for one edge, whichever
channels the write changes, and a register whose drives do not change loads
the same drives again. Between such writes a disabled channel's output
register is not clocked while a pattern stands, and its tile stays stopped.
An enabled overridden channel's tile and output register keep their clocks.

When bit c of ``CAL_EN`` is cleared, the drives from that edge on are those
that channel c would show without the override: all low while it is
disabled, otherwise the encoder's drive for the sample then at the tile's
output, as the reference model gives it for the channel's samples since its
last enable. A disable still on its way to the output register is covered
in Where requests meet. The override never touches the tile's pipeline, cell
states or tables.

A compute reset alone clears ``CAL_EN`` at its first ``clk_core`` edge,
before the reset reaches the output registers. A disabled overridden channel
keeps the pattern until the reset arrives and then drives all low. An
enabled overridden channel shows the encoder's drives for up to 2 cycles
after the pattern and before all low. Every drive is all low within 16
``clk_core`` cycles of ``rst_core_n`` falling, as for every channel. The
reset also clears the committed pattern and discards the staged half, and
after it every channel is disabled and not overridden.

A fabric reset alone discards the staged ``CAL_UNARY`` half only.
``CAL_EN``, the committed pattern and the drives are unchanged, so an
override stands through a fabric reset. A ``CAL_BINARY`` write after it with
no new ``CAL_UNARY`` write ends with ERROR.
