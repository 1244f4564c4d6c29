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
west strip, is in `runs/dem_top_routed.png`. Both pictures show the layouts
on the main branch (`tile_route_5` and `top_route_6`), not release 1.1's.

Version 1.1 (tag `v1.1`) recovers most of release 1.0's hold repair. Hold
buffers fell from 1,553 to 249 in each tile and from 2,476 to 840 at the
top, 2,832 over the design against 14,900, with the function and the
limits unchanged. The causes and fixes are in `runs/hold_class_1.rst`,
`runs/tile_clock_2.rst`, `runs/top_clock_1.rst`, `runs/tile_route_4.rst`
and `runs/top_route_5.rst`: the tile's active bank is clocked ahead of its
shadow bank, the top repairs functional and shift paths against their own
hold uncertainty, `clk_ahb`'s free registers meet its gated ones, hold is
repaired with the kit's hold buffers, and the ECO adds hold buffers after
routing with every other wire held. `make signoff signoff_flags=--release`
from a clean checkout rebuilt both levels and gave SIGNOFF PASS on
`dem_tile` and `dem_top`, and every own check passed (run `release_1_1`).
`signoff/pending` is empty. Version 1.0 (commit 13064ff, tag `v1.0`) stays
buildable from its own checkout. What stays open is listed under Open
items below.

## Work toward version 1.2

The main branch carries the work toward version 1.2, which is not yet
released. The tile's clock tree is now built by script from the data flow
(`flow/dem_tile/clock_pre.tcl`, specification, Tile clock tree): a root at
the clock pin, every branch starting at the tile's centre, column taps for
the gated branch, the active bank's own heads and taps one stage ahead,
and leaf buffers of at most 14 registers, with no cell from the tree
builder and no dummy load (`runs/tile_clock_3.rst`). The tile's timing
views now carry the derates, the top's clock edge, tables over the data
pins' transitions and a shortest arc for each output, and read the tile's
edge within 6.2 ps of flat timing (`runs/tile_views_1.rst`,
`runs/tile_route_5.rst`). The top was rebuilt on the new tile
(`runs/top_route_6.rst`). The tile passes every design check of sign-off;
the top misses its port-register skew by 1.3 ps and its hold-buffer target,
as listed below.

| Figure | Version 1.2 target | Release 1.1 | Main | Run |
|---|---|---|---|---|
| Tile buffers and inverters in the clock tree | no dummy load without a reason | 366 (145 dummy loads) | 186 (none) | `tile_route_5` |
| Tile port registers' latency at SS, beside the slow view | at most 250 ps | 270.8 ps | 198.5 ps | `tile_route_5` |
| Tile setup at SS, hold at FF | met, at least +1.0 ps | +14.3, +13.5 ps | +13.6, +12.3 ps | `tile_route_5` |
| Tile port-register skew, clock slew at TT | 50.9 ps, 60 ps | 27.0, 22.7 ps | 14.4, 51.9 ps | `tile_route_5` |
| Tile hold buffers | at most 249 | 249 | 198 | `tile_route_5` |
| Top hold buffers | at most 840 | 840 | 1,375 (missed) | `top_route_6` |
| Top port-register skew | 50.9 ps | 43.1 ps | 52.1 ps (missed) | `top_route_6` |
| Cells over both levels | below 213,612 | 213,612 | 212,443 | `top_route_6` |
| Cells other than clock tree and hold buffers | at most 207,097 | 207,097 | 207,237 (missed) | `top_route_6` |
| Tree cells per tile at TT, timer's estimate | - | 1.330 mW running, 0.441 mW idle | 0.463 mW running, 0.073 mW idle | `tile_route_5` |
| Clock buffers and inverters, sustained, TT | at most 12.0 mW | 18.92 mW | 8.29 mW | `clock_power_2` |
| Standard cells, sustained and idle, TT | at most 92.0 and 6.13 mW | 97.20, 6.13 mW | 87.21, 3.08 mW | `clock_power_2` |
| Idle and partial ratios | 15% and 58% | 6.30%, 49.50% | 3.53%, 47.69% | `clock_power_2` |
| Flat timing, setup at SS and hold at FF | met, at least +1.0 ps | +14.3, +6.3 ps | +13.6, +6.7 ps | `top_route_6` |
| Top setup at SS, hold at FF | met, at least +1.0 ps | +19.9, +6.3 ps | +15.1, +6.7 ps | `top_route_6` |

