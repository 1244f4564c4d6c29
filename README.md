# Coffeeberry-DEM

Coffeeberry-DEM is an eight-channel dynamic-element-matching encoder for
mixing-mode RF-DACs, built on ASAP7 for a compute clock of 983.04 MHz. Each
channel requantizes a 16-bit sample with (1 + z^-2)^2 error feedback and
selects 31 unary DAC cells by a cost of mismatch shaping, transition count and
timing error, one sample per cycle, 7.86 GS/s over all channels. The channel
tile `dem_tile` is hardened once and placed eight times in a single column;
the top `dem_top` holds the tiles, four 256 x 64 table SRAMs, an AHB-Lite
register port on a 250 MHz fabric clock and the input and output pipelines.

![routed tile](runs/dem_tile_routed.png)

The routed top, with the eight tiles in a column and the four SRAMs in the
west strip, is in `runs/dem_top_routed.png`.

The design is **not signed off**. `signoff run` gives SIGNOFF PASS on
`dem_tile` (run `tile_eco_1`). On `dem_top` (run `top_route_3`) every check
passes except slack, with hold short by 4.3 ps at most on 25 sample-input
endpoints at TT and FF and by 2.8 ps on one register pair in shift at FF;
the run ends SIGNOFF FAIL with slack the only failed check of 29. The project's own checks pass except flat timing, which shows hold short by 9.3 ps at FF from the top into the tiles (`own_checks_2`). The figures
below come from the layouts of commit 9408380 (top) and df17c00 (the tile's
ECO on the routed tile of `tile_route_2`); every open item stands in
`signoff/pending`.

## Targets and results

Figures name the run whose record in `runs/` gives them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples a cycle, 7.86 GS/s | 8 samples a cycle, 7.864 GS/s | `top_route_3`, bench `sustained` |
| Sample-to-drive latency | at most 12 cycles, equal on all channels | 8 cycles, spread 0 | `top_route_3`, bench |
| Tile setup at SS, routed, 5% OCV | slack at least 0 | +6.1 ps | `tile_eco_1` |
| Tile hold at FF | slack at least 0 | +9.1 ps | `tile_eco_1` |
| Top setup at SS, tile by its views | slack at least 0 | +51.9 ps, TNS 0 | `top_route_3` |
| Top hold at FF and in shift | slack at least 0 | -4.3 ps (TT) and -3.8 ps (FF) at 25 sample inputs, -2.8 ps in shift at FF (miss) | `top_route_3` |
| Flat timing across the hierarchy | slack at least 0, SS and FF, both modes | setup +6.3 ps at SS; hold -9.3 ps at FF from the top into the tiles (miss) | `own_checks_2` |
| Port registers against the mean clock arrival | 5% of the period (50.9 ps) | tile 18.2 ps; top 41.7 ps; mean arrival 579 ps at SS | `tile_eco_1`, `top_route_3` |
| Clock slew at TT | at most 60 ps | tile 24.4 ps; top 48.5 ps | `tile_eco_1`, `top_route_3` |
| Static IR drop | 1% in the tile, 2% in the top | 0.43% in the tile, 0.54% in the top | `tile_eco_1`, `top_route_3` |
| DRC, LVS, routing | no violation | tile: 0 router violations, 0 judged DRC markers, LVS trace clean; top: 0 router violations, 0 judged DRC markers, LVS trace clean, every n-well tapped | `tile_eco_1`, `top_route_3` |
| Outline | tile at most 6,300 um2, top at most 86,300 um2 | tile 116.3 x 54.0 um (6,281 um2), top 154.5 x 558.4 um (86,239 um2) | `tile_eco_1`, `top_route_3` |
| Tile size | about 22,000 cells, at most 44,000 | 25,782 synthesized (23,384 without buffers and ties) | `tile_eco_1` |
| Top's own logic | about 9,000 cells, at most 18,000 | 7,081 synthesized, 11,108 placed standard cells; 193,706 cells over both levels | `top_route_3` |
| SLVT share | at most 25% of cells | 0.50% (1,143 of 230,068 cells) | `own_checks_2` |
| Idle and partial power | 15% and 58% of sustained | idle 7.02%, partial 49.91% of 97.85 mW (standard cells, TT) | `own_checks_2` |
| Sustained power | (reported) | 109.9 mW at TT: 97.85 mW standard cells, 12 mW SRAMs (estimate) | `own_checks_2` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | `tile_eco_1`, `top_route_3` |
| Mutants | 85% of all, 70% of control | tile 29 of 30 and 20 of 20; top 29 of 30 and 18 of 20 | `tile_eco_1`, `top_route_3` |

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's unit tests and checks
the generated test cases, runs `signoff run --only
lock,design,bench,mutants,coverage` on both levels, takes the tile through
global placement with its chains stitched and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, holds the placed tile to its floorplan and scan targets
(`scripts/check_floorplan.tcl`, every chain traced port to port), runs
`signoff run --early` on both levels and the four-state reset simulation on
the RTL (`make xcheck`).

`make signoff` rebuilds both levels from a clean checkout to their final
layouts (the ECO stage included), runs `signoff run` on each and then the
project's own checks (`make own-checks`): scan shift through every chain of
both levels, flat timing across the hierarchy at SS and FF in both modes, the
idle and partial power ratios, the floorplan, utilization and SLVT checks,
and the four-state reset simulation on the RTL and on the final netlists. It
takes several hours.

The flow is driven by make, one block at a time, by stage: `synth`,
`floorplan`, `global-place`, `place`, `repair`, `cts`, `grt`, `route`,
`final` and `eco`, then `abstract` for the views (for example
`make BLOCK=dem_tile eco abstract`). A stage is redone only when the content
of its inputs changes. The final layout and the block's own views (LEF and
Liberty for SS, TT and FF) are in `build/BLOCK/results/asap7/BLOCK/eco`.
`make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty at
SS, TT and FF with supply pins, netlists with and without supply pins, SPEF,
SDC of each mode) into `build/handoff/BLOCK` with a manifest that names the
commit and run, and reads every view back.

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog,
and Python 3 with NumPy and pytest.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact, cycle-level reference model, its unit tests and the case generators |
| `tests/cases/` | test vectors written by the model's generators |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | the Tcl library (`flow/lib`) and each level's configuration and stage scripts |
| `signoff/` | sign-off configuration of each level, the specification's locked limits, and the open misses |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Each miss stands in `signoff/pending` with its figure and cause.

- Top hold: -4.3 ps at TT and -3.8 ps at FF on 25 sample-input endpoints, and
  -2.8 ps in shift at FF on one register pair between the strips
  (`top_route_3`). The flow's hold repair ended at +1.8 ps at global route,
  against its 15 ps margin, and routing took about 10 ps more. A hold ECO
  needs a detailed route over the whole die, which is not yet bounded in time.
- Flat timing: hold -9.3 ps at FF from the top's `swap_arm_row` registers into
  the tiles. The tile's views hold-check their inputs at zero input slew and
  were up to 20 ps optimistic at FF on this boundary (`make handoff-boundary`).
- The committed flow builds the tile of `tile_route_3` (chains ordered by
  clock arrival, a 20 ps setup margin), which passes every design check of
  sign-off on its own. The top of `top_route_3` was built from the views of
  the earlier tile (`tile_eco_1`) and must be built again from it.
- The top's GDS of the first pass held every shape of 133 standard cells
  twice, because the merge also reads the tile's GDS, which carries the same
  cells, and the merge has not changed since. DRC and LVS pass on it.
- No release has been made, and `make signoff` has not yet run from a clean
  checkout in one go: the figures above come from the stage-by-stage runs
  named.
