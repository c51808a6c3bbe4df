include = "signoff/epc_tile.limits.toml"
design = "designs/epc_tile.json"

[files]
synth = "build/epc_tile/synth/epc_tile.v"
def = "build/epc_tile/final/final.def"
gds = "build/epc_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epc_tile.shift.sdc"]

# PORT BUDGETS
# Derived from the cluster floorplan in "Camrose-EPC constraints"; not locked.

[[timing.port]]
name = ["bcast*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.701]

[[timing.port]]
name = ["result*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.901]

[[timing.port]]
name = ["instr*", "stall_in"]
modes = ["func", "shift"]
input_ns = [0.0, 0.881]

[[timing.port]]
name = ["rst_step_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.681]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS AND INSERTED LOGIC
# The tile is tested where it stands, through the cluster bench, which also
# instantiates the instruction SRAMs.

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains"
