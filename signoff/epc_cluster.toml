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

# BENCHES AND FAULTS
# The port bench's runs join the main bench's for the mutants and coverage.
# Each fault is one that the main bench's runs let through.
[[extra_bench]]
top = "epc_ports_tb"
files = ["tests/ports/epc_ports_tb.sv"]
plusargs = ["+test=row_buffer", "+test=short_schedule"]

[[fault]]
patch = "tests/faults/buffer_write_inverted.patch"
command = "make bench-ports"
says = "BENCH FAIL row_buffer"

[[fault]]
patch = "tests/faults/cycle_count_step1.patch"
command = "make bench-ports"
says = "BENCH FAIL short_schedule"

# CROSSINGS
# The ring clock and the step clock are asynchronous. Each ring access
# crosses as held data with a toggle request and a toggle acknowledge.

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle_q", "u_ring_node.ack_toggle_q"]
gated_by = ["u_ring_node.ring_reset_seen_q"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-flop synchronizer; the step side's synchronizer is cleared until the ring half has been through its own reset (ring_reset_seen_q, a step-domain flop)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write_q", "u_ring_node.req_addr_q", "u_ring_node.req_data_q"]
reason = "request fields held steady from before the request toggle until the acknowledge returns, with no reset, so a ring reset that the step side has not seen yet leaves them as they are; the step side reads them only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rsp_error_q", "u_ring_node.rsp_data_q"]
reason = "response held steady from before the acknowledge toggle, with no reset, so a step reset that the ring side has not seen yet leaves it as it is; the ring side loads it into reply_* only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_step_n"]
modes = ["func"]
reason = "step reset pin: it clears only the catcher flop of a reset synchronizer in each domain, whose two plain flops pass both assertion and release to the clock"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
modes = ["func"]
reason = "ring reset pin: it clears only the catcher flop of a reset synchronizer in each domain, whose two plain flops pass both assertion and release to the clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_link_ready_q"]
reason = "the ring half's reset, registered on ring_clk and synchronized into the step domain by a two-flop synchronizer, holds the step half of the handshake in reset until the ring half has been through its own reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan flops' scan data pins, which scan_en (0 in func) deselects"

# SUPPLY BUMPS
# The bumps of each rail repeat every 50 um, staggered by 25 um between the
# rails, as the cluster's power grid stage places them (its bumps.txt); the
# static drop is fed there rather than over every M9 pin.
[power]
sources.VDD = [
  ["M9", 21.747, 16.075],
  ["M9", 21.747, 66.075],
  ["M9", 21.747, 116.075],
  ["M9", 21.747, 166.075],
  ["M9", 21.747, 216.075],
  ["M9", 21.747, 266.075],
  ["M9", 71.747, 16.075],
  ["M9", 71.747, 66.075],
  ["M9", 71.747, 116.075],
  ["M9", 71.747, 166.075],
  ["M9", 71.747, 216.075],
  ["M9", 71.747, 266.075],
  ["M9", 121.747, 16.075],
  ["M9", 121.747, 66.075],
  ["M9", 121.747, 116.075],
  ["M9", 121.747, 166.075],
  ["M9", 121.747, 216.075],
  ["M9", 121.747, 266.075],
  ["M9", 171.747, 16.075],
  ["M9", 171.747, 66.075],
  ["M9", 171.747, 116.075],
  ["M9", 171.747, 166.075],
  ["M9", 171.747, 216.075],
  ["M9", 171.747, 266.075],
  ["M9", 221.747, 16.075],
  ["M9", 221.747, 66.075],
  ["M9", 221.747, 116.075],
  ["M9", 221.747, 166.075],
  ["M9", 221.747, 216.075],
  ["M9", 221.747, 266.075],
  ["M9", 271.747, 16.075],
  ["M9", 271.747, 66.075],
  ["M9", 271.747, 116.075],
  ["M9", 271.747, 166.075],
  ["M9", 271.747, 216.075],
  ["M9", 271.747, 266.075],
  ["M9", 321.747, 16.075],
  ["M9", 321.747, 66.075],
  ["M9", 321.747, 116.075],
  ["M9", 321.747, 166.075],
  ["M9", 321.747, 216.075],
  ["M9", 321.747, 266.075]
]
sources.VSS = [
  ["M9", 46.747, 41.075],
  ["M9", 46.747, 91.075],
  ["M9", 46.747, 141.075],
  ["M9", 46.747, 191.075],
  ["M9", 46.747, 241.075],
  ["M9", 96.747, 41.075],
  ["M9", 96.747, 91.075],
  ["M9", 96.747, 141.075],
  ["M9", 96.747, 191.075],
  ["M9", 96.747, 241.075],
  ["M9", 146.747, 41.075],
  ["M9", 146.747, 91.075],
  ["M9", 146.747, 141.075],
  ["M9", 146.747, 191.075],
  ["M9", 146.747, 241.075],
  ["M9", 196.747, 41.075],
  ["M9", 196.747, 91.075],
  ["M9", 196.747, 141.075],
  ["M9", 196.747, 191.075],
  ["M9", 196.747, 241.075],
  ["M9", 246.747, 41.075],
  ["M9", 246.747, 91.075],
  ["M9", 246.747, 141.075],
  ["M9", 246.747, 191.075],
  ["M9", 246.747, 241.075],
  ["M9", 296.747, 41.075],
  ["M9", 296.747, 91.075],
  ["M9", 296.747, 141.075],
  ["M9", 296.747, 191.075],
  ["M9", 296.747, 241.075]
]
