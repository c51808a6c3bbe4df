# NOISE REPAIR
# The layout tool's design repair also buffers nets into and over hardened
# blocks, and cuts long nets, against crosstalk, which no limit of the
# specification asks for. Over the tile array that took some 20,000 buffers
# at global route, so these cures are turned off. Slew, capacitance and
# fanout repair stay as they are.
set_signoff_parts -noise_cures 0
