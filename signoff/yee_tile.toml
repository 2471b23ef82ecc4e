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

# The design's own bench sees only the ports. This one adds checks that the ports cannot show, so it counts for
# coverage and mutants but not at a release: no memory is written late in a core reset, checked at every macro, and
# the APB response holds through a core reset, checked at the register file. The mutant runs flatten the design and
# leave no register file to bind to, so the response check counts for coverage alone.
[[extra_bench]]
top = "yee_tile_tb"
files = ["tb/yee_tile_tb.sv", "tb/yee_tile_write_check.sv", "tb/yee_tile_response_check.sv"]
timescale = "1ns/1ps"
# At 0.9 ns the core reset of core_reset lands while its STATUS read is still pending, and swallows it
plusargs = ["+test=core_reset +write_check", "+test=apb_reset +write_check",
            "+test=core_reset +period_ns=0.9 +response_swallow"]

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches 16 chains after global placement"

# APB inputs that the register file has no use for
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable", "pprot", "pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, protection is not checked, and the bridge starts an access from psel in the setup phase and ends it with pready, so penable adds nothing"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_registers.acknowledge_toggle"]
reason = "request and acknowledge toggles of each APB access, each through a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "core reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_sync_presetn.first_stage"]
reason = "APB reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.data_out"]
reason = "the synchronized core reset reaches the APB bridge through a two-flop synchronizer of its own, which ends accesses with pslverr"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_error", "u_registers.response_data"]
reason = "the response holds from the acknowledge toggle until the bridge has seen the toggle through both flops, and only then loads prdata and pslverr"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_strobe", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data"]
reason = "address, strobes, direction and data hold from the request toggle until the core has seen the toggle through both flops"
