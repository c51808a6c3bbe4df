# Camrose-EPC tile (hardened partition, 16 instances): the specification's targets

kind = "block"
kit = "asap7"
cells = 51000                  # ceiling: twice the tile's estimate of 25,500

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
