source flow/common/platform.tcl
source flow/common/load.tcl
source flow/cluster/settings.tcl
source flow/eco/settings.tcl
source flow/eco/edit.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) [concat $liberty_ss $::env(MACRO_LIBS)] [concat $liberty_ff $::env(MACRO_LIBS_FAST)]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
source $::env(REPAIR_HOOK)
set block [ord::get_db_block]

# SIGNED-OFF CELLS AND NETS
# As in the patch, repairs can only add buffers on the changed nets and
# size the cells that the change added.
set added [dict create]
foreach name [read_lines $::env(ECO_ADDED)] {
  dict set added $name 1
}
set added_insts [lmap name [dict keys $added] {$block findInst $name}]
freeze_signed_off_cells $block $added_insts [read_lines $::env(ECO_NETS)]
puts "eco mend: [llength $::frozen_cells] cells and [llength $::frozen_nets] nets of the signed-off layout held"

# SCAN INPUT HOLD
# As in the layout's own ECO stage, shift mode's hold on the scan inputs
# joins the functional constraints, so one repair serves both modes.
proc repair_constraints {} {
  read_constraints $::env(DESIGN_SDC)
  set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[9]}]
}
repair_constraints

# Limits are judged with scan_en free, as sign-off times it switching.
proc limit_misses {name} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set channel [open $::out/limits_$name.rpt w]
  puts $channel $limits
  close $channel
  return [regexp -all -line {\(VIOLATED\)} $limits]
}

proc write_summary {file} {
  set summary [open $file w]
  foreach corner {slow fast} {
    puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
    puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
  }
  puts $summary [format "setup_tns_ns %.3f" [expr {[total_negative_slack -max] / 1000.0}]]
  puts $summary [format "hold_tns_ns %.3f" [expr {[total_negative_slack -min] / 1000.0}]]
  close $summary
}

# A net of 1.1 that the router took up again can come back longer and miss
# a limit (a 100 um net at 437 ps of slew, run R20). Such a net is freed
# for buffering; its cells stay as they are.
proc release_violating_nets {name} {
  set channel [open $::out/limits_$name.rpt]
  set released 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [sta::find_pin $pin_name]
      if {$pin ne "" && $pin ne "NULL"} {
        set net [$pin net]
        if {$net ne "" && $net ne "NULL"} {
          unset_dont_touch $net
          incr released
        }
      }
    }
  }
  close $channel
  return $released
}

# Likewise the nets of a path that the new wires pushed below the bound's
# slack are freed for buffering: the router moved neighbours of the change
# too, and one bus path fell from +28 to -37 ps with coupling counted twice
# (run R20).
proc release_failing_paths {delay corner margin} {
  set released 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [$path points] {
      set net [[$point pin] net]
      if {$net ne "" && $net ne "NULL"} {
        unset_dont_touch $net
        incr released
      }
    }
  }
  return $released
}

set ::mend_routed {}

# REPAIR ROUND
# Every cell of 1.1 is locked during the repair, so that nothing of 1.1
# shifts to make room for a buffer (seven cells moved by one site while
# only the legalization was locked). Only nets whose pins changed are
# routed again.
proc mend_round {name repair} {
  set block [ord::get_db_block]
  set cells_before [cell_names]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  uplevel #0 $repair
  set new_cells [new_names $cells_before]
  detailed_placement
  set changed [changed_nets $pins_before [net_pins]]
  if {[llength $new_cells] == 0 && [llength $changed] == 0} {
    global_route -end_incremental
    filler_placement $::fill_cells
    puts "eco mend $name: nothing changed"
    return 0
  }
  foreach net_name $changed {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco mend $name: [llength $new_cells] cells added, [llength $changed] nets to route again"
  lappend ::mend_routed {*}$changed
  global_route -end_incremental
  filler_placement $::fill_cells
  source flow/common/supply.tcl
  detailed_route -output_drc $::out/route_drc_$name.rpt -bottom_routing_layer $::route_bottom_layer \
    -top_routing_layer $::route_top_layer
  foreach cell $new_cells {
    dict set ::added $cell 1
  }
  return [llength $new_cells]
}

# EXTRACTED TIMING
extract_routed $out/before.spef
read_spef $out/before.spef
write_summary $out/before.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_before.rpt
set misses [limit_misses before]
puts "eco mend: $misses limit violations before"

# LIMITS
if {$misses > 0} {
  repair_constraints
  puts "eco mend: [release_violating_nets before] violating nets freed for buffering"
  mend_round limits { repair_design }
  extract_routed $out/limits.spef
}

# CROSSTALK BOUNDS
# Both bounds are judged with the factors of the layout's own ECO stage.
set spef [expr {[file exists $out/limits.spef] ? "$out/limits.spef" : "$out/before.spef"}]
repair_constraints
read_spef -corner slow -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_setup_factor $spef
read_spef -corner fast -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_hold_factor $spef
write_summary $out/bounds_before.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_bounds_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_bounds_before.rpt
set setup_miss [expr {[worst_slack -max -corner slow] < $eco_setup_margin}]
set hold_miss [expr {[worst_slack -min -corner fast] < $eco_hold_margin}]
puts "eco mend: bounds before repair, setup [worst_slack -max -corner slow] ps, hold [worst_slack -min -corner fast] ps"
if {$setup_miss || $hold_miss} {
  puts "eco mend: [release_failing_paths max slow $eco_setup_margin] setup and [release_failing_paths min fast $eco_hold_margin] hold path pins freed"
  mend_round bounds {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin
  }
}

# LIMITS AGAIN
# New wires can come back longer than their estimate, so limits are judged
# again on them, and a miss that remains after the last pass stops the
# stage.
for {set pass 0} {$pass <= $eco_limit_passes} {incr pass} {
  extract_routed $out/limits_$pass.spef
  read_spef $out/limits_$pass.spef
  set misses [limit_misses pass_$pass]
  puts "eco mend: $misses limit violations after the bounds, pass $pass"
  if {$misses == 0} {
    break
  }
  if {$pass == $eco_limit_passes} {
    error "$misses limit violations remain after $eco_limit_passes passes"
  }
  repair_constraints
  puts "eco mend: [release_violating_nets pass_$pass] violating nets freed for buffering"
  mend_round limits_$pass { repair_design }
}
check_placement -verbose -report_file_name $out/check_placement.rpt
thaw_signed_off_cells $block

# CHECKPOINT
write_db $out/$design.odb
write_lines $out/cells_added.txt [dict keys $added]
write_lines $out/nets_routed.txt [lsort -unique $::mend_routed]

# ROUTED TIMING
extract_routed $out/$design.spef
read_spef -corner slow -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_setup_factor $out/$design.spef
read_spef -corner fast -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_hold_factor $out/$design.spef
read_constraints $::env(DESIGN_SDC)
write_summary $out/bounds.txt
read_spef $out/$design.spef
write_summary $out/summary.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area
