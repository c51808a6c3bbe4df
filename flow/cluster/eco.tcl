source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/recover.tcl
source flow/common/hold_cells.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::clock_tree_built 1
load_checkpoint_corners $::env(STAGE_IN) [concat $liberty_ss $::env(MACRO_LIBS)] [concat $liberty_ff $::env(MACRO_LIBS_FAST)]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# SCAN INPUT HOLD
# As at the clock tree and global route, shift mode's hold on the scan
# inputs joins the functional constraints, so one repair serves both modes.
proc repair_constraints {} {
  read_constraints $::env(DESIGN_SDC)
  set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[9]}]
}
repair_constraints

# The functional constraints hold scan_en at 0, and the timer then gives the
# scan enable tree no slew at all, while sign-off times it switching. Limits
# are therefore judged with scan_en free.
proc limit_misses {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all -line {\(VIOLATED\)} $limits]
}

# The nets of the pins that miss a limit. A net whose own wire causes the
# miss keeps its pins through a repair, so it is routed again by name: in
# run R26 a two-pin net behind a BUFx24 read 845 ps of slew after its
# detour, pass after pass.
proc limit_miss_nets {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set nets {}
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend nets [string map {"[" "\\[" "]" "\\]"} [get_full_name $net]]
    }
  }
  return [lsort -unique $nets]
}

proc write_summary {file} {
  set summary [open $file w]
  foreach corner {slow fast} {
    puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
    puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
  }
  puts $summary [format "setup_tns_ns %.3f" [expr {[total_negative_slack -max] / 1000.0}]]
  puts $summary [format "hold_tns_ns %.3f" [expr {[total_negative_slack -min] / 1000.0}]]
  puts $summary "flavours [flavour_counts]"
  close $summary
}

# Each net is known by its pins, so a net that gained or lost one is found
# after the repair.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A cell's state is its master, place and orientation. The flavours of a
# cell share their pins and metal and differ only in the threshold-voltage
# implant, so a swap of flavour leaves its wires as they are: the master is
# named without its flavour. In the release run R27 the bound round's
# recovery swapped most of its 1,373 changed cells, and their 2,667 nets
# were all routed again.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {_ASAP7_75t} master
  return [list $master [$inst getLocation] [$inst getOrient]]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# REPAIR ROUND
# Fillers come out first, so that new and larger cells find room. After the
# repair, unchanged cells are locked, so that only new, resized and moved
# cells move, and a net is routed again if its pins changed or one of its
# cells was resized or moved.
set reroute_nets {}
proc repair_round {name repair} {
  set block [ord::get_db_block]
  remove_fillers
  set pins_before [net_pins]
  set cells_before [cell_states]
  global_route -start_incremental
  uplevel #0 $repair

  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $cells_before $inst_name] && [dict get $cells_before $inst_name] eq $state
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set pins_after [net_pins]
  set changed [dict create]
  dict for {net_name pins} $pins_after {
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $pins} {
      dict set changed $net_name 1
    }
  }
  set changed_cells 0
  dict for {inst_name state} [cell_states] {
    if {[dict exists $cells_before $inst_name] && [dict get $cells_before $inst_name] eq $state} {
      continue
    }
    incr changed_cells
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net_name $::reroute_nets {
    if {[$block findNet $net_name] ne "NULL"} {
      dict set changed $net_name 1
    }
  }
  set ::reroute_nets {}
  foreach net_name [dict keys $changed] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $name: $changed_cells cells changed, [dict size $changed] nets to route again"

  global_route -end_incremental
  filler_placement $::fill_cells
  source flow/common/supply.tcl
  route_clean $name
  return $changed_cells
}

# The number of violations in a report of the detailed route.
proc route_violations {report} {
  set stream [open $report r]
  set text [read $stream]
  close $stream
  return [regexp -all -line {^violation type:} $text]
}

