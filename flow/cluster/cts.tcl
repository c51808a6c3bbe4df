source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/recover.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

load_checkpoint_corners $::env(STAGE_IN) [concat $liberty_ss $::env(MACRO_LIBS)] [concat $liberty_ff $::env(MACRO_LIBS_FAST)]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# TILE CLOCK PINS
# Each tile takes step_clk on its north edge, so the pins stand in four
# rows, one along the south side of each channel and of the north band.
set step_net [[$block findBTerm step_clk] getNet]
set tile_pins {}
foreach iterm [$step_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "epc_tile"} {
    lappend tile_pins $iterm
  }
}
if {[llength $tile_pins] != 16} {
  error "step_clk reaches [llength $tile_pins] tile clock pins, not 16"
}

set pin_rows [dict create]
set pin_columns {}
foreach iterm $tile_pins {
  lassign [pin_centre $iterm] x y
  dict lappend pin_rows [format %.3f $y] $iterm
  lappend pin_columns $x
}
set row_levels [lsort -real [dict keys $pin_rows]]
set pin_columns [lsort -real -unique $pin_columns]
if {[llength $row_levels] != 4 || [llength $pin_columns] != 4} {
  error "the tile clock pins do not form four rows and four columns"
}
set pitch_x [expr {[lindex $pin_columns 1] - [lindex $pin_columns 0]}]
set pitch_y [expr {[lindex $row_levels 1] - [lindex $row_levels 0]}]
set middle_x [expr {([lindex $pin_columns 1] + [lindex $pin_columns 2]) / 2}]

# H-TREE
# Row level k counts from the south. Every node stands half a channel north
# of its row's pins, and its cells are built from the leaves up.
#  - branch: at the middle of a column pair, drives the two pins 32 um away
#  - row: at the middle of the array, drives the two branches of its row
#  - rows: one for levels 0 and 2, at the middle on level 1, and one for
#    levels 1 and 3, half a column pitch east on level 2
#  - root: at the middle on level 2, drives both rows nodes
# Every path from the root to a tile pin is then two column pitches and one
# and a half row pitches long, with all branch points in rows of cells.
proc node_y {level} {
  expr {[lindex $::row_levels $level] + $::htree_node_offset}
}

set htree_cells {}
set row_nodes {}
for {set level 0} {$level < 4} {incr level} {
  set row [expr {3 - $level}]
  set branch_inputs {}
  foreach side {west east} half {0 1} {
    set loads {}
    foreach iterm [dict get $pin_rows [lindex $row_levels $level]] {
      lassign [pin_centre $iterm] x y
      if {($x > $middle_x) == $half} {
        lappend loads [clock_pin_name $iterm]
      }
    }
    set branch_x [expr {$middle_x + ($half ? 1 : -1) * $pitch_x}]
    set branch [insert_buffer -buffer_cell [dict get $htree_buffers branch] -load_pins $loads \
      -location [list $branch_x [node_y $level]] -buffer_name htree_row${row}_$side -net_name htree_row${row}_$side]
    lappend htree_cells $branch
    lappend branch_inputs "[get_name $branch]/A"
  }
  set node [insert_buffer -buffer_cell [dict get $htree_buffers row] -load_pins $branch_inputs \
    -location [list $middle_x [node_y $level]] -buffer_name htree_row$row -net_name htree_row$row]
  lappend htree_cells $node
  lappend row_nodes "[get_name $node]/A"
}

set even_levels [insert_buffer -buffer_cell [dict get $htree_buffers rows] \
  -load_pins [list [lindex $row_nodes 0] [lindex $row_nodes 2]] \
  -location [list $middle_x [node_y 1]] -buffer_name htree_rows_south -net_name htree_rows_south]
set odd_levels [insert_buffer -buffer_cell [dict get $htree_buffers rows] \
  -load_pins [list [lindex $row_nodes 1] [lindex $row_nodes 3]] \
  -location [list [expr {$middle_x + $pitch_x / 2}] [node_y 2]] -buffer_name htree_rows_north -net_name htree_rows_north]
