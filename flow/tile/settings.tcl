# FLOORPLAN
# The tile is square and starts at 56% utilization of its core. The margin
# between core and die keeps the M5 straps clear of the pins on the north
# and south edges, and is a whole number of rows and sites.
set start_utilization 0.56
set core_margin 1.08

# PINS
# Broadcast words alternate between the north edge (even words) and the south
# edge (odd words). Along both edges the pins are sorted by bit, so each bit
# slice of the three 20:1 selects sees all 20 words within a few microns.
# The result leaves from the north edge inside its bit slice. Clock, stall,
# reset, scan and the instruction sit at the north centre, next to the root
# clock gate and the decoder.
set pin_layer M5
set pin_size {0.024 0.200}
set pin_track_pitch 0.048
set pin_track_offset 0.012

# The top reaches a pin only along the pin itself, on M5 from outside the
# tile, so the access depth is the pin's length into the tile.
set pin_access_depth [lindex $pin_size 1]

# ABSTRACT
# The abstract covers M1 to M6 over the whole tile, so the top routes over
# a tile on M7 alone. Each pin stays open with the router's 72 nm spacing
# to a wide obstruction on M4 to M6.
set abstract_layers {M1 M2 M3 M4 M5 M6}
set abstract_pin_clearance 0.072

# POWER GRID
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set supply_pin_layer M6

# PLACEMENT
# Port buffers are LVT, because the SLVT share is capped.
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers M2-M6
set clock_layers M4-M6

# SPARE CELLS
# Spares are RVT, apart from the XOR, whose RVT fast views lack an arc of
# their slow views.
# A fix inside the tile changes all sixteen instances, so an island holds
# one flop. Islands cover the logic cells' bins within 70% of the reach,
# which leaves the rest for the bins and for legalization.
set spare_mix {
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2 NOR2xp33_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 3
  ao21 AO21x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
  xor2 XOR2xp5_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_clock_gate u_root_gate.u_icg
set spare_reach_max 30.0                 ;# um, the specification's bound
set spare_cover_radius [expr {0.7 * $spare_reach_max}]
set spare_bin 2.0                       ;# um

# SCAN
# Two chains per tile, chain 0 in the west half and chain 1 in the east half,
# both starting and ending at the north centre.
set scan_chain_count 2
set scan_strip_width 4.0
set scan_exempt_patterns {*sync*.first_q*}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 100                        ;# per net of the scan_en tree

# CLOCK TREE
# The skew bound keeps every register, the port registers among them, within
# the specification's 30 ps of the mean clock arrival. The slew aim at the
# slow corner leaves the 60 ps limit at the typical corner well clear.
set root_gate_name u_root_gate.u_icg
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_slew 50
set clock_max_skew 30
set clock_cluster_size 24

# TIMING REPAIR
# Hold keeps 10 ps in hand, because flat timing at the top reads hold inside
# a block a few ps worse than the block's own run.
set setup_margin 10
set hold_margin 10

# A hold cell is taken back on routed wires when its paths keep 10 ps at FF
# with no coupling: the crosstalk hold bound's 5 ps and about 5 ps that
# flat timing reads inside a block below the block's own run.
set take_back_margin 10

# FLAVOUR RECOVERY
# After routing, every cell whose paths keep the margin at the slow corner,
# with each coupling capacitor counted twice as the crosstalk setup bound
# counts it, moves to the next slower flavour. The guards let the cells with
# the most slack go first.
set crosstalk_setup_factor 2.0
set recovery_setup_margin 10
set recovery_guards {60 30 10 0}

# ROUTING
# Signals and clocks route on M2 to M6, below the top's M7. A quarter of each
# layer is held back in global routing for the detailed router's detours.
set routing_adjustment 0.25
