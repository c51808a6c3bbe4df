source flow/common/platform.tcl
source flow/common/load.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Congestion is allowed to remain, so that the map shows where it sits.
# The router writes its markers only where it finds congestion, so an old
# file is removed first.
file delete -force $out/overflow_markers.rpt
global_route -congestion_report_file $out/overflow_markers.rpt -allow_congestion -verbose
write_guides $out/$design.guide

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set die [$block getDieArea]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]} {
    lappend layers $layer
  }
}

# GCELL MAP
# Capacity and usage of every layer are summed over bins of a few gcells,
# which is fine enough to see a 12 um channel.
set bin 4
set map [open $out/congestion.rpt.tmp w]
puts $map [format "die %d %d %d %d dbu %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $map [format "macro %s %s %d %d %d %d" [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set totals [dict create]
foreach layer $layers {
  set name [$layer getName]
  set capacity_sum 0
  set usage_sum 0
  set overflow_sum 0
  set overflow_cells 0
  for {set bx 0} {$bx < $columns} {incr bx $bin} {
    for {set by 0} {$by < $rows} {incr by $bin} {
      set capacity 0
      set usage 0
      for {set x $bx} {$x < min($bx + $bin, $columns)} {incr x} {
        for {set y $by} {$y < min($by + $bin, $rows)} {incr y} {
          set c [$grid getCapacity $layer $x $y]
          set u [$grid getUsage $layer $x $y]
          set capacity [expr {$capacity + $c}]
          set usage [expr {$usage + $u}]
          if {$u > $c} {
            set overflow_sum [expr {$overflow_sum + $u - $c}]
            incr overflow_cells
          }
        }
      }
      set x0 [lindex $grid_x $bx]
      set y0 [lindex $grid_y $by]
      set x1 [expr {$bx + $bin < $columns ? [lindex $grid_x [expr {$bx + $bin}]] : [$die xMax]}]
      set y1 [expr {$by + $bin < $rows ? [lindex $grid_y [expr {$by + $bin}]] : [$die yMax]}]
      puts $map [format "bin %s %d %d %d %d %g %g" $name $x0 $y0 $x1 $y1 $capacity $usage]
      set capacity_sum [expr {$capacity_sum + $capacity}]
      set usage_sum [expr {$usage_sum + $usage}]
    }
  }
  dict set totals $name [list $capacity_sum $usage_sum $overflow_sum $overflow_cells]
}
close $map

# WORST GCELLS
# Usage includes what obstructions take, so a gcell is over when its usage
# passes its capacity.
set worst {}
foreach layer $layers {
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set over [expr {int([$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y])}]
      if {$over > 0} {
        lappend worst [list $over [$layer getName] [lindex $grid_x $x] [lindex $grid_y $y]]
      }
    }
  }
}
set hot [open $out/hot_gcells.txt w]
foreach item [lrange [lsort -integer -decreasing -index 0 $worst] 0 199] {
  lassign $item over name x y
  puts $hot [format "%-3s %9.3f %9.3f over by %d" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $over]
}
puts $hot [format "gcells over capacity: %d" [llength $worst]]
close $hot

# OVERFLOW PER LAYER
set summary [open $out/overflow.txt w]
puts $summary [format "%-6s %12s %12s %8s %10s %10s" layer capacity usage use_pct overflow gcells_over]
dict for {name figures} $totals {
  lassign $figures capacity usage overflow cells
  puts $summary [format "%-6s %12.0f %12.0f %7.2f%% %10.0f %10d" $name $capacity $usage \
    [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] $overflow $cells]
}

# CUT THROUGH TILE COLUMN 0
# Every east-west net of the top crosses a north-south line through the
# middle of tile column 0, in a band or in a channel between tile rows.
set column_0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "epc_tile"} {
    set box [$inst getBBox]
    if {$column_0 eq "" || [$box xMin] < [lindex $column_0 0 0]} {
      set column_0 [list [list [$box xMin] [$box xMax]]]
    }
    lappend tile_rows [list [$box yMin] [$box yMax]]
  }
}
set cut_x [expr {([lindex $column_0 0 0] + [lindex $column_0 0 1]) / 2}]
set cut_column [$grid getXIdx $cut_x]
set tile_rows [lsort -unique -index 0 -integer $tile_rows]
set edges [list [$die yMin]]
foreach span $tile_rows {
  lappend edges {*}$span
}
lappend edges [$die yMax]

# Each net counts once in each stretch where one of its guides on a
# horizontal layer spans the cut. Tracks are the layer's track lines in the
# stretch, before the supply straps take their share.
set horizontal {}
foreach layer $layers {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal $layer
  }
}
set crossings [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {$layer ni $horizontal || [$box xMin] >= $cut_x || [$box xMax] <= $cut_x} {
      continue
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {low high} $edges {
      if {$centre >= $low && $centre < $high} {
        dict set crossings "$low [$layer getName]" [$net getName] 1
      }
    }
  }
}

puts $summary ""
puts $summary [format "east-west nets across x = %.3f um (middle of tile column 0)" [expr {double($cut_x) / $dbu}]]
puts -nonewline $summary [format "%-20s" stretch]
foreach layer $horizontal {
  puts -nonewline $summary [format " %13s" "[$layer getName] nets/trk"]
}
puts $summary [format " %13s" "all nets/trk"]
set all_nets 0
set all_tracks 0
foreach {low high} $edges {
  puts -nonewline $summary [format "%8.3f-%-11.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  set stretch_nets 0
  set stretch_tracks 0
  foreach layer $horizontal {
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y >= $low && $y < $high} {
        incr tracks
      }
    }
    set key "$low [$layer getName]"
    set nets [expr {[dict exists $crossings $key] ? [dict size [dict get $crossings $key]] : 0}]
    puts -nonewline $summary [format " %6d/%-6d" $nets $tracks]
    incr stretch_nets $nets
    incr stretch_tracks $tracks
  }
  puts $summary [format " %6d/%-6d" $stretch_nets $stretch_tracks]
  incr all_nets $stretch_nets
  incr all_tracks $stretch_tracks
}
puts $summary [format "%-20s %s %6d/%-6d" total [string repeat " " [expr {14 * [llength $horizontal]}]] $all_nets $all_tracks]
close $summary

file rename -force $out/congestion.rpt.tmp $out/congestion.rpt
