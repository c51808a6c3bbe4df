# FLOORPLAN
# The sizes are derived in "Camrose-EPC floorplan". Everything that depends
# on the tile follows from its abstract, so only margins are set here.
set core_margin 2.16
set tile_channel_max 12.0                ;# the specification's limit
set band_height 15.0
set strip_gap_min 24.0                   ;# SRAM column to tile column 0

# Tiles sit on a grid of 0.432 um (8 sites, 9 M5 tracks), so their M5 pins
# land on the top's tracks, and on 0.54 um (2 rows), so their rails keep the
# parity of the top's rows.
set macro_grid_x 0.432
set macro_grid_y 0.540

# SRAMs sit on 2.16 um in y, which puts their M4 pins on the top's tracks.
set sram_grid_y 2.160

# Rows are cut 1.08 um clear of every macro. A row left narrower than
# row_min_width is removed, because it could hold no tap cell, and this
# clears the vertical tile channels and the gap between strip and array.
set macro_halo 1.08
set row_min_width 15.0

# The pin register column (ic registers and FIFOs) and the SRAM channel
# (staging registers) must keep rows of full width beside their macros.
set io_column_min [expr {$row_min_width + $macro_halo}]
set sram_channel_min [expr {$row_min_width + 2 * $macro_halo}]

# The horizontal channels between tile rows carry the east-west nets of the
# top. A partial blockage there pushed the channels' taps out of legal
# places, so the fill of each channel is measured against this limit instead.
set channel_max_density 30

# PINS
# North and south pins on M5, west pins on M4, every pin on its own track.
set vertical_pin_layer M5
set vertical_pin_size {0.024 0.200}
set vertical_pin_pitch 0.048
set vertical_pin_offset 0.012
set horizontal_pin_layer M4
set horizontal_pin_size {0.200 0.024}
set horizontal_pin_pitch 0.048
set horizontal_pin_offset 0.012

# POWER GRID
# Rails and M5/M6 straps as in the tile, outside the tiles only.
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400}

# M7 pairs at a third of the tile width, three over each tile, crossing its
# M6 straps. A wire keeps 72 nm from a strap this wide, so each strap blocks
# 11 or 12 tracks, and three pairs take at most 66 of the 831 tracks over a
# tile (7.9%) against the 10% that the plan allows. Four pairs took 10.6%.
set strap_m7 {width 0.544 spacing 0.576 per_tile 3}
set m7_track_share_max 0.10

# VDD and VSS bumps each repeat every 50 um and are staggered by half of
# that. M8 and M9 carry only the supply, so their straps alternate between
# the nets as closely as the kit allows. They take the largest width of both
# layers (2.0 um) and keep the 1.0 um spacing of wide wires. The number of
# steps from a VDD to a VSS bump row must be odd, so that every bump lands
# on a crossing of its own net, and seven steps of 3.571 um are the most
# that fit.
set bump_pitch 50.0
set top_strap_steps 7
set strap_m8 {width 2.000}
set strap_m9 {width 2.000}

# Cut pitches that keep the stacked vias of wide straps within the via
# spacing rules, which the default arrays break above M6.
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis. These are the extraction rules' values, in the units of setRC.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}


# SCAN
# The top's own flops form chain 8 (step_clk) and chain 9 (ring_clk), each
# from the clock that reaches its flops, so no chain crosses clocks. The
# first stages of the ring handshake synchronizers stay plain flops, so no
# scan multiplexer sits in front of a metastable stage. The reset
# synchronizers clear asynchronously and have no scan twin.
set scan_chain_clocks {8 step_clk 9 ring_clk}
set scan_bin_width 10.0
set scan_exempt_patterns {
  u_ring_node.u_request_sync.first_q*
  u_ring_node.u_ack_sync.first_q*
  u_ring_node.u_ring_link_sync.first_q*
  u_step_rst_sync.*
  u_ring_rst_sync.*
  u_step_rst_ring_sync.*
  u_ring_rst_step_sync.*
}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 100                        ;# per net of the scan_en tree