## Targets and results

Figures name the run whose record in `runs/` gives them. Every figure is
the release run's (`release_1_1`); the layouts are those of `tile_route_4`
and `top_route_5`, built again by the committed flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples a cycle, 7.86 GS/s | 8 samples a cycle, 7.864 GS/s | `release_1_1`, bench `sustained` |
| Sample-to-drive latency | at most 12 cycles, equal on all channels | 8 cycles, spread 0 | `release_1_1`, bench |
| Tile setup at SS, routed, 5% OCV | slack at least 0 | +14.3 ps | `release_1_1` |
| Tile hold at FF | slack at least 0 (release 1.0: +10.6 ps) | +13.5 ps | `release_1_1` |
| Top setup at SS, tile by its views | slack at least 0 | +19.9 ps, TNS 0 | `release_1_1` |
| Top hold at FF and in shift | slack at least 0 (release 1.0: +3.5 ps) | +6.3 ps at FF (func and shift), +25.8 ps at TT | `release_1_1` |
| Flat timing across the hierarchy | slack at least 0, SS and FF, both modes | setup +14.3 ps at SS; hold +6.3 ps at FF, +32.5 ps at SS | `release_1_1` |
| Port registers against the mean clock arrival | 5% of the period (50.9 ps) | tile 27.0 ps; top 43.1 ps (`clk_ahb` 2.1 of 200); mean arrival 321 ps (tile) and 557 ps (top) at SS | `release_1_1` |
| Clock slew at TT | at most 60 ps | tile 22.7 ps; top 42.5 ps | `release_1_1` |
| Static IR drop | 1% in the tile, 2% in the top | 0.42% in the tile, 0.63% in the top | `release_1_1` |
| DRC, LVS, routing | no violation | tile and top: 0 router violations, 0 judged DRC markers, LVS trace clean, every n-well tapped | `release_1_1` |
| Outline | tile at most 6,300 um2, top at most 86,300 um2 | tile 116.3 x 54.0 um (6,281 um2), top 154.5 x 558.4 um (86,239 um2) | `release_1_1` |
| Tile size | about 22,000 cells, at most 44,000 | 25,782 synthesized | `release_1_1` |
| Top's own logic | about 9,000 cells, at most 18,000 | 7,081 synthesized; 213,612 logic cells over both levels (release 1.0: 225,696) | `release_1_1` |
| Hold buffers | at most half of release 1.0's | tile 249 (1,553), top 840 (2,476), counted in the databases | `release_1_1` |
| SLVT share | at most 25% of cells | 0.55% (1,181 of 213,612 cells) | `release_1_1` |
| Idle and partial power | 15% and 58% of sustained | idle 6.30%, partial 49.50% of 97.20 mW (standard cells, TT) | `release_1_1` |
| Sustained power | at most release 1.0's 99.17 mW of standard cells | 109.2 mW at TT: 97.20 mW standard cells (96.93 dynamic, 0.27 leakage), 12 mW SRAMs (estimate) | `release_1_1` |
| Clock network's share | (reported) | 38.3% of the standard cells' 97.20 mW (37.25 mW: buffers 18.92, gates 0.09, registers 18.24) | `release_1_1` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | `release_1_1` |
| Mutants | 85% of all, 70% of control | tile 29 of 30 and 20 of 20; top 29 of 30 and 18 of 20 | `release_1_1` |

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
release (`release_1_0`), 1 hour 50 minutes on a faster machine of the
same size (`release_1_0_rerun`), and 2 hours 4 minutes for release 1.1
(`release_1_1`). `make signoff signoff_flags=--record` also writes
each level's figures into `runs/signoff.csv`, and `make signoff
signoff_flags=--release` applies the release bars; `signoff run` refuses
the two flags together.

The flow is driven by make, one block at a time, by stage: `synth`,
`floorplan`, `global-place`, `place`, `repair`, `cts`, `grt`, `route`,
`final` and `eco`, then `abstract` for the views (for example
`make BLOCK=dem_tile eco abstract`). A stage is redone only when the content
of its inputs changes. The final layout and the block's own views (LEF and
Liberty for SS, TT and FF) are in `build/BLOCK/results/asap7/BLOCK/eco`.
`make BLOCK=... clock-report report_stage=STAGE` (or `eco` for the final
layout) gives the clock tree's arrivals by branch at SS and FF, the port
registers' spread, the tree cells' power at TT and the clock slews
(`scripts/clock_report`).
`make BLOCK=... hold-class hold_stage=STAGE` counts a stage's hold buffers
in its database and classes each by the path it delays and by where its two
clock paths part (`scripts/hold_class`).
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

- On the main branch the top misses two targets of version 1.2: its
  port registers lie up to 52.1 ps from the mean clock arrival at SS
  (limit 50.9 ps), because the trim meets the mean on placement estimates
  and the routed leaf trees came out about 45 ps faster than the port taps'
  delay stages; and it holds 1,375 hold buffers against 840, 144 of them on
  the paths out of the tiles, whose shorter hold arcs the corrected views
  now give (`top_route_6`). The cells other than clock tree and hold
  buffers number 207,237 against release 1.1's 207,097. Neither level's
  figures are recorded in `runs/signoff.csv` yet, so sign-off's record
  check fails on both, and the top's levels check with it.
- The tile's clock slew at TT is 51.9 ps, 8 ps under the limit, at the two
  gates at the tile's centre (`tile_route_5`).
- The release run was started at commit 0df0a9b and its checkout was
  fast-forwarded twice while it ran: before the tile's ECO, to take the
  corrected bounded route (`flow/lib/eco_route.tcl`), and before the top's
  sign-off, to take the top's recorded figures. No stage before the ECO
  reads the changed script (`runs/release_1_1.rst`).
- The top's setup slack at SS fell from +74.0 to +19.9 ps (`top_route_5`),
  on the sample inputs, whose hold is now made up by `HB4xp67` cells.
- The routed top still loses over 25 ps of hold on the pipe pairs between
  the strips from global route to routing; the ECO's hold buffers close it
  (34 on the top, 1 in the tile). Layouts with such buffers have now been
  judged by every sign-off check, and 34 nets outside the touched ones were
  rerouted on the top.
- The clock network draws about 38% of the sustained standard-cell power
  (`clock_power_1`); the tile's tree is built of `BUFx24`, and 31 tree
  cells of each tile run ahead of its clock gates in every window. No
  change was made to them in this release.
- The tile's views now carry the derates, the top's clock edge, tables over
  the data pins' transition and a shortest arc for each output, and read
  every path across the tile's edge within 5.2 ps of flat timing on release
  1.1's layouts (`tile_views_1`). The top has not yet been built or signed
  off with them, nor with the 3 ps of extra hold uncertainty into the tiles
  that they call for in place of 17 ps.
- The testbench runs on zero-delay netlists and cannot show the copy into
  the active bank with its clock ahead; sign-off's timing and flat timing
  cover it. The bench is locked in this release.
- A second tree call for `clk_ahb` alone still stops with CTS-0065; its
  free registers are delayed by stages after the tree instead.
- The SRAM model is typical only and has no power data; every figure that
  rests on it is an estimate.
