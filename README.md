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
west strip, is in `runs/dem_top_routed.png` (`top_regs_1`); the tile's
picture is of release 1.2's layout, which is unchanged since.

The sources hold the calibration override of version 1.3 (`CAL_EN`,
`CAL_UNARY`, `CAL_BINARY`; interface description, Calibration override at
the ports) in the RTL, the reference model and the testbench, and make lays
out the top from them with the project's flow like the rest of its logic.
Two repairs of the register file are in them too: every channel that one
`CHAN_EN` write enables starts at one edge, also a channel whose clock
still runs from a disable, and each channel has its own swap-pending
window, so `STATUS` clears a taken swap while `SWAP_ARM` writes for other
channels follow (`runs/top_regs_1.rst`). `make signoff
signoff_flags=--record` built the tile and the top and gave SIGNOFF PASS on
`dem_tile` and `dem_top`, with every own check passing; it was run again on
the same layouts at commit cee3eb7 with the final tests, and passed again
(`top_regs_1`). The power figures are from the power check corrected
after it (`power_scope_1`).
`signoff/pending` is empty. This layout has not had a release run.

Release 1.3 (tag `v1.3`) added the override as a change order on release
1.2's signed-off top, and release 1.2 (tag `v1.2`) is the design without
it. Their figures are in `runs/release_1_3.rst` and `runs/release_1_2.rst`.
The change order's scripts, patch and checks stay in the tree but make and
CI no longer run them, and they apply only to the sources at commit 5ab939a,
from which release 1.3 was built: `eco/calibration.patch`,
`eco/calibration.tcl`, `eco/calibration_route.tcl`,
`eco/calibration_hold.tcl`, `eco/keepouts.tcl`, `eco/design.json`,
`eco/faults/`, `eco/release_1_2.sha1`, `signoff/dem_top_eco.toml`,
`scripts/clock_wires/` and `scripts/eco_picture/`. Release 1.3's four
planted faults therefore no longer run. Versions 1.0 (tag `v1.0`), 1.1
(tag `v1.1`) and 1.2 stay buildable from their own checkouts.

## Targets and results

Figures name the run whose record in `runs/` gives them; the layouts are
those of `top_regs_1`, with the tile of `release_1_2` rebuilt (its final DEF
and netlist identical).

| Target | Limit | Measured | Release 1.3 | Run |
|---|---|---|---|---|
| Throughput | 8 samples a cycle, 7.86 GS/s | 8 samples a cycle, 7.864 GS/s | same | `top_regs_1`, bench `sustained` |
| Sample-to-drive latency | at most 12 cycles, equal on all channels | 8 cycles, spread 0 | same | `top_regs_1`, bench |
| Tile setup at SS, routed, 5% OCV | slack at least 0 | +13.6 ps | same | `top_regs_1` |
| Tile hold at FF | slack at least 0 | +12.3 ps (func and shift) | same | `top_regs_1` |
| Top setup at SS, tile by its views | slack at least 0 | +13.26 ps, TNS 0 | +4.28 ps | `top_regs_1` |
| Top hold at FF and in shift | slack at least 0 | +10.57 ps at FF (func and shift), +25.4 ps at SS | +8.02 ps | `top_regs_1` |
| Flat timing across the hierarchy | slack at least 0, SS and FF, both modes | setup +13.3 ps at SS; hold +10.6 ps at FF, +13.4 ps at SS | +4.3, +8.0, +13.4 ps | `top_regs_1` |
| Port registers against the mean clock arrival | 5% of the period (50.9 ps) | tile 14.4 ps; top 16.3 ps (`clk_ahb` 3.8 of 200); mean arrival 216 ps (tile) and 463 ps (top) at SS | top 17.9 ps | `top_regs_1` |
| Clock slew at TT | at most 60 ps | tile 51.9 ps; top 45.9 ps | top 58.6 ps | `top_regs_1` |
| Data slew at SS | Liberty's 320 ps | tile 266.1 ps; top 289.1 ps | top 307.3 ps | `top_regs_1` |
| Static IR drop | 1% in the tile, 2% in the top | 0.24% in the tile, 0.62% in the top | top 0.53% | `top_regs_1` |
| DRC, LVS, routing | no violation | tile and top: 0 router violations, 0 judged DRC markers, LVS trace clean, every n-well tapped | same | `top_regs_1` |
| Outline | tile at most 6,300 um2, top at most 86,300 um2 | tile 116.3 x 54.0 um (6,281 um2), top 154.5 x 558.4 um (86,239 um2) | same | `top_regs_1` |
| Tile size | about 22,000 cells, at most 44,000 | 25,782 synthesized | same | `top_regs_1` |
| Top's own logic | about 9,000 cells, at most 18,000 | 7,795 synthesized; 212,671 cells over both levels | 7,684 synthesized (change order's netlist) | `top_regs_1` |
| Hold buffers | at most half of release 1.0's (1,553 and 2,476) | tile 198, top 742, counted in the databases | tile 198, top 708 | `top_regs_1` |
| SLVT share | at most 25% of cells | 0.87% (1,858 of 212,671 cells) | 0.89% | `top_regs_1` |
| Idle and partial power | 15% and 58% of sustained | idle 3.50%, partial 47.66% of 86.99 mW (standard cells, TT) | 3.47%, 47.65% | `power_scope_1` |
| Idle with a static override pattern standing | (reported) | 99.99% of idle | 99.99% | `power_scope_1` |
| Sustained power | at most release 1.0's 99.17 mW of standard cells | 98.99 mW at TT: 86.99 mW standard cells (86.73 dynamic, 0.27 leakage), 12 mW SRAMs (estimate) | 87.08 mW standard cells | `power_scope_1` |
| Clock network's share | (reported) | 30.7% of the standard cells' 86.99 mW (26.73 mW: buffers 8.25, gates 0.09, registers 18.40) | - | `power_scope_1` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | same | `top_regs_1` |
| Mutants | 85% of all, 70% of control | tile 29 of 30 and 20 of 20; top 30 of 30 and 17 of 20 | top 93.3% and 90% | `top_regs_1` |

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
same size (`release_1_0_rerun`), 2 hours 4 minutes for release 1.1
(`release_1_1`), 1 hour 26 minutes for release 1.2 (`release_1_2`) and
2 hours 4 minutes for release 1.3, which built the change order as well
(`release_1_3`). With the tile already built it took 58 minutes
(`top_regs_1`). `make signoff signoff_flags=--record` also writes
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

