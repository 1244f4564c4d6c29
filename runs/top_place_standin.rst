Top placement against a stand-in tile view
==========================================

The top was taken through detailed placement at 1017.25 ps before the tile
had views of its own. The tile stood in as a 108 x 54 um macro with the
tile's pins and a Liberty view of 260 ps clock-to-output and 40 ps setup. The
die came out at 146.1 x 558.4 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (3 threads)
     - Result
   * - synthesis
     - 40 s
     - 6,191 cells of the top's own logic, 2,045 flops, 63 clock gates
   * - floorplan
     - 1.5 min
     - rows cut in the channels, SRAMs flush with the west core edge
   * - global placement
     - 9 min
     -
   * - resize and detailed placement
     - 2 min
     - WNS +138 ps, TNS 0 at SS; hold -10 ps at FF before repair

Row utilization was 7.0% in the north band, 9.1% in the west strip and 6.6%
in the east strip.

Cause and fix
-------------

The worst path started at one flop that drove the compute reset of all eight
tiles, the feeders, drivers and link nodes (616 register pairs over about
600 um): flat synthesis had merged the eight per-channel reset pipelines into
one. The stage registers now carry a keep attribute, and the synthesized top
has eight separate chains of three stages. The return pipeline of
``swap_pending`` was placed with stages 2 and 3 next to the register file,
leaving a 570 um hop with 347 ps of slack, so no stage was added.

Not checked
-----------

The stand-in view carries no real arcs of the tile, so these figures say
nothing about the paths across the tile boundary. The run is superseded by
``top_place_1``.