set htree_root [insert_buffer -buffer_cell [dict get $htree_buffers root] \
  -load_pins [list "[get_name $even_levels]/A" "[get_name $odd_levels]/A"] \
  -location [list $middle_x [node_y 2]] -buffer_name htree_root -net_name htree_root]
lappend htree_cells $even_levels $odd_levels $htree_root

# SPARE FLOPS
# The tree moves the spare flops' clock pins onto its buffers, so they are
# free while it is built and held again after it.
set spare_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_dff_*]
foreach name $spare_flops {
  [$block findInst $name] setDoNotTouch 0
}

# CLOCK ENTRY
# One buffer right at the step_clk pin drives the H-tree root and the tap
# of the top's own tree, which starts beside it.
set clock_pin [lindex [[$block findBTerm step_clk] getBPins] 0]
set entry_x [microns [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
set entry_y [microns [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]]
set top_loads {}
foreach iterm [$step_net getITerms] {
  if {[[$iterm getInst] getName] ne [get_name $htree_root]} {
    lappend top_loads [clock_pin_name $iterm]
  }
}
set top_tap [insert_buffer -buffer_cell $clock_root_buffer -load_pins $top_loads \
  -location [list [expr {$entry_x - 2.0}] $entry_y] -buffer_name top_clock_tap -net_name top_clock]
set clock_entry [insert_buffer -buffer_cell $clock_entry_buffer -net step_clk \
  -location [list $entry_x $entry_y] -buffer_name clock_entry -net_name step_clock_entry]
lappend htree_cells $clock_entry

detailed_placement
foreach cell $htree_cells {
  set_dont_touch $cell
  [$block findInst [get_name $cell]] setPlacementStatus FIRM
}

# SRAM CLOCK PINS
# The SRAMs come off the tree builder's nets and join the register tree
# once it stands, so that they are not balanced as a macro tree of their
# own. Their gate moves to the middle of their clock pins.
set imem_gate [$block findInst u_imem_gate.u_icg]
set imem_net [[$imem_gate findITerm GCLK] getNet]
set sram_pins {}
set sram_x 0.0
set sram_y 0.0
foreach iterm [$imem_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
    lappend sram_pins $iterm
    lassign [pin_centre $iterm] x y
    set sram_x [expr {$sram_x + $x / 5}]
    set sram_y [expr {$sram_y + $y / 5}]
  }
}
if {[llength $sram_pins] != 5} {
  error "the SRAM gate drives [llength $sram_pins] SRAM clock pins, not 5"
}
foreach iterm $sram_pins {
  $iterm disconnect
}
place_inst -name u_imem_gate.u_icg -location [list $sram_x $sram_y]

# TOP AND RING TREES
# The tree builder takes the top's registers and clock gates, and the ring
# clock. Given the H-tree nets as its only nets, it leaves the nets behind
# the clock gates unbalanced (279 ps between the top's registers), so it
# runs on whole clocks. It then sees the H-tree root as a buffer with the
# H-tree and the tiles' insertion behind it, keeps the fixed H-tree cells,
# and balances the top's registers against the tiles' registers.
# The skew and slew bounds of the settings reach the tree builder through
# the flow's clock tree hook, where the tool takes them.
set clock_tree_options {}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
foreach name $spare_flops {
  [$block findInst $name] setDoNotTouch 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMS ON THE TREE
# A buffer beside the gate drives one buffer in the channel next to each
# SRAM clock pin.
foreach iterm $sram_pins {
  $iterm connect $imem_net
}
set imem_cells {}
foreach iterm $sram_pins {
  lassign [pin_centre $iterm] x y
  lappend imem_cells [insert_buffer -buffer_cell $imem_clock_buffer -load_pins [clock_pin_name $iterm] \
    -location [list $sram_x $y] -buffer_name imem_clock_leaf -net_name imem_clock_leaf]
}
lappend imem_cells [insert_buffer -buffer_cell $imem_clock_buffer -net [$imem_net getName] \
  -location [list [expr {$sram_x + 1.0}] $sram_y] -buffer_name imem_clock -net_name imem_clock]
# The tree builder never saw these buffers, so their nets carry no clock
# mark. They are held like the H-tree, which also keeps their flavour.
foreach cell $imem_cells {
  set_dont_touch $cell
}
estimate_parasitics -placement
# TILE INSERTION
# The tile's clock latency from its pin to its registers is read from its
# slow Liberty view (the min and max clock tree paths of step_clk), at the
# slew that the H-tree gives the pin, and the mean of the two is taken.
proc table_at {index values at} {
  if {$at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set k 1} {$k < [llength $index]} {incr k} {
    set high [lindex $index $k]
    if {$at <= $high || $k == [llength $index] - 1} {
      set low [lindex $index [expr {$k - 1}]]
      set share [expr {($at - $low) / ($high - $low)}]
      set first [lindex $values [expr {$k - 1}]]
      return [expr {$first + $share * ([lindex $values $k] - $first)}]
    }
  }
}

proc liberty_clock_insertion {library pin slew} {
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp -indices "pin\\s*\\(\"?$pin\"?\\)\\s*\{" $text found]} {
    error "$library has no pin $pin"
  }
  set body [string range $text [lindex $found 1] end]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$kind;\\s*cell_rise\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]*)\"\\)" $body -> template values]} {
      error "$library gives no $kind for $pin"
    }
    regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
    set total [expr {$total + [table_at [split $index ,] [split $values ,] $slew]}]
  }
  expr {$total / 2}
}

