include = "signoff/dem_tile.limits.toml"
design = "designs/dem_tile.json"

[files]
synth = "build/dem_tile/results/asap7/dem_tile/base/1_2_yosys.v"
odb = "build/dem_tile/results/asap7/dem_tile/eco/6_final.odb"
gds = "build/dem_tile/results/asap7/dem_tile/eco/6_final.gds"

# the bench is the top's, which holds the table SRAMs
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/dem_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dem_tile_shift.sdc"]

# Every port of the tile meets a register of the top at the tile's clock tap,
# so each side of the boundary gets 400 ps of the cycle from the mean arrival.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and every clock gate takes scan_en as its test enable after the floorplan; chains are stitched after placement"
