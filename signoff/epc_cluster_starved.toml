include = "signoff/epc_cluster.limits.toml"
design = "build/eco/starved/design.json"

[vars]
tile = "build/epc_tile"

[files]
synth = "build/epc_cluster_starved/synth/epc_cluster.v"
def = "build/epc_cluster_starved/final/final.def"
gds = "build/epc_cluster_starved/final/final.gds"

# FROZEN LAYOUT
# The ECO starts from the signed-off cluster of release 1.1. The cells it
# removes are the dead logic of the changed registers' old cones, and the
# clock tree gains the new registers as sinks of existing leaves.
[frozen]
start = "build/epc_cluster/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "starved_q*", "starved_part_q*", "u_ring_node.starved_*",
  # The cells that the patch removes, as its cells_removed.txt lists them
  "_13055_", "_13091_", "_13092_", "_13096_", "_13097_", "_13098_", "_13099_", "_13100_",
  "_13115_", "_13116_", "_13117_", "_13118_", "_13119_", "_13120_", "_13121_", "_13137_",
  "_13138_", "_13139_", "_13140_", "_13141_", "_13157_", "_13158_", "_13159_", "_13160_",
  "_13161_", "_13162_", "_13165_", "_13166_", "_13173_", "_13178_", "_13182_", "_13184_",
  "_13187_", "_13188_", "_13190_", "_13191_", "_13198_", "_13201_", "_13209_", "_13212_",
  "_13213_", "_13215_", "_13216_", "_13217_", "_13218_", "_13221_", "_13223_", "_13227_",
  "_13230_", "_13231_", "_13232_", "_13233_", "_13234_", "_13235_", "_13238_", "_13239_",
  "_13242_", "_13245_", "_13246_", "_13247_", "_13248_", "_13249_", "_13250_", "_13253_",
  "_13254_", "_13255_", "_13256_", "_13257_", "_13260_", "_13261_", "_13262_", "_13263_",
  "_13264_", "_13265_", "_13266_", "_13267_", "_13268_", "_13269_", "_13272_", "_13273_",
  "_13274_", "_13275_", "_13276_", "_13277_", "_13278_", "_13279_", "_13280_", "_13281_",
  "_13284_", "_13286_", "_13287_", "_13288_", "_13289_", "_13290_", "_13291_", "_13292_",
  "_13293_", "_13296_", "_13297_", "_13298_", "_13299_", "_13300_", "_13301_", "_13302_",
  "_13303_", "_13304_", "_13305_", "_13308_", "_13309_", "_13310_", "_13311_", "_13312_",
  "_13313_", "_13314_", "_13315_", "_13316_", "_13317_", "_13320_", "_13321_", "_13322_",
  "_13323_", "_13324_", "_13325_", "_13326_", "_13327_", "_13328_", "_13329_", "_13332_",
  "_13333_", "_13334_", "_13335_", "_13336_", "_13337_", "_13338_", "_13339_", "_13340_",
  "_13341_", "_13342_", "_13343_", "_13344_", "_13345_", "_13348_", "_13349_", "_13350_",
  "_13351_", "_13352_", "_13353_", "_13356_", "_13357_", "_13358_", "_13359_", "_13360_",
  "_13361_", "_13362_", "_13363_", "_13364_", "_13365_", "_13368_", "_13369_", "_13370_",
  "_13371_", "_13372_", "_13373_", "_13374_", "_13375_", "_13376_", "_13377_", "_13380_",
  "_13381_", "_13382_", "_13383_", "_13384_", "_13385_", "_13386_", "_13387_", "_13388_",
  "_13389_", "_13392_", "_13393_", "_13394_", "_13395_", "_13396_", "_13397_", "_13398_",
  "_13399_", "_13400_", "_13401_", "_13404_", "_13406_", "_13407_", "_13408_", "_13409_",
  "_13410_", "_13411_", "_13412_", "_13413_", "_13416_", "_13417_", "_13418_", "_13419_",
  "_13420_", "_13421_", "_13422_", "_13423_", "_13424_", "_13425_", "_13428_", "_13429_",
  "_13430_", "_13431_", "_13432_", "_13433_", "_13434_", "_13435_", "_13436_", "_13437_",
  "_13440_", "_13441_", "_13442_", "_13443_", "_13444_", "_13445_", "_13446_", "_13447_",
  "_13448_", "_13449_", "_13452_", "_13453_", "_13454_", "_13455_", "_13456_", "_13457_",
  "_13458_", "_13459_", "_13460_", "_13461_", "_13464_", "_13465_", "_13466_", "_13467_",
  "_13468_", "_13469_", "_13470_", "_13471_", "_13472_", "_13473_", "_13476_", "_13477_",
  "_13478_", "_13479_", "_13480_", "_13481_", "_13482_", "_13483_", "_13484_", "_13485_",
  "_13488_", "_13489_", "_13490_", "_13491_", "_13492_", "_13493_", "_13494_", "_13495_",
  "_13496_", "_13497_", "_13500_", "_13501_", "_13502_", "_13503_", "_13504_", "_13505_",
  "_13506_", "_13507_", "_13508_", "_13509_", "_13512_", "_13513_", "_13514_", "_13515_",
  "_13516_", "_13517_", "_13518_", "_13519_", "_13520_", "_13521_", "_13524_", "_13525_",
  "_13526_", "_13527_", "_13529_", "_13530_", "_13531_", "_13532_", "_13533_", "_13536_",
  "_13537_", "_13538_", "_13539_", "_13540_", "_13541_", "_13542_", "_13543_", "_13544_",
  "_13545_", "_18108_", "_18109_", "rebuffer3396", "rebuffer3398", "rebuffer3673", "rebuffer3674", "rebuffer5722",
  "rebuffer6119", "rebuffer6120", "rebuffer6121", "rebuffer6122", "rebuffer6156", "rebuffer6157", "rebuffer6158", "rebuffer7381",
  "load_slew9036", "load_slew9038", "load_slew9039",
]
reason = "the new registers join existing clock leaves, and the removed cells are the dead logic of the old cones of rsp_data_q and rsp_error_q"

[[goal]]
figure = "cells_added"
max = 1092

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4700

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
reason = "request fields held steady from before the request toggle until the acknowledge returns; the step side reads them only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.rsp_error_q", "u_ring_node.rsp_data_q"]
reason = "response held steady from before the acknowledge toggle; the ring side loads it into reply_* only after the toggle has passed its synchronizer"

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
