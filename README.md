# Coffeeberry-DEM

Coffeeberry-DEM is an eight-channel dynamic-element-matching encoder for
mixing-mode RF-DACs, built on ASAP7 for a compute clock of 983.04 MHz. Each
channel requantizes a 16-bit sample with (1 + z^-2)^2 error feedback and
selects 31 unary DAC cells by a cost of mismatch shaping, transition count and
timing error, one sample per cycle, 7.86 GS/s over all channels. The channel
tile `dem_tile` is hardened once and placed eight times in a single column;
the top `dem_top` holds the tiles, four 256 x 64 table SRAMs, an AHB-Lite
register port on a 250 MHz fabric clock and the input and output pipelines.

![placed tile](runs/dem_tile_placed.png)

The placed top, with the eight tiles and the four SRAMs in the west strip, is in
`runs/dem_top_placed.png`.

The design is **not signed off**. Both levels have been taken through
placement; clock trees, routing, GDS and the full sign-off runs are the next
work.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples a cycle, 7.86 GS/s | 8 samples a cycle | bench `sustained`, `signoff --only bench` on the top |
| Sample-to-drive latency | at most 12 cycles | 8 cycles | bench, every channel, before and after a swap |
| Latency spread across channels | 0 | 0 | bench |
| Tile placed setup at SS, ideal clock | WNS no worse than -51 ps | +15.8 ps, TNS 0 | `tile_place_2` |
| Top placed setup at SS, ideal clock, tile as its placed view | 0 | +226 ps worst slack, TNS 0 (estimate) | `top_place_1` |
| Tile size | about 22,000 cells, at most 44,000 | 25,782 cells, 23,384 without buffers and ties | `tile_place_2` |
| Top's own logic | about 9,000 cells, at most 18,000 | 6,191 synthesized, 10,174 placed standard cells | `top_place_standin`, `top_place_1` |
| SLVT share | at most 25% of cells | 0% of the placed tile | `tile_place_2` |
| Tile starting utilization | 52% | 52.0% | `tile_place_2` |
| Clock skew, hold at FF, routing, IR drop, DRC, LVS | sign-off | not run yet | |
| Idle and partial power | 15% and 58% of sustained | not measured yet | |

Figures with a run name come from the record of that run in `runs/`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's unit tests and checks
the generated test cases, runs `signoff run --only lock,design,bench,mutants`
on both levels, takes the tile through global placement and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, holds the placed tile to its floorplan and scan targets
(`scripts/check_floorplan.tcl`), runs `signoff run --early` on both levels and
the four-state reset simulation (`make xcheck`).

The flow is driven by make, one block at a time: `make BLOCK=dem_tile place`,
`make BLOCK=dem_tile abstract`, `make BLOCK=dem_top place` and so on. A stage
is redone only when the content of its inputs changes.

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, and Python 3 with
NumPy and pytest.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact, cycle-level reference model, its unit tests and the case generators |
| `tests/cases/` | test vectors written by the model's generators |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | the Tcl library (`flow/lib`) and each level's configuration and stage scripts |
| `signoff/` | sign-off configuration of each level, with the specification's locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Clock trees, routing, GDS and hand-off views of both levels, and the full
  sign-off runs.
- Scan chains are not stitched yet: flops are scan flops with their scan
  inputs tied low, and every clock gate's test enable is on `scan_en`.
- Power ratios, SLVT share at the routed stage, flat timing across the tile
  boundary and the scan shift simulation are not run yet.
- Coverage has not been measured.
- The top's placed timing rests on the tile's placed views, not routed ones.
