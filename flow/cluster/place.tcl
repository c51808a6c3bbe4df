source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# BROADCAST COLUMN BUFFERS
# Every bus bit reaches each tile column through a buffer of its own, which
# drives the column's four pins of that bit on one straight trunk over the
# column. The four buffers of a bit sit in the channel or band just north of
# the tile that drives it (for an input word, the band beside its pins), so
# the bit crosses the array east to west once, there, and the trunks take M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster epc_tile]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master && [regexp {g_tile\\?\[(\d+)} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
set tile_rows_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend tile_rows_y [expr {double([[[dict get $tiles [expr {4 * $row}]] getBBox] yMin]) / $dbu}]
}
set core [$block getCoreArea]
set north_band_y [expr {([lindex $tile_rows_y 0] + $tile_height + double([$core yMax]) / $dbu) / 2}]
set south_band_y [expr {(double([$core yMin]) / $dbu + [lindex $tile_rows_y 3]) / 2}]

set array_x [expr {double([[[dict get $tiles 0] getBBox] xMin]) / $dbu}]
set tap_x [expr {$array_x - $strip_gap_min / 2}]
set inserted 0
set taps 0
set column_buffers {}
for {set word 0} {$word < 20} {incr word} {
  if {$word < 16} {
    set row [expr {$word / 4}]
    set buffer_y [expr {$row == 0 ? $north_band_y : ([lindex $tile_rows_y [expr {$row - 1}]] + [lindex $tile_rows_y $row] + $tile_height) / 2}]
  } else {
    set buffer_y [expr {$word % 2 == 0 ? $north_band_y : $south_band_y}]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    for {set column 0} {$column < 4} {incr column} {
      set loads {}
      set pin_x 0.0
      for {set row 0} {$row < 4} {incr row} {
        set inst [dict get $tiles [expr {4 * $row + $column}]]
        set iterm [$inst findITerm "bcast\[[expr {32 * $word + $bit}]\]"]
        if {$iterm eq "NULL"} {
          error "[$inst getName] has no pin bcast\[[expr {32 * $word + $bit}]\]"
        }
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        set box [$iterm getBBox]
        set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      }
      lappend column_buffers [insert_buffer -buffer_cell $bus_column_buffer -load_pins [lmap pin $loads { get_pins $pin }] \
        -location [list $pin_x $buffer_y] -buffer_name bus_w${word}_b${bit}_c${column} -net_name bus_w${word}_b${bit}_c${column}]
      incr inserted
    }

    # The top's own loads of a tile's result, the output-lane select, take
    # the bit through one more buffer at the west end of the same channel,
    # so every row's results enter the strip through their own channel.
    if {$word < 16} {
      set result [[[dict get $tiles $word] findITerm "result\[$bit\]"] getNet]
      set top_loads {}
      foreach iterm [$result getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![string match bus_w* [[$iterm getInst] getName]]} {
          lappend top_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {[llength $top_loads] > 0} {
        lappend column_buffers [insert_buffer -buffer_cell $bus_column_buffer -load_pins $top_loads \
          -location [list $tap_x $buffer_y] -buffer_name bus_w${word}_b${bit}_tap -net_name bus_w${word}_b${bit}_tap]
        incr taps
      }
    }
  }
}
puts "inserted $inserted broadcast column buffers and $taps taps for the output-lane select"

# The buffers are legalized where they were put and then held there, and
# neither they nor their nets are rebuffered until the global route, so
# each trunk stays one straight net over its column.
detailed_placement
foreach inst $column_buffers {
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst setPlacementStatus FIRM
  set_dont_touch $inst
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# The staging registers and their gates, legal now beside their SRAM pins,
# are held there until the global route.
source flow/cluster/staging.tcl
foreach entry [staging_cells $block] {
  lassign $entry flop gate pin
  $flop setPlacementStatus FIRM
  $gate setPlacementStatus FIRM
}

# SPARE CELLS
# The islands go in ahead of the timing-driven placement and are held where
# they are legalized, so that the logic settles round them.
source flow/common/spares.tcl
set spare_cells [insert_spares $spare_mix [expr {round($spare_cover_radius * $dbu)}] [expr {round($spare_bin * $dbu)}]]
detailed_placement
hold_spares $spare_cells $out/spares.txt

# TIMING-DRIVEN PLACEMENT
# Placement goes on from the first one, so the chains stitched from it stay short.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# SCAN ENABLE TREE
# The pin is on the south edge, so the root buffer goes just north of it and
# the repair builds the tree below it.
set enable_box [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell $scan_enable_buffer -buffer_name scan_en_root -net_name scan_en_tree \
  -location [list [expr {double([$enable_box xMin]) / $dbu}] [expr {double([$enable_box yMax]) / $dbu + 2.0}]]

# PORT BUFFERS
# Every switching port meets a buffer next to its pin, as at the tile, so
# the chip top sees one known load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# DESIGN RULES
repair_design
source flow/common/supply.tcl

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# CHECKS
check_constrained $out/check_setup.rpt
check_macros
check_placement -verbose -report_file_name $out/check_placement.rpt
check_supplies VDD VSS

report_worst_slack -max
report_tns
report_design_area

# CHECKPOINT
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list $tap_cell] $out/$design.v
