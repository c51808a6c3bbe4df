source flow/common/platform.tcl
source flow/common/load.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty_ss {
  read_liberty $lib
}
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN)
read_constraints $::env(DESIGN_SDC)

# OUTLINE
# The core side follows from the synthesized cell area. The row height is
# exactly five sites, so a core of n rows and 5n sites is square.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set rows [expr {int(round(sqrt($cell_area / $start_utilization) / $row_height))}]
set core_side [expr {$rows * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "synthesized cell area %.1f um2, core %.3f um square, %d rows" $cell_area $core_side $rows]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $tracks_script

# PINS
proc bus_bits {port words bit} {
  lmap word $words { format "%s\[%d\]" $port [expr {32 * $word + $bit}] }
}

set north_words {0 2 4 6 8 10 12 14 16 18}
set south_words {1 3 5 7 9 11 13 15 17 19}

set north_slices {}
set south_slices {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_slices [concat [bus_bits bcast $north_words $bit] [list "result\[$bit\]"]]
  lappend south_slices [bus_bits bcast $south_words $bit]
}

set centre {}
for {set bit 39} {$bit >= 20} {incr bit -1} {
  lappend centre "instr\[$bit\]"
}
lappend centre {scan_out[0]} {scan_in[0]} stall_in step_clk rst_step_n scan_en {scan_in[1]} {scan_out[1]}
for {set bit 19} {$bit >= 0} {incr bit -1} {
  lappend centre "instr\[$bit\]"
}

# North edge in order: bit slices 0 to 15, the centre group, bit slices 16 to 31.
set north_order [concat {*}[lrange $north_slices 0 15] $centre {*}[lrange $north_slices 16 31]]
set first_track [expr {int(ceil(($core_margin - $pin_track_offset) / $pin_track_pitch))}]
set last_track [expr {int(floor(($core_margin + $core_side - $pin_track_offset) / $pin_track_pitch))}]
# The pins spread evenly over the whole edge, because the top carries every
# bus bit over the tile column on an M7 trunk near its pin, and M7 has fewer
# tracks over the tile than the bus has bits over the pins' span.
set count [llength $north_order]
set spacing [expr {double($last_track - $first_track) / ($count - 1)}]
if {$spacing < 2} {
  error "$count pins do not fit the north edge at two tracks apart"
}

set north_y [expr {$die_side - [lindex $pin_size 1] / 2}]
set south_y [expr {[lindex $pin_size 1] / 2}]
set pin_x [dict create]
set index 0
foreach pin $north_order {
  set track [expr {$first_track + int(round($index * $spacing))}]
  set x [expr {$pin_track_offset + $track * $pin_track_pitch}]
  dict set pin_x $pin $track
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $north_y] -pin_size $pin_size
  incr index
}

# South edge: each bit slice spreads its ten words over the span that the
# same slice takes on the north edge, so a slice runs straight across the tile.
for {set bit 0} {$bit < 32} {incr bit} {
  set low [dict get $pin_x [lindex $north_slices $bit 0]]
  set high [dict get $pin_x [lindex $north_slices $bit end]]
  set pins [lindex $south_slices $bit]
  set count [llength $pins]
  for {set index 0} {$index < $count} {incr index} {
    set track [expr {$low + int(round(double($high - $low) * $index / ($count - 1)))}]
    set x [expr {$pin_track_offset + $track * $pin_track_pitch}]
    place_pin -pin_name [lindex $pins $index] -layer $pin_layer -location [list $x $south_y] -pin_size $pin_size
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
