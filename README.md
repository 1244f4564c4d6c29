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

The design is **not signed off**. Both levels are routed to GDS and have had a
full `signoff run`; the misses are listed in `signoff/pending` with their
figures and causes. The RTL is frozen.

## Targets and results

Figures name the run whose record in `runs/` gives them. The tile's runs were
built from the flow of commit 6f1bd0a; the top's run from an earlier state of
that flow with the first routed tile's views (`top_route_1` says what
differs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples a cycle, 7.86 GS/s | 8 samples a cycle | `signoff run`, bench `sustained`, both levels |
| Sample-to-drive latency | at most 12 cycles, equal on all channels | 8 cycles, spread 0 | bench, every channel, before and after a swap |
| Tile setup at SS, routed, 5% OCV | slack at least 0 | -5.1 ps on 4 of 4,716 endpoints, TNS -12.9 ps (miss) | `tile_route_2` |
| Tile hold at FF | slack at least 0 | +9.3 ps | `tile_route_2` |
| Top setup at SS, routed, tile by its views | slack at least 0 | +39.9 ps, TNS 0 | `top_route_1` |
| Top hold | slack at least 0 | -24.1 ps in shift, -8.9 ps in func (miss) | `top_route_1` |
| Port registers against the mean clock arrival (tile) | 5% of the period or 30 ps | 18.2 ps; clock skew 29.3 ps, latency 330 ps at SS | `tile_route_2` |
| Static IR drop | 1% in the tile, 2% in the top | 0.43% in the tile, not measured (the workload hung on the netlist) in the top | `tile_route_2`, `top_route_1` |
| DRC, routing | no violation | tile: 0 router violations, 0 judged DRC markers, LVS trace clean; top: 0 and 0 | `tile_route_2`, `top_route_1` |
| Tile size | about 22,000 cells, at most 44,000 | 25,782 synthesized (23,384 without buffers and ties) | `tile_route_2` |
| Top's own logic | about 9,000 cells, at most 18,000 | 6,984 synthesized, 12,852 placed standard cells; 193,604 cells over both levels | `top_route_1` |
| SLVT share | at most 25% of cells | 0.48% (1,106 of 231,812 cells) | `own_checks_1` |
| Idle and partial power | 15% and 58% of sustained | idle 8.42%, partial 50.69% of 99.98 mW (standard cells, TT; SRAMs left out) | `own_checks_1` |
| Coverage | 90% of lines and branches | 100% and 100% on both levels | `tile_route_2`, `top_route_1` |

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
`signoff run --early` on both levels and the four-state reset simulation
(`make xcheck`).

`make signoff` rebuilds both levels from a clean checkout to their final
layouts (the ECO stage included), runs `signoff run` on each and then the
project's own checks (`make own-checks`). It takes several hours.

The flow is driven by make, one block at a time, by stage: `synth`,
`floorplan`, `global-place`, `place`, `repair`, `cts`, `grt`, `route`,
`final` and `eco`, then `abstract` for the views (for example
`make BLOCK=dem_tile eco abstract`). A stage is redone only when the content
of its inputs changes. The final layout and the hand-off views (GDS, LEF,
Liberty for SS, TT and FF, netlist, SPEF, SDC) are in
`build/BLOCK/results/asap7/BLOCK/eco`.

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
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Each miss of the sign-off runs stands in `signoff/pending` with its figure and
cause. The main ones:

- The tile misses setup at SS by 5.1 ps on four comparator endpoints. The ECO's
  threshold swaps fix it (+5.1 ps) but leave the swapped cells' M1 wires open,
  so they wait for an ECO with an incremental route that finishes in time.
- The top was routed from the first routed tile's views and from the RTL before
  the AHB slave's state kept its binary code, and its scan port buffers had
  bracketed names that the SPEF reader does not match. It must be rebuilt from
  this commit. Its sign-off run also shows hold misses of 24 ps (shift) and
  9 ps (SRAM write data), port-register skew of 61 ps against 51 ps, clock slew
  of 100 ps at 4 flops, six slew misses, and 792 untapped n-wells in the GDS.
- The top's clock tree is the tree builder's with the SRAM pins hung on the
  register tree, not the designed trunk and spines of the specification.
- Flat timing across the tile boundary (`make flat-timing`) fails: setup -5.1 ps inside the tile and hold -8.9 ps at the SRAM write data at FF, the same misses that the levels' own runs show (`own_checks_1`).
- A four-state netlist simulation leaves the unreset AHB state and the bridge's
  reset handshake flags unknown (X-pessimism), although every two-state start
  recovers.

