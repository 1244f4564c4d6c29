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

Version 1.0, released at commit 13064ff (tag `v1.0`). `make signoff` from a
clean checkout of that commit rebuilt both levels, and `signoff run
--release` gave SIGNOFF PASS on `dem_tile` and on `dem_top`; every own check
passed on those layouts: scan shift on both levels, flat timing at SS and FF
in both modes, the power ratios, the floorplan, utilization and SLVT checks,
and the four-state reset simulation on the RTL and the final netlists (run
`release_1_0`). `signoff/pending` is empty. The release build's layouts are
byte for byte those of `tile_route_3` and `top_eco_1`, so the figures below,
which name those runs, are the release's; `runs/release_1_0.rst` lists them
again as the release run read them. A second clean checkout, on a new
machine, ran `make signoff signoff_flags=--release` to exit 0 in 1 hour 50
minutes, with both SIGNOFF PASS verdicts, every own check passed and every
figure unchanged (`release_1_0_rerun`). What stays open is listed under
Open items below.

## Targets and results

Figures name the run whose record in `runs/` gives them. The tile's come
from `tile_route_3`, built again unchanged inside `make_signoff_1` and in
the release run; the top's from `top_eco_1`, the ECO stage of commit
45ad3d8 on the routed top of `top_route_4`, built again unchanged in the
release run. Every figure here equals the release run's (`release_1_0`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples a cycle, 7.86 GS/s | 8 samples a cycle, 7.864 GS/s | `top_eco_1`, bench `sustained` |
| Sample-to-drive latency | at most 12 cycles, equal on all channels | 8 cycles, spread 0 | `top_eco_1`, bench |
| Tile setup at SS, routed, 5% OCV | slack at least 0 | +8.8 ps | `tile_route_3` |
| Tile hold at FF | slack at least 0 | +10.6 ps | `tile_route_3` |
| Top setup at SS, tile by its views | slack at least 0 | +74.0 ps, TNS 0 | `top_eco_1` |
| Top hold at FF and in shift | slack at least 0 | +3.5 ps at FF (func and shift), +14.4 ps at TT | `top_eco_1` |
| Flat timing across the hierarchy | slack at least 0, SS and FF, both modes | setup +9.0 ps at SS; hold +3.5 ps at FF, +27.5 ps at SS | `own_checks_3` |
| Port registers against the mean clock arrival | 5% of the period (50.9 ps) | tile 16.5 ps; top 35.1 ps; mean arrival 331 ps (tile) and 573 ps (top) at SS | `tile_route_3`, `top_eco_1` |
| Clock slew at TT | at most 60 ps | tile 23.8 ps; top 53.8 ps | `tile_route_3`, `top_eco_1` |
| Static IR drop | 1% in the tile, 2% in the top | 0.43% in the tile, 0.52% in the top | `tile_route_3`, `top_eco_1` |
| DRC, LVS, routing | no violation | tile and top: 0 router violations, 0 judged DRC markers, LVS trace clean, every n-well tapped | `tile_route_3`, `top_eco_1` |
| Outline | tile at most 6,300 um2, top at most 86,300 um2 | tile 116.3 x 54.0 um (6,281 um2), top 154.5 x 558.4 um (86,239 um2) | `tile_route_3`, `top_eco_1` |
| Tile size | about 22,000 cells, at most 44,000 | 25,782 synthesized | `tile_route_3` |
| Top's own logic | about 9,000 cells, at most 18,000 | 7,081 synthesized, 11,600 placed standard cells; 225,696 logic cells over both levels | `top_eco_1`, `own_checks_3` |
| SLVT share | at most 25% of cells | 0.82% (1,841 of 225,696 cells) | `own_checks_3` |
| Idle and partial power | 15% and 58% of sustained | idle 7.31%, partial 50.05% of 99.17 mW (standard cells, TT) | `own_checks_3` |
| Sustained power | (reported) | 111.2 mW at TT: 99.17 mW standard cells (98.88 dynamic, 0.29 leakage), 12 mW SRAMs (estimate) | `own_checks_3` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | `tile_route_3`, `top_eco_1` |
| Mutants | 85% of all, 70% of control | tile 29 of 30 and 20 of 20; top 29 of 30 and 18 of 20 | `tile_route_3`, `top_eco_1` |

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
took 3 hours 55 minutes from a clean checkout on the 15-thread machine
(`make_signoff_1`), 3 hours 45 minutes to the last verdict for the
release (`release_1_0`), and 1 hour 50 minutes on a faster machine of the
same size (`release_1_0_rerun`). `make signoff signoff_flags=--record` also writes
each level's figures into `runs/signoff.csv`, and `make signoff
signoff_flags=--release` applies the release bars; `signoff run` refuses
the two flags together.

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
and Python 3 with NumPy and pytest. `.ci/run` installs pytest for the
`python3` that PATH gives: by pip, or from Debian's `python3-pytest` where
that Python refuses pip.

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

Nothing stands in `signoff/pending`. What is not signed off or not yet
shown:

- The release run's `make signoff` was given `--release --record`, which
  `signoff run` refuses; its two sign-off runs were then started by hand on
  the same build with `--release` alone, the commands of make's targets
  (`runs/release_1_0.rst`). The tagged commit's Makefile comment and README
  still name the refused pair. The later make with `--release` alone ran to
  exit 0 (`release_1_0_rerun`).
- The ECO closes hold and slew by threshold swaps, which reach a few
  picoseconds. It can also add hold buffers after routing (`eco_hold_margin`),
  routing only their nets with every other wire held: on the top, 37
  buffers routed with 0 violations in 5 minutes and 10 other nets changed
  (`top_eco_route_1`). The release leaves the margin unset, and no sign-off
  run beyond DRC has judged a layout with such buffers.
- The tile's hand-off views read setup into the tile up to 35.5 ps (FF)
  and 53.7 ps (SS) better, and hold out of it up to 10.3 ps (FF) and
  18.4 ps (SS) better than flat timing, on paths with at least 231 ps and
  84 ps of flat slack; their delay arcs are nominal and their clock edge
  ideal (`own_checks_3`, `release_1_0`).
- `clk_ahb` keeps the tree that the builder makes with the compute clock's
  taps, and its gated registers sit about 120 ps after its free ones; a
  second tree call for it alone stops with CTS-0065.
- The SRAM model is typical only and has no power data; every figure that
  rests on it is an estimate.
