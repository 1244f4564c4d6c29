Coffeeberry-DEM interface
=========================

This is what is seen at the ports and registers of ``dem_top`` and of the
channel tile ``dem_tile``. Function and timing inside the channel are in the
specification (``doc/specification.rst``).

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
sequencer's ``chan_en``. Load busy runs from the ``LOAD`` write to the last
word written into the tile. Swap pending runs from the ``SWAP_ARM`` write to
the edge at which the tile takes the swap.

In the table window the lower half (bit 2 clear) holds bits 31:0 of the SRAM
word and the upper half bits 63:32. Reads of any naturally aligned size return
the whole 32-bit half. A table read returns the SRAM, never the staging
register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB table access and a load on one SRAM
     - The load has priority. The AHB access waits until the load's reads are done, then completes.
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
     - A marked sample that arrives before the load command is accepted takes the swap with the previous shadow bank. Software loads, waits for load busy to clear, then arms.
   * - Disable or enable with a swap armed
     - The flag is kept. A disabled channel sees no marks, so the first marked sample after the enable takes the swap.
   * - ``COST_WEIGHT`` written while the channel runs
     - Takes effect from the next ranking after it reaches the tile. The order against the samples in flight is free.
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

Enable and disable at the ports
-------------------------------

After a write that clears bit c of ``CHAN_EN`` completes on the AHB port, the
drives of channel c are all low within 8 ``clk_core`` cycles and stay low.
All-low drives are the off state of the DAC cell arrays in a transmit-off
slot, in which the analog side mutes the channel. They are not the zero-sample
code, which turns 16 unary cells on.
After a write that sets it completes, the channel starts within 16 cycles.
From the edge at which it starts, the drives are those that the reference
model gives from reset for the samples taken from that edge on, because the
disable cleared every cell state, the requantizer history and the pipeline.
With zero samples at the start, the first drive that is not all low (16 unary
cells on, binary LSBs 0) is the drive of the first sample taken.

A swap armed by a ``SWAP_ARM`` write reaches the tile's flag within 16
``clk_core`` cycles of the write's completion. After ``rst_core_n`` falls,
every drive is low within 16 ``clk_core`` cycles.