# The detailed route of a round, run again on its own wires while
# violations are left. In the release run R27 the router's first start of
# the third limits pass gave up at 1,492 violations, mostly M1 spacing at
# clock pins, after it had reached 30; a second call on those wires went
# on from them. A violation left after the last call stops the stage.
proc route_clean {name} {
  set report $::out/route_drc_$name.rpt
  set tries 3
  for {set try 1} {1} {incr try} {
    detailed_route -output_drc $report -bottom_routing_layer $::route_bottom_layer \
      -top_routing_layer $::route_top_layer
    set left [route_violations $report]
    puts "eco $name: route call $try left $left violations"
    if {$left == 0} {
      return
    }
    if {$try == $tries} {
      error "eco $name: $left routing violations are left after $tries calls of the detailed route"
    }
    file copy -force $report $::out/route_drc_${name}_call$try.rpt
  }
}

# EXTRACTED TIMING
extract_routed $out/before.spef
read_spef $out/before.spef
write_summary $out/before.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_before.rpt
puts "limit violations before: [limit_misses] pins"

# LIMITS
# Slew and load limits are mended on the wires as sign-off reads them.
repair_round limits { repair_design }

# CROSSTALK BOUNDS
# The specification's crosstalk bounds are repaired on their own wires: at
# the slow corner every coupling capacitor counts twice for setup, and at
# the fast corner none counts for hold. Setup is mended by sizing alone
# first, and only what that leaves gets buffers.
extract_routed $out/limits.spef
repair_constraints
read_spef -corner slow -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_setup_factor $out/limits.spef
read_spef -corner fast -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_hold_factor $out/limits.spef
write_summary $out/bounds_before.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_bounds_before.rpt
# The flavours are recovered between the two, on the same wires, so that
# the slower cells take the place of hold buffers. The cones at the tiles'
# and SRAMs' pins keep their flavour: recovered here, they left slews over
# the limit on the broadcast taps that five limits passes did not clear
# (run R26).
file delete $out/recovery.rpt
set macro_cones [macro_cone_cells]
repair_round bounds {
  repair_timing -setup -setup_margin $crosstalk_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
  repair_timing -setup -setup_margin $crosstalk_setup_margin -skip_pin_swap
  recover_flavour SL L $crosstalk_setup_margin $recovery_guards $out/recovery.rpt $::macro_cones
  recover_flavour L R $crosstalk_setup_margin $recovery_guards $out/recovery.rpt $::macro_cones
  repair_hold -hold_margin $crosstalk_hold_margin
}

# HOLD CELLS ON ROUTED WIRES
# The repairs after the tree and at global route pad hold on estimated
# wires with a margin of 10 ps. On the extracted wires many of their cells
# are not needed, so each hold cell of the top whose paths keep the hold
# bound's margin without it is taken back, and its nets are routed again.
# This comes after the bound repair: taken back ahead of it, the setup
# repair sped up the paths that had lost their cells, and the hold repair
# put 968 cells back (run R29). A cell goes only when its paths keep the
# margin on the bound's wires (coupling not counted at FF) and on
# sign-off's wires, where the coupling of a clock net delays the capture
# edge: judged on the bound's wires alone, the take-back left the pin
# registers of ctl_last_cycle 5.6 ps short of hold at FF on sign-off's
# wires (run R33a). A cell that can go on either set of wires alone can go
# on both, since a cell kept only adds delay to its paths.
extract_routed $out/take_back.spef
repair_constraints
read_spef -corner slow $out/take_back.spef
read_spef -corner fast -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_hold_factor $out/take_back.spef
# Cells ahead of an output port stay, since the scan outputs' hold is timed
# only in shift mode, which these constraints do not hold.
set output_cones [dict create]
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
  dict set output_cones [database_name [get_full_name $cell]] 1
}
set bound_back [hold_cells_to_take_back $crosstalk_hold_margin $out/hold_take_back.rpt $output_cones]
read_spef $out/take_back.spef
set signoff_back [dict create]
foreach inst [hold_cells_to_take_back $crosstalk_hold_margin $out/hold_take_back_signoff.rpt $output_cones] {
  dict set signoff_back [$inst getName] 1
}
set hold_cells_back {}
foreach inst $bound_back {
  if {[dict exists $signoff_back [$inst getName]]} {
    lappend hold_cells_back $inst
  }
}
puts "[llength $hold_cells_back] hold cells taken back on both wires ([llength $bound_back] on the bound's, [dict size $signoff_back] on sign-off's)"
repair_round take_back {
  foreach inst $::hold_cells_back {
    take_back_hold_cell $inst
  }
}

