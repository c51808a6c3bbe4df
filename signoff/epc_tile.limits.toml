# Camrose-EPC tile (hardened partition, 16 instances): the specification's targets

kind = "block"
kit = "asap7"
cells = 17000                  # ceiling: twice the tile's corrected estimate of 8,500 at depth 56

[limits]
ir_drop_pct = 0.5              # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                  # targets hold at SS, 0.63 V, 100 C

# CLOCKS

[[timing.clock]]
name = "step_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "step_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# GOALS

[[goal]]
figure = "aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.0

# Outline at RTL freeze: 53.19 um square, 56% starting utilization at depth 56
[[goal]]
figure = "die_area_um2"
max = 2830