set tile_library {}
foreach library $::env(MACRO_LIBS) {
  if {[string match *epc_tile* [file tail $library]]} {
    set tile_library $library
  }
}

# MEAN ARRIVALS
# Late arrivals at the slow corner, with the tile's insertion added at its
# clock pins. Registers of the top are every sequential standard cell on
# step_clk, its clock gates left out.
proc top_registers {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock step_clk -edge_triggered] -filter "is_register_clock==1"] {
    set inst [$::block findInst [get_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set tile_clock_pins [lmap iterm $tile_pins {get_pins [clock_pin_name $iterm]}]
set tile_pin_mean [mean_arrival $tile_clock_pins]
set tile_slew [get_property [lindex $tile_clock_pins 0] slew_max_rise]
set tile_insertion [liberty_clock_insertion $tile_library step_clk $tile_slew]
set tile_register_mean [expr {$tile_pin_mean + $tile_insertion}]
set registers [top_registers]

# SRAM TAP
# The gate moves to the latest node of the top's tree whose arrival, plus
# the delay from the gate to the SRAM pins, does not pass the mean arrival
# at the top's registers. Only nodes within reach of the gate are taken,
# and a delay chain in front of the gate makes up the rest. Nodes behind
# another clock gate are left out, because the ring writes the SRAMs while
# the root gate is closed.
proc behind_clock_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  error "no clock source found above [$inst getName]"
}

set sram_clock_pins [lmap iterm $sram_pins {get_pins [clock_pin_name $iterm]}]
set gate_clock [get_pins u_imem_gate.u_icg/CLK]
set gate_delay [expr {[mean_arrival $sram_clock_pins] - [get_property $gate_clock arrival_max_rise]}]
set wanted [expr {[mean_arrival $registers] - $gate_delay}]
set best {}
set best_error {}
set far_best {}
set far_error {}
set late_best {}
set late_error {}
set fixed_cells [lmap cell [concat $htree_cells $imem_cells] {get_name $cell}]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $fixed_cells} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "step_clk"} {
    continue
  }
  lassign [pin_centre [$inst findITerm Y]] x y
  set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
  if {$distance > 2 * $imem_tap_reach || [behind_clock_gate $inst]} {
    continue
  }
  set error [expr {$wanted - [get_property $pin arrival_max_rise]}]
  if {$error >= 0 && $distance <= $imem_tap_reach && ($best eq "" || $error < $best_error)} {
    set best $pin
    set best_error $error
  }
  if {$error >= 0 && ($far_best eq "" || $error < $far_error)} {
    set far_best $pin
    set far_error $error
  }
  if {$error < 0 && $distance <= $imem_tap_reach && ($late_best eq "" || $error > $late_error)} {
    set late_best $pin
    set late_error $error
  }
}
# Where every node within reach is later than the aim, the gate reaches
# twice as far for one that is not, and takes the earliest node within
# reach only if there is none. Left on the net that the tree builder gave
# it, the SRAM pins trailed the top's registers by 145 ps and their write
# inputs took 334 hold cells at the tree, and on the earliest node within
# reach they still trailed by 55 ps (run R31).
if {$best eq ""} {
  set best $far_best
  set best_error $far_error
}
if {$best eq ""} {
  set best $late_best
  set best_error $late_error
}
if {$best eq ""} {
  error "no node of the free-running tree lies within $imem_tap_reach um of the SRAM gate"
}
set gate_iterm [$imem_gate findITerm CLK]
$gate_iterm disconnect
$gate_iterm connect [$block findNet [get_name [get_nets -of_objects $best]]]
estimate_parasitics -placement
puts [format "SRAM gate on %s, %.1f ps from its aim" [get_full_name $best] $best_error]

