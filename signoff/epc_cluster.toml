include = "signoff/epc_cluster.limits.toml"
design = "design.json"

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
lef = "build/epc_tile/abstract/epc_tile.lef"
gds = "build/epc_tile/final/final.gds"
lib = { slow = "build/epc_tile/abstract/epc_tile_ss.lib", fast = "build/epc_tile/abstract/epc_tile_ff.lib" }
