source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/recover.tcl
source flow/common/hold_cells.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) $liberty_ss $liberty_ff
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILLER CELLS
# Every gap in the rows is filled before the detailed route, so the router
# sees the fillers' rails and no cell is added next to a finished wire.
filler_placement $fill_cells
source flow/common/supply.tcl
check_placement -verbose -report_file_name $out/check_placement.rpt

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M6

# HOLD CELLS ON ROUTED WIRES
# The hold repair after the tree pads hold on estimated wires. On the
# extracted wires each hold cell whose paths keep the take-back margin
# without it, at FF with no coupling as the crosstalk hold bound reads
# them, is taken back. The cones at the ports keep theirs, so the views
# keep their hold arrivals.
extract_routed $out/routed.spef
read_spef -corner slow $out/routed.spef
read_spef -corner fast -keep_capacitive_coupling -coupling_reduction_factor 0.0 $out/routed.spef
read_constraints $::env(DESIGN_SDC)
set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports scan_in*]
set hold_cells_back [hold_cells_to_take_back $take_back_margin $out/hold_take_back.rpt [port_cone_cells]]

set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
set touched {}
foreach inst $hold_cells_back {
  lappend touched [[[lindex [hold_cell_pins $inst] 0] getNet] getName]
  take_back_hold_cell $inst
}
# A cell's input net is gone when a cell ahead of it was taken back later,
# and its loads are then on that cell's input net, which is listed too.
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
filler_placement $fill_cells
source flow/common/supply.tcl
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M6
set report [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "$violations routing violations after the hold cells were taken back"
}

# ANTENNAS
# The kit has no antenna rules, so this check can only come out clean; it
# stays to catch a change of technology file.
check_antennas -report_file $out/antenna.rpt

# CHECKPOINT
# The database is written ahead of the extraction, which drops the router's
# patches.
write_db $out/$design.odb

# ROUTED TIMING
# The SDC is read again on the extracted wires, so that the port budgets
# count from the routed mean clock arrival.
extract_routed $out/$design.spef
read_spef $out/$design.spef
read_constraints $::env(DESIGN_SDC)
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
  puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
}
puts $summary [format "setup_tns_ns %.3f" [expr {[total_negative_slack -max] / 1000.0}]]
close $summary
report_clock_skew -clock step_clk > $out/skew.rpt
report_clock_latency -clock step_clk >> $out/skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area

# The taken-back cells leave hold at FF and every limit as the flow reads
# them, since no repair follows in the tile.
if {[worst_slack -min -corner fast] < 0} {
  error "hold at FF is [worst_slack -min -corner fast] ps after the hold cells were taken back"
}
set stream [open $out/limits.rpt]
set limit_misses [regexp -all -line {\(VIOLATED\)} [read $stream]]
close $stream
if {$limit_misses > 0} {
  error "$limit_misses pins miss a slew, load or fanout limit after the hold cells were taken back"
}
