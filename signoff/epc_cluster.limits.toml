# Camrose-EPC cluster (top level): the specification's targets

kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                  # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 6.0 # each instruction SRAM in the analysis

# CLOCKS

[[timing.clock]]
name = "step_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name = "step_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# PORTS

[[timing.port]]
name = ["ic_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ctl_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "ic_*", "ctl_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.25

[[goal]]
figure = "bench_ops_per_step"
min = 16

[[goal]]
figure = "throughput_gops"
value = "bench_ops_per_step / period_ns"
min = 14.4
