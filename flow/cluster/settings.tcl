# FLOORPLAN
# The sizes are derived in "Camrose-EPC floorplan". Everything that depends
# on the tile follows from its abstract, so only margins are set here.
set core_margin 2.16
set tile_channel_max 12.0                ;# the specification's limit
set band_height 15.0
set strip_gap_min 12.0                   ;# SRAM column to tile column 0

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
# top. Placement there is held to repeaters and clock buffers.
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

# M7 pairs at a quarter of the tile pitch, four over each tile, crossing its
# M6 straps. Each pair blocks 22 M7 tracks, so four take about 8% of the
# tracks over a tile against the 10% that the plan allows.
set strap_m7 {width 0.544 spacing 0.576 per_tile 4}
set m7_track_share_max 0.10

# M8 and M9 straps run under the bump rows and columns. VDD and VSS bumps
# each repeat every 50 um and are staggered by half of that.
set bump_pitch 50.0
set strap_m8 {width 1.600}
set strap_m9 {width 1.600}

# Cut pitches that keep the stacked vias of wide straps within the via
# spacing rules, which the default arrays break above M6.
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis. These are the extraction rules' values, in the units of setRC.
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}