# TOP TREE DELAY
# Buffers go in one at a time between the top's tap and its tree, while the
# top's registers trail the tiles' by more than half the last buffer's delay.
set delay_cells {}
set top_mean [mean_arrival $registers]
puts [format "before the delay: tile pins %.1f ps, tile insertion %.1f ps, tile registers %.1f ps, top registers %.1f ps" \
  $tile_pin_mean $tile_insertion $tile_register_mean $top_mean]
set stage $clock_delay_tolerance
while {$tile_register_mean - $top_mean > max($stage / 2, $clock_delay_tolerance)} {
  set tap_net [get_name [get_nets -of_objects [get_pins [get_name $top_tap]/Y]]]
  lappend delay_cells [insert_buffer -buffer_cell $clock_delay_buffer -net $tap_net \
    -location [list [expr {$entry_x - 4.0}] $entry_y] -buffer_name top_clock_delay -net_name top_clock_delay]
  estimate_parasitics -placement
  set new_mean [mean_arrival $registers]
  set stage [expr {$new_mean - $top_mean}]
  set top_mean $new_mean
}
set top_mean [mean_arrival $registers]
puts [format "after [llength $delay_cells] delay buffers: top registers %.1f ps, tile registers %.1f ps" \
  $top_mean $tile_register_mean]
detailed_placement
foreach cell $delay_cells {
  set_dont_touch $cell
}

# SRAM DELAY
# Buffers go in one at a time in front of the SRAM gate, while the SRAM
# clock pins lead the top's registers by more than half the last buffer's
# delay. Without them the pins led by 41 ps at SS, which the skew check
# counts (run R30).
set imem_delay_cells {}
set sram_mean [mean_arrival $sram_clock_pins]
set stage $clock_delay_tolerance
while {$top_mean - $sram_mean > max($stage / 2, $clock_delay_tolerance)} {
  lappend imem_delay_cells [insert_buffer -buffer_cell $clock_delay_buffer -load_pins u_imem_gate.u_icg/CLK \
    -location [list [expr {$sram_x - 2.0}] $sram_y] -buffer_name imem_clock_delay -net_name imem_clock_delay]
  estimate_parasitics -placement
  set new_mean [mean_arrival $sram_clock_pins]
  set stage [expr {$new_mean - $sram_mean}]
  if {$stage <= 0} {
    error "an SRAM delay buffer moved the SRAM clock pins by $stage ps"
  }
  set sram_mean $new_mean
}
puts [format "after [llength $imem_delay_cells] SRAM delay buffers: SRAM clock pins %.1f ps, top registers %.1f ps" \
  $sram_mean $top_mean]
detailed_placement
foreach cell $imem_delay_cells {
  set_dont_touch $cell
}