# LIMITS AND BOUNDS AGAIN
# The bound repair sizes and buffers against wires that count coupling
# twice, and its new wires left 11 slews over the limit as sign-off reads
# them (run R18). A repaired net can come back from the router longer than
# its estimate, and the nets that a pass routes again move their
# neighbours: in the release run R27 each limits pass cleared its misses
# and brought a few new ones, mostly bus taps beside the mended nets, and
# the passes moved the setup bound from +17.8 to -6.8 ps, after which a
# second bound repair left new limit misses. So each pass judges the
# limits, both bounds and sign-off's hold on the last wires, and mends in
# one round all that is missed: the setup bound by sizing alone and the
# hold bound by the hold repair, on the bounds' wires, and then hold and
# the limits on sign-off's wires, keeping 5% of each limit in hand so that
# a mended net has room for the router's detour. The limits come last, so
# that a cell that the sizing made larger does not leave its input net over
# a limit. Mending the bounds only in a pass with no limit miss did not
# settle on release 1.4's layout: the release build's tenth pass was its
# first with no limit miss, and the setup bound was never mended (run
# R31g). The stage ends
# when nothing is missed, and stops with an error if anything still is
# after the last pass. Each pass writes its misses.
set pass 0
set passes 10
while 1 {
  extract_routed $out/limits_$pass.spef
  read_spef $out/limits_$pass.spef
  set misses [limit_misses]
  if {$misses > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_pass_$pass.rpt
  }
  repair_constraints
  set signoff_hold [worst_slack -min]
  read_spef -corner slow -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_setup_factor $out/limits_$pass.spef
  read_spef -corner fast -keep_capacitive_coupling -coupling_reduction_factor $crosstalk_hold_factor $out/limits_$pass.spef
  set bound_setup [worst_slack -max -corner slow]
  set bound_hold [worst_slack -min -corner fast]
  puts [format "after the bounds, pass %d: %d pins over a limit, bounds setup %.1f ps, hold %.1f ps, sign-off hold %.1f ps" \
    $pass $misses $bound_setup $bound_hold $signoff_hold]
  if {$misses == 0 && $bound_setup >= $crosstalk_setup_floor && $bound_hold >= 0 && $signoff_hold >= 0} {
    break
  }
  if {$pass == $passes} {
    if {$misses > 0} {
      file copy -force $out/limits_pass_$pass.rpt $out/limits_left.rpt
    }
    error [format "after the last pass: %d pins over a limit, bounds setup %.1f ps, hold %.1f ps, sign-off hold %.1f ps" \
      $misses $bound_setup $bound_hold $signoff_hold]
  }
  set last $pass
  incr pass
  set again {}
  if {$bound_setup < $crosstalk_setup_floor} {
    append again {repair_timing -setup -setup_margin $crosstalk_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap} "\n"
  }
  if {$bound_hold < 0} {
    append again {repair_hold -hold_margin $crosstalk_hold_margin} "\n"
  }
  if {$misses > 0 || $signoff_hold < 0} {
    append again [list read_spef $out/limits_$last.spef] "\n"
  }
  if {$signoff_hold < 0} {
    append again {repair_hold -hold_margin $crosstalk_hold_margin} "\n"
  }
  if {$misses > 0} {
    append again {set ::reroute_nets [limit_miss_nets]} "\n"
    append again {repair_design -slew_margin 5 -cap_margin 5} "\n"
  }
  repair_round pass_$pass $again
}
check_placement -verbose -report_file_name $out/check_placement.rpt
check_antennas -report_file $out/antenna.rpt

# CHECKPOINT
write_db $out/$design.odb

# ROUTED TIMING
# The bounds first, then the wires as sign-off reads them.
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
