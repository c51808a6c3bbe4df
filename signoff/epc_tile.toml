include = "signoff/epc_tile.limits.toml"
design = "designs/epc_tile.json"

[files]
synth = "build/epc_tile/synth/netlist.v"
def = "build/epc_tile/final/final.def"
gds = "build/epc_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_tile.shift.sdc"]
