Tile views 1: the tile's Liberty views against flat timing
==========================================================

Release 1.1's layouts were built again from tag ``v1.1`` and the views of
both levels written from them (``make handoff``, with the top's view fixed
first, below). ``make handoff-boundary`` then timed the top's ten worst
paths of each kind across the tile's edge with the tile's view and flat,
with the tile's netlist and SPEF, at SS and FF. The release's own flow
views, which the top was built and signed off with, were compared the same
way (``scripts/handoff/boundary.sh --tile`` on a folder with those views).

Causes
------

The flow views came from ``write_timing_model`` as it writes them. Four
things set them apart from flat timing by more than 10 ps.

The check arcs had no derates. The hand-off views grew them by what the
derates add, measured in a session of their own, but the top never saw
that growth.

Every input was timed from an ideal edge. The top's wires bring edges of 20
to 280 ps to the tile's data pins at SS (``rst_core`` of channel 7 has
280 ps), and a slow edge delays the tile's first stage. The hand-off view
read setup from the top's reset row into channel 7 at 271.2 ps where flat
timing found 183.3 ps, and hold into ``tbl_busy`` 40.4 ps worse than flat.

Each output had one clock-to-output arc, from its longest path, which the
top read for hold as well. The shortest path to an output is up to 25.8 ps
shorter at SS (13.6 ps at FF), so hold out of the tile read up to 17.9 ps
optimistic.

The clock pin had an ideal edge. The top's taps give the eight pins 27.6
to 29.4 ps at SS and 16.1 to 18.2 ps at FF, which raise the tile's hold
arcs by 7.3 to 8.8 ps at SS and 2.6 to 4.1 ps at FF.

The clock pin's driving cell, the fourth suspect, was already left out of
the view's constraints.

Fix
---

The session that writes a view now corrects it (``flow/lib/liberty_view.tcl``
with ``flow/lib/view_ocv.tcl`` and ``view_ocv.py``, moved from the hand-off
scripts). The clock pin is timed with the top's mean edge, each check arc is
timed with the derates at input transitions of 0, 20, 50, 100, 200 and
400 ps and becomes a table over the data pin's transition, and each clocked
output gets a second arc, shorter by the spread between its longest and
shortest path without derates. The copy carries its own ``sdf_cond``,
because OpenSTA keeps one arc of a kind between two pins. The hand-off
views are the flow views with supply pins. The ``.latency`` files are
unchanged (173.474, 208.751 and 270.779 ps at FF, TT and SS).

Two hazards came up on the way. ``write_timing_model`` must be the first
timing in the session: with arrivals found before it, its clock-to-output
arcs kept part of the derates (481.6 ps against 467.1 ps for
``drv_unary[5]`` at SS). And the top's view of release 1.1 could not be
written at all, since the port latency asked for the ``CLK`` pin of a clock
gating check's NAND (``STA-2200``); such endpoints are now skipped.

Results
-------

View less flat, in ps (a positive figure is optimistic), over the ten worst
paths of each kind:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Release 1.1 flow views
     - Release 1.1 hand-off views
     - Corrected views
   * - SS setup into
     - +32.6 to +113.4
     - +13.4 to +87.9
     - +3.4 to +5.2
   * - SS setup out
     - +3.7 to +4.3
     - +3.7 to +4.3
     - -3.6 to -3.0
   * - SS hold into
     - -16.3 to +14.2
     - -40.4 to -5.8
     - -2.5 to +2.2
   * - SS hold out
     - +17.3 to +17.9
     - +17.3 to +17.9
     - +3.7 to +4.1
   * - FF setup into
     - +21.2 to +80.1
     - +6.0 to +66.3
     - +1.2 to +3.6
   * - FF setup out
     - +1.1 to +1.9
     - +1.1 to +1.9
     - -1.5 to -0.7
   * - FF hold into
     - -1.1 to +11.6
     - -13.3 to -1.7
     - -1.1 to +0.8
   * - FF hold out
     - +9.4 to +9.9
     - +9.4 to +9.9
     - +1.2 to +1.7

.. code-block:: text

   largest difference fast hold into: -1.1 ps
   largest difference fast hold out: +1.7 ps
   largest difference fast setup into: +3.6 ps
   largest difference fast setup out: -1.5 ps
   BOUNDARY DONE

With ``--count 1000`` the comparison covered every functional data pin of
the eight tiles, 824 paths into them and 296 out of them, with the
corrected views:

.. list-table::
   :header-rows: 1

   * - Corner
     - setup into
     - setup out
     - hold into
     - hold out
   * - SS
     - +3.1 to +7.1
     - -3.7 to -2.8
     - -2.8 to +3.7
     - +3.6 to +4.3
   * - FF
     - +1.0 to +3.6
     - -1.6 to -0.6
     - -2.0 to +1.9
     - +1.0 to +1.9

Hold into the tiles has at least 141 ps of flat slack at SS, and every
difference over 2.5 ps there is on a path with over 220 ps. The top's extra
hold uncertainty into the tiles follows from the FF figure, 3 ps in place of
17 (specification, Timing budget).

Not run
-------

The top was not rebuilt with the corrected views or the 3 ps, so its
layout, hold buffers and sign-off figures are still those of release 1.1.
Neither level's sign-off was run on these views, and the flow views were
not checked at TT against flat timing.
