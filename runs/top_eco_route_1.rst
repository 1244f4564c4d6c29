Top ECO route 1: hold buffers on the routed top with every other wire held
==========================================================================

The ECO stage could add hold buffers only by routing again over the whole
die, and on the top that route stood at 359 violations after two 20-minute
iterations (``top_eco_1``). The router reopens any net near a violation,
and a new buffer in a filler gap lies under M2 wires of other nets that can
cover its pins' access points, so the repair most likely spread from net to
net.

The stage now routes only the nets of new and resized cells
(``flow/lib/eco_route.tcl``). Every other net with wires is held: its wire
is detached from the net, its shapes are written as special wires, and the
router takes them as fixed metal. After the route each held net gets its
own wire back, and the stage compares every net's wire word for word with
the one it had before the change and lists those that differ. The nets
whose M1 or M2 shapes lie over a new cell are not held but left free, with
guides along their wires, so that the router can move them where a new pin
needs the track. New buffers keep one free site on either side while they
are legalized with every old cell locked, and fill is placed again
afterwards.

These runs used the ECO stage of commit c98205e on copies of the routed
databases of a rebuild of commit 6028f4b, which repeated the figures of
``top_route_4`` (setup +73.99 ps and hold -1.98 ps before the ECO,
the same four slew swaps and one hold swap). They called the flow's make as
the ``eco`` rule does, with ``NUM_CORES=4``, ``eco_slew_limit=300``,
``eco_hold_swap_margin=5`` and the hold margin given below. Slack is the
script's own, with the functional constraints at SS and FF, before the
change from the final stage's SPEF and after it from a new extraction.

.. code-block:: text

   ECO_HOLD_MARGIN=8
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO FLW-0974] eco: 1 hold buffers added, 0 cells resized
   [INFO FLW-0972] eco: 0 old cells moved
   [INFO FLW-0954] eco: 12315 nets held with their wires, 0 over new cells left free
   [INFO FLW-0955] eco: 2 nets routed in 8 s, 0 violations
   [INFO FLW-0956] eco: 0 nets outside the touched ones have new wiring

   ECO_HOLD_MARGIN=15
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO FLW-0974] eco: 37 hold buffers added, 0 cells resized
   [INFO FLW-0969] eco: hold buffers moved at most 0.54 um to legal sites
   [INFO FLW-0972] eco: 0 old cells moved
   [INFO FLW-0975] eco: 74 nets routed again
   [INFO FLW-0954] eco: 12230 nets held with their wires, 48 over new cells left free
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0955] eco: 74 nets routed in 190 s, 0 violations
   [INFO FLW-0956] eco: 10 nets outside the touched ones have new wiring

With the margin of 15 ps the ten nets that changed are all among the 48 left
free: ``_00229_``, ``_00475_``, ``_00481_``, ``_00496_``, ``_04529_``,
``net2583``, ``net2584``, ``net3032``, and two clock nets,
``clknet_1_0__leaf_u_regs.g_weight\[7\].u_weight_gate.gated_clk`` and
``clknet_3_7__leaf_clknet_clock_tap_north``. Of the 190 s, pin access took
18 s and the first two iterations 1 min 22 s and 1 min 16 s, since with free
nets on their old wires the router visits the whole die in its incremental
iterations. The whole script took 46 s with the margin of 8 ps and 3 min
49 s with 15 ps (4 min 52 s in a first run on a busier machine, whose layout
written as DEF was the same), and the final report and GDS of the flow
variant ``eco`` another 2 min 8 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - margin 8 ps
     - margin 15 ps
   * - hold buffers added
     - -
     - 1
     - 37
   * - nets routed again
     - -
     - 2
     - 74
   * - router violations
     - -
     - 0
     - 0
   * - other nets with new wiring
     - -
     - 0
     - 10
   * - old cells moved
     - -
     - 0
     - 0
   * - setup WNS, SS (ps)
     - +73.99
     - +73.99
     - +73.74
   * - hold, worst of SS and FF (ps)
     - -1.98
     - +10.96
     - +12.27
   * - wall time of the ECO script
     - -
     - 46 s
     - 3 min 49 s

The tile was the first trial, with a margin of 15 ps: 230 buffers, 459 nets
routed and 386 left free, 0 violations after four iterations, 111 other nets
changed (14 of them clock nets), hold +10.36 to +14.31 ps and setup +8.77 to
+8.71 ps, 10 min 40 s for the script. A fresh session on its result with the
new SPEF read the same slack.

DRC
---

The layout of the margin of 15 ps was finished as the flow variant ``eco``
(``do-6_report``, ``do-gds``) and judged by ``signoff run
signoff/dem_top.toml --only drc -j 4`` from a checkout whose ``build/``
held it and the tile's views:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1302 s
           note: the deck ran on 180 of the die's 896 windows; --seed draws others
           note: 78514 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL dem_top (not signed off): 1 passed

All 37 new buffers lie inside the 180 windows that the deck ran on. The GDS
held every wire, via and cell of the database (``gds/wires``,
``gds/cells``).

What failed
-----------

Holding every net, with none left free, did not converge on the tile: 28
shorts on M2 and one spacing marker stayed from the third iteration on,
each between a new buffer's pin access and a held wire over it. The
stubborn iteration that followed grew to 24 GB and was stopped; the route
now ends after four iterations.

Freeing the nets that such violations name and routing again in the same
session failed with ``[ERROR DRT-0218] Guide is not connected to design``
after ``[WARNING DRT-0215] Pin ... not covered by guide`` on the freed
nets' pins. The second ``detailed_route`` keeps the pin access of the
first, in which those pins had none, since they were on special nets. The
nets over new cells are therefore chosen before the one route.

Two more traps came up on the way. A held net that keeps its guides stops
the router with DRT-0218, so the guides are dropped. With the routed
database's stored access points next to the new cells' empty ones, the
router crashed in its write-back (``dbITerm::setAccessPoint`` under
``io::Writer::updateDbAccessPoints``), so every access point is computed
again. The plain route over the whole die of ``top_eco_1`` was not run again.

Not checked
-----------

The margin is not set in the Makefile, so the release layouts stay as they
were. No sign-off timing, LVS or antenna check was run on these layouts,
the DRC deck saw a fifth of the die, and the layout of the margin of 8 ps
was not finished or judged. The tile's trial was not finished either.
The guides of held nets are not restored, which matters only to a later
route of the same database.
