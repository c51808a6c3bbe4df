include = "signoff/epc_cluster.limits.toml"
design = "design.json"

[vars]
tile = "build/epc_tile"

[files]
synth = "build/epc_cluster/synth/epc_cluster.v"
def = "build/epc_cluster/final/final.def"
gds = "build/epc_cluster/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epc_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "epc_tile"
lef = "$tile/views_slow/epc_tile.lef"
gds = "$tile/final/final.gds"
lib = { slow = "$tile/views_slow/epc_tile_ss.lib", typical = "$tile/views_typical/epc_tile_tt.lib", fast = "$tile/views_fast/epc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the top's flops for scan flops and stitches chains 8 and 9"
