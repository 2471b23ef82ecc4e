# yee_tile, hardened flat
include = "signoff/yee_tile.limits.toml"
design = "design.json"
# about 100,000 cells flat, with a timing session for each mode and corner
patience = 3

# the flow's build folder and final database; -D flow=build/OTHER or -D final=4_cts judges another one
[vars]
flow = "build/flow"
final = "6_final"

[files]
synth = "$flow/results/asap7/yee_tile/base/1_2_yosys.v"
odb = "$flow/results/asap7/yee_tile/base/$final.odb"
gds = "$flow/results/asap7/yee_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/yee_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/yee_tile_shift.sdc"]

# platform macros, simulated by our own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[power]
workload = "test=workload"

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches 16 chains after global placement"