Nothing stands in `signoff/pending`. What is not signed off, not met or not
yet shown:

- The top's setup slack at SS is +13.26 ps, on a path from
  `u_regs.cal_enable[7]` to channel 7's driver, about 660 um down the
  column (`top_regs_1`).
- The power script's figures before `power_scope_1`, release 1.2's and
  release 1.3's records among them, were taken while OpenSTA's SAIF reader
  gave the tiles activity from same-named top cells; release 1.3's layout
  measured again moved by at most 0.6%, and release 1.2's was not measured
  again. Against release 1.3's corrected figures, the top draws 0.10% less
  sustained and 0.83% more idle (`power_scope_1`).
- The tile's GDS is that of release 1.2 by argument, not by comparison:
  its sources are unchanged since tag `v1.2`, and three clean builds
  (`top_cal_7`'s checkout, `release_1_3` and `top_regs_1`) give the same
  tile DEF (SHA-1 b7c48098) and netlist. No copy or content hash of
  release 1.2's own tile GDS or DEF was kept.
- The bench cannot bring two `CHAN_EN` writes to the register file in
  consecutive `clk_core` cycles; its one-edge start test has them 7 cycles
  apart at 50 MHz. The swap-pending test checks one `STATUS` read after the
  take, not reads at every spacing.
- Release 1.3's planted faults of the override ran on its patched copy of
  the sources, and `signoff/dem_top.toml` lists none, so they no longer
  run. The override's function is covered by the bench, coverage and
  mutants of `dem_top`.
- Three mutants of the top's draw survive and are unobservable at the
  ports (`top_regs_1`): pair 0's `down_load` set during a reset (the
  address is cleared at the same edges, so no load starts), channel 6's
  swap-pending window not cleared by the compute reset (the bridge brings
  no access to the register file within the window's 9 edges unless
  `clk_core`'s period is at least twice `clk_ahb`'s, a ratio for which the
  specification states no reset behaviour), and channel 1's clock hold that
  never ends after a disable (only the idle power shows it). At a
  `clk_core` period of 40 ns, the first `STATUS` read after a compute reset
  can still show a swap pending from before it, because the return stages
  from the tile have no reset.

- Version 1.2 misses one of its targets: the cells other than clock tree
  and hold buffers number 207,243 over both levels against release 1.1's
  207,097. Each tile holds 11 more repair buffers from the flow's repair
  on the new tree's placement, and the top's repair after placement 45 more
  long-wire buffers on the placement that the corrected tile views gave. A
  30% slew margin at global route took 71 buffers off the top and would
  still have left the count above the target (`top_route_9`); it was not
  taken (`runs/release_1_2.rst`).
- The tile's clock slew at TT is 51.9 ps, about 8 ps under the 60 ps
  limit, because its leaves are `BUFx4` where the tree builder used
  `BUFx24` (`tile_route_5`).
- The top's tree is the scripted trunk, spines and taps of release 1.1
  with its own sizes; its buffers and inverters draw 1.7 of the design's
  8.25 mW in the sustained window, and were left as they are.
- The testbench runs on zero-delay netlists and cannot show the copy into
  the active bank with its clock ahead; sign-off's timing and flat timing
  cover it. The bench is locked apart from its tests.
- A second tree call for `clk_ahb` alone still stops with CTS-0065; its
  free registers are delayed by stages after the tree instead.
- The SRAM model is typical only and has no power data; every figure that
  rests on it is an estimate.