# PLACEMENT
# The channels over tile column 0 carry most east-west nets of the top. At
# a density of 0.60 their cells piled up beside the first vertical channel,
# where the router could not clear the turns, so the density is kept low
# and the placer spreads them along the channels.
set place_density 0.30

# SPARE CELLS
# Spares are RVT, apart from the XOR, whose RVT fast views lack an arc of
# their slow views.
# Islands cover the bins of the top's logic cells within 75% of the reach,
# which leaves the rest for the bins and for legalization. An island holds
# one flop, since 35 islands with two each came near the area budget.
set spare_mix {
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2 NOR2xp33_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 3
  ao21 AO21x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
  xor2 XOR2xp5_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_R 2
  dff DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_clock_gate u_root_gate.u_icg
set spare_reach_max 60.0                 ;# um, the specification's bound
set spare_cover_radius [expr {0.75 * $spare_reach_max}]
set spare_bin 4.0                       ;# um

# M1 carries the rails and cell pins, so signals start on M2. M7 runs north
# to south only, which is its preferred direction in the kit. Clock nets
# above the leaves stay above the tiles' M5 pins. Port buffers are LVT,
# because the SLVT share is capped.
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M6-M7

# BROADCAST BUFFERS
# Each bus bit drives one buffer per tile column and one tap for the top's
# output-lane select, all in the channel or band beside its driver.
set bus_column_buffer BUFx4_ASAP7_75t_L

# CLOCK TREE
# The H-tree to the tile clock pins is built by hand from these cells, one
# size for each level, so every branch of a level is loaded alike. Each
# node sits in the horizontal channel or band above its tile row, at this
# distance north of the tiles' clock pins, which is half a channel.
set clock_entry_buffer BUFx12_ASAP7_75t_L
set htree_buffers {root BUFx12_ASAP7_75t_L rows BUFx12_ASAP7_75t_L row BUFx12_ASAP7_75t_L branch BUFx8_ASAP7_75t_L}
set htree_node_offset 5.8

# The tree builder makes the rest: the top's registers, its clock gates
# and the ring clock. The top's tree is then delayed by a chain of these
# buffers until its mean arrival matches that of the tiles' registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_tolerance 10.0                 ;# ps
set clock_max_slew 50
set clock_max_skew 30
set clock_cluster_size 24
set imem_clock_buffer BUFx8_ASAP7_75t_L
set imem_tap_reach 60.0                         ;# um

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# The specification's crosstalk bounds: the factor on every coupling
# capacitor for setup at the slow corner and for hold at the fast corner.
# The flow sees the tiles by their views, whose own wires count once, so
# the bounds are repaired with margins that cover the tiles' share of a
# hop. Setup keeps the 27 ps of run R17b and some room. For hold, removing
# the tiles' coupling moved no bus path by more than 0.7 ps, and the flat
# check read the top's own paths up to 3.5 ps below the repair's aim (run
# R24), so 5 ps is kept.
set crosstalk_setup_factor 2.0
set crosstalk_hold_factor 0.0
set crosstalk_setup_margin 40
set crosstalk_hold_margin 5
# The least setup slack of the bound that the ECO stage may end with. The
# flat check adds the tiles' ends of a hop, which took 9 ps of release
# 1.2's final 28 ps (run R21).
set crosstalk_setup_floor 10

# FLAVOUR RECOVERY
# After the clock tree, on placed wires, cells move to slower flavours while
# every path keeps the crosstalk setup margin, since the routed wires and
# their coupling are still to come. The ECO stage recovers again on routed
# wires with coupling counted twice.
set recovery_placed_margin 40
set recovery_guards {60 30 10 0}

# ROUTING
# A tenth of each layer is held back in global routing for the detailed
# router's detours. A quarter overflowed at the tiles' north pin rows in the
# channels. M8 and M9 carry only the supply.
set routing_adjustment 0.10
set route_bottom_layer M1
set route_top_layer M7
