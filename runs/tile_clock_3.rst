Tile clock 3: a clock tree built by script
==========================================

The tile's tree was the tree builder's own, with the active bank's gate
hung ahead afterwards (runs ``tile_clock_1`` and ``tile_clock_2``): 366
buffers and inverters, 145 of them dummy loads and most of them
``BUFx24``, and 31 cells ahead of the clock gates that ran in every window.
``flow/dem_tile/clock_pre.tcl`` now builds the whole tree from the data
flow, as the specification describes it (Floorplan and clocking, Tile clock
tree): a root at the pin, every branch starting at the tile's centre, a
gated head with four column taps, a free head with a repeater in each half,
the active bank's own head and taps, and leaf buffers of at most 14
registers placed at the middle of groups cut from each tap's registers.

Each variant below was built from one placed database (the commit's
``3_6_place_repair_timing.odb``, unchanged from release 1.1) through the
flow's tree step on 4 or 6 threads, and judged with ``make clock-report``
(``scripts/clock_report``): register arrivals by branch at SS and FF, the
port registers' spread, the tree cells' power at TT and the clock slews, all
on placement parasitics with the clock wire's resistance on M5, and the
hold buffers counted in the database with ``make hold-class``. The baseline
is release 1.1's tile, rebuilt from tag ``v1.1`` on this machine (its
routed tile's slow view gives a port register latency of 270.8 ps). Latency
and arrivals are means of the rising edge's early and late arrival, without
derate, in ps.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Gated, SS
     - Active, shadow, table bus at FF
     - Finding
   * - v1.1
     - tree builder, active gate hung ahead
     - 337.9
     - 165.7, 197.5, 197.1
     - 366 cells, 1.337 mW running, 0.442 mW idle per tile; 238 hold buffers after the tree
   * - 1
     - own root, halves and taps, builder below the taps
     - 323
     - -
     - root gate (``ICGx1``) on a 58 um spine: 141 ps slew at SS; builder adds three levels below a tap
   * - 2
     - own leaves, active gate on the clock pin
     - 256
     - -
     - the pin's ``BUFx2`` driver on a 60 um wire: 130 ps slew at the root
   * - 3
     - head after each gate, one active head to all leaves
     - 207
     - -
     - 100 ps slew at TT on the active head's net
   * - 5
     - active gate at the pin
     - 211
     - 108.9, 112.7, 123.3
     - the active bank's far tap 32 ps after its shadow at FF: 351 copy paths under 15 ps
   * - 6a
     - active gate at the centre, head and three taps
     - 207
     - 113.6, 112.9, 123.5
     - copy worst -3.3 ps, 462 under 15 ps
   * - 8
     - active taps clock 64 registers directly
     - 207
     - 106.9, 112.9, 123.5
     - copy worst +5.6 ps, 375 under 15 ps
   * - 10
     - two ``BUFx2`` after every free gate
     - 210
     - 112.5, 128.0, 135.5
     - copy worst +12.0 ps (38 under 15); 80 ps slew at TT at the west gates
   * - 11
     - as 10, ``BUFx24`` free heads, to global route
     - 210
     - 112.4, 133.8, 141.0
     - 286 hold buffers, 128 of them two on each ``tbl_data`` input
   * - 12
     - one free head, a repeater in each half, one ``BUFx2`` after a gate
     - 207
     - 109.7, 128.2, 127.0
     - 192 hold buffers after the tree, 15 on register paths
   * - 13
     - as 12, ``BUFx6f`` after a gate
     - 207
     - 109.7, 120.2, 123.0
     - 348 hold buffers, 166 on the copy
   * - 14
     - two active heads driven by the gate
     - -
     - -
     - the active bank came late and no flop lay within 10 ps of the mean for a chain tail (FLW-0966)
   * - 15
     - as 12, second ``BUFx2`` on the swap flag, three on the free registers
     - 207.1
     - 109.7, 128.2, 127.0
     - 193 hold buffers after the tree, but 315 once global route added 122, 112 of them on the copy
   * - 16
     - an active tap for each shadow word's registers
     - -
     - -
     - 344 hold buffers at global route: a word's registers spread over half the tile
   * - 17
     - as 15, a second ``BUFx2`` after each shadow word's gate
     - 219.0 (global route)
     - 119.9, 145.2, 133.3 (global route)
     - 216 hold buffers at global route; the active bank's clock pins 67.5 ps at TT
   * - 19
     - as 17, two active heads beside the gate
     - 218.9 (global route)
     - 123.1, 145.2, 133.3 (global route)
     - 218 hold buffers; clock pins still 64.8 ps at TT on taps of 62 registers
   * - 20
     - as 19, ``BUFx24`` taps of 32 registers
     - 218.9 (global route)
     - 127.5, 145.3, 133.3 (global route)
     - 353 hold buffers: 16 taps of 2.4 fF made the heads slow (93 ps at a tap's input)
   * - 21
     - as 19, ``BUFx8`` taps of 32 registers
     - 217.9 (global route)
     - 121.8, 145.1, 133.3 (global route)
     - 189 hold buffers, clock pins 52.8 ps at TT
   * - 22
     - as 19, ``BUFx8`` taps of 40 registers
     - 218.9 (global route)
     - 122.3, 144.8, 133.3 (global route)
     - taken: 188 hold buffers, clock pins 52.8 ps at TT

Variant 15 was taken through routing, the ECO and sign-off on 5 and 8
threads. Its tile wrote a port register latency of 198.0 ps at SS beside
its slow view (release 1.1: 270.8 ps), and sign-off passed its setup
(+6.2 ps), hold (+12.5 ps), clocks and power (3.08 mW against 3.69 mW), but
failed grid and ir: the tree's 172 cells were held as dont_touch before
global_connect ran, which leaves such cells alone, so their supply pins
were on no net. The structure is now tied to the supply before it is held.

Variant 22 is the committed tree. At global route, against release 1.1's
tile at the same stage:

.. code-block:: text

   REPORT 5_1_grt.odb corner slow parasitics global route estimate
   ARRIVAL all                n  2352 mean  223.5 min  191.7 max  276.3
   PORTS n 171 mean 222.5 spread -14.8 to 5.7 from the mean
   CELLS 186 buffers and inverters, 12 gates: BUFx12f 4 BUFx16f 5 BUFx24 2 BUFx2 22 BUFx4 140 BUFx8 13
   POWER tree cells mW: ahead of the gates 0.0749, behind the root gate 0.4165, behind leaf gates 0.4249; running (root gate open) 0.4914, idle 0.0749
   SLEW clock pins: worst 52.8 ps at u_table_banks.u_active_gate.u_gate/CLK

.. list-table::
   :header-rows: 1

   * - Figure, at global route
     - release 1.1
     - variant 22
   * - buffers and inverters
     - 366 (145 dummy loads)
     - 186 (none)
   * - port registers' mean latency at SS (ps)
     - 355.0
     - 222.5
   * - port registers' spread around their mean at SS (ps)
     - -7.5 to +12.8
     - -14.8 to +5.7
   * - all registers at SS (ps)
     - 288.6 to 367.8
     - 191.7 to 276.3
   * - tree cells running, per tile at TT (mW)
     - 1.374
     - 0.491
   * - tree cells in idle, per tile at TT (mW)
     - 0.448
     - 0.075
   * - worst clock pin slew at TT (ps)
     - 29.7
     - 52.8
   * - hold buffers (in the database)
     - 248
     - 188
   * - setup slack at SS, flow (ps)
     - +20.1
     - +20.3

The power figures are the timer's for the tree's cells with the clock's
own activity, including the clock nets each cell drives, split by the gate
that each cell sits behind: running counts every cell ahead of the gates
and behind the root gate, idle only those ahead of the gates. They are not
the simulation's figures, which the power run gives on the routed netlists.

Findings
--------

The wires take a larger share of each clock path at FF than at SS, since
they do not scale with the corner, so an order of branches that holds at SS
can turn at FF. A long run from the clock pin (variant 5) or to eight taps
from one head at the pin (variant 7) made the active bank's far registers
later than their shadow at FF although they were ahead at SS. Every branch
therefore starts at the tile's centre.

The copy from the shadow bank and the write from the table bus into it set
the free branch's delay between two bounds. With the shadow bank too early,
the copy needs hold buffers (variants 6a, 8 and 13); with the table bus too
late, each of its 64 data inputs needs two hold buffers instead of one
(variant 11). One gate stage and one ``BUFx2`` after it meet both.

Not run
-------

Variants 1 to 15 were judged after the tree, and 11 and 15 to 22 at global
route, with the report reading global-route parasitics there. Only variant
15 was routed and signed off here. The committed tree's routed figures are
those of the tile's build that follows, on the release's thread count. The chain order is taken at SS, as before, and the order's hold at
FF is left to the repair.