# CLOCK WIRES
# Every clock net of the top keeps twice the spacing of its layer, and the
# nets above the leaves route on M6 and M7, above the tiles' M5 pins. Four
# times the spacing cut the clock nets' coupling from 26% to 14% of their
# capacitance, but crowded the channels, and the ECO's repairs could no
# longer bring every slew within its limit (runs R17 and R18). The width
# stays at the minimum, because the kit allows only a few wider widths and
# flags even multiples of the minimum on short pieces.
create_ndr -name clock_wires -spacing *2
assign_ndr -ndr clock_wires -all_clocks

# CLOCK REPORT
# Arrivals at the slow corner before repair: the tiles' pins and registers,
# the top's registers and the SRAM clock pins.
set report [open $out/clock.rpt w]
puts $report [format "tile insertion from %s at %.1f ps slew: %.1f ps" [file tail $tile_library] $tile_slew $tile_insertion]
set tile_arrivals [lmap pin $tile_clock_pins {get_property $pin arrival_max_rise}]
set top_arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
set sram_arrivals [lmap iterm $sram_pins {get_property [get_pins [clock_pin_name $iterm]] arrival_max_rise}]
foreach {name values offset} [list "tile clock pins" $tile_arrivals 0.0 "tile registers" $tile_arrivals $tile_insertion \
    "top registers" $top_arrivals 0.0 "SRAM clock pins" $sram_arrivals 0.0] {
  set low [expr {[tcl::mathfunc::min {*}$values] + $offset}]
  set high [expr {[tcl::mathfunc::max {*}$values] + $offset}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] + $offset}]
  puts $report [format "%-16s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" $name [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts $report "delay buffers: [llength $delay_cells], SRAM delay buffers: [llength $imem_delay_cells]"
puts $report "\nH-tree nodes, arrival at the output"
foreach cell $htree_cells {
  set pin [get_pins [get_name $cell]/Y]
  lassign [pin_centre [[$block findInst [get_name $cell]] findITerm Y]] x y
  puts $report [format "%-24s %7.1f %7.1f  %6.1f ps  slew %5.1f ps" [get_name $cell] $x $y [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $report

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which only exists once
# the tree is built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(DESIGN_SDC)
report_clock_latency -clock step_clk -include_internal_latency > $out/latency.rpt
report_clock_skew -clock step_clk -include_internal_latency >> $out/latency.rpt
report_clock_latency -clock ring_clk >> $out/latency.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin

# FLAVOUR RECOVERY
# Cells with slack to spare move to slower flavours before hold is
# repaired, so that their delay does the work of hold buffers.
# The cones at the tiles' and SRAMs' pins keep their flavour, since their
# coupling decides the crosstalk setup bound of every hop.
file delete $out/recovery.rpt
set macro_cones [macro_cone_cells]
recover_flavour SL L $recovery_placed_margin $recovery_guards $out/recovery.rpt $macro_cones
recover_flavour L R $recovery_placed_margin $recovery_guards $out/recovery.rpt $macro_cones

# SCAN INPUT HOLD
# The scan inputs are bounded by a maximum delay alone in functional mode,
# yet shift mode holds them from the mean clock arrival. That hold check is
# added here, so one repair serves both modes.
set_input_delay {*}[at_mean_arrival step_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[9]}]
repair_hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
source flow/common/supply.tcl
estimate_parasitics -placement

# REPORTS
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup_slack_ns %.3f" $corner [expr {[worst_slack -max -corner $corner] / 1000.0}]]
  puts $summary [format "%s hold_slack_ns %.3f" $corner [expr {[worst_slack -min -corner $corner] / 1000.0}]]
}
puts $summary [format "setup_tns_ns %.3f" [expr {[total_negative_slack -max] / 1000.0}]]
puts $summary "flavours [flavour_counts]"
close $summary
report_clock_skew -clock step_clk -include_internal_latency >> $out/latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_design_area

# CHECKPOINT
write_db $out/$design.odb
