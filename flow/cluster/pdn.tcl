source flow/common/platform.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)
source flow/common/supply.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

set tile_master [[ord::get_db] findMaster epc_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set m7_pitch [expr {double([[$tech findLayer M7] getPitch]) / $dbu}]

foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps feed the top's own cells and stop at the tiles,
# whose obstructions cover M1 to M6. M5 also crosses the SRAMs' M4 pins.
# The M9 straps are the cluster's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [expr {[dict get $strap pitch] / 2}]
}

# BUMP ROWS AND COLUMNS
# Bump rows and columns sit every half bump pitch, VDD and VSS in turn,
# centred on the die. The M8 and M9 straps alternate at an odd fraction of
# that, counted from the first bump, so a VDD bump sits where a VDD strap of
# M8 crosses one of M9, and so does a VSS bump.
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $half_pitch) / $half_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $half_pitch) / $half_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $half_pitch) / 2}]
set first_y [expr {($die_height - ($bump_rows - 1) * $half_pitch) / 2}]

set strap_step [expr {$half_pitch / $top_strap_steps}]
foreach {layer strap first origin} [list M8 $strap_m8 $first_y $core_y0 M9 $strap_m9 $first_x $core_x0] {
  set width [dict get $strap width]
  set offset [expr {fmod($first - $origin, 2 * $strap_step)}]
  set first_net POWER
  if {$offset >= $strap_step} {
    set offset [expr {$offset - $strap_step}]
    set first_net GROUND
  }
  set spacing [expr {floor(($strap_step - $width) * $dbu) / $dbu}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch [expr {2 * $strap_step}] -offset $offset -starts_with $first_net
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# M7 STRAPS
# Each tile column gets the same M7 pairs, centred on the column, running
# from the south band to the north band. The pairs cross the tiles' M6
# straps, which are their supply pins, and keep the same M7 tracks free over
# the tiles and over the channels between them. The strip gets pairs at the
# same pitch.
set m7_width [dict get $strap_m7 width]
set m7_spacing [dict get $strap_m7 spacing]
set pairs [dict get $strap_m7 per_tile]
set m7_strap_pitch [expr {round($tile_width / $pairs / $m7_pitch) * $m7_pitch}]
set pair_span [expr {($pairs - 1) * $m7_strap_pitch + 2 * $m7_width + $m7_spacing}]

set column_x {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend column_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
set column_x [lsort -real -unique $column_x]
foreach x $column_x {
  set first [expr {$x + ($tile_width - $pair_span) / 2 + $m7_width / 2}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch \
    -offset [expr {$first - $core_x0}] -number_of_straps $pairs -snap_to_grid
}
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set strip_pairs [expr {int(floor(([lindex $column_x 0] - $core_x0 - $m7_strap_pitch / 2 - $pair_width) / $m7_strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 2}] -number_of_straps $strip_pairs -snap_to_grid

# TILE GRID
# The tiles' supply pins join only a grid of their own. It repeats the
# column's M7 pairs over every tile, relative to the tile's outline, so all
# 16 copies see the same grid.
define_pdn_grid -macro -cells epc_tile -name tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch \
  -offset [expr {($tile_width - $pair_span) / 2 + $m7_width / 2}] -number_of_straps $pairs -snap_to_grid
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

# SRAM GRID
# The SRAMs have their supply on M4 rails across the macro, which the top's
# M5 straps cross.
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# M7 SHARE OVER A TILE
# Counts the M7 tracks over each tile that a strap covers or comes within a
# spacing of, and holds the count to the plan's share. A strap is wide
# metal, so a wire keeps the spacing table's largest value from it. The
# column pitch is not a whole number of M7 tracks, so the straps snap to
# the tracks differently in alternate columns and every tile is counted.
set m7 [$tech findLayer M7]
set spacing [$m7 getSpacing]
foreach row [$m7 getV55SpacingTable] {
  foreach value $row {
    set spacing [expr {max($spacing, $value)}]
  }
}
set half_wire [expr {[$m7 getWidth] / 2}]
set m7_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend m7_straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set track_x [[$block findTrackGrid $m7] getGridX]
set worst_share 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set tile_box [$inst getBBox]
  set blocked {}
  foreach strap $m7_straps {
    lassign $strap x0 y0 x1 y1
    if {$x1 <= [$tile_box xMin] || $x0 >= [$tile_box xMax] || $y1 <= [$tile_box yMin] || $y0 >= [$tile_box yMax]} {
      continue
    }
    lappend blocked [list [expr {$x0 - $spacing - $half_wire}] [expr {$x1 + $spacing + $half_wire}]]
  }
  set tracks 0
  set taken 0
  foreach x $track_x {
    if {$x < [$tile_box xMin] || $x > [$tile_box xMax]} {
      continue
    }
    incr tracks
    foreach span $blocked {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {double($taken) / $tracks}]
  if {$share > $worst_share} {
    set worst_share $share
    set worst [format "%s: %d of %d tracks" [$inst getName] $taken $tracks]
  }
}
puts [format "M7 over a tile: at most %.1f%% of the tracks taken by straps (%s)" [expr {100 * $worst_share}] $worst]
if {$worst_share > $m7_track_share_max} {
  error "the M7 straps take more than [expr {100 * $m7_track_share_max}]% of the tracks over a tile"
}

# FEED POINTS
# One line for each bump: net, layer and centre in um. A bump that misses a
# strap of its own net on M8 or M9 stops the stage.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
        lappend straps [list $net [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

set bumps [open $::env(STAGE_OUT)/bumps.txt w]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    if {($column + $row) % 2} {
      continue
    }
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $half_pitch}]
    set y [expr {$first_y + $row * $half_pitch}]
    foreach layer {M8 M9} {
      set landed 0
      foreach strap $straps {
        lassign $strap strap_net strap_layer x0 y0 x1 y1
        if {$strap_net eq $net && $strap_layer eq $layer &&
            $x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        error [format "the %s bump at (%.3f, %.3f) lands on no %s strap of %s" $net $x $y $net $layer]
      }
    }
    puts $bumps [format "%s M9 %.3f %.3f" $net $x $y]
  }
}
close $bumps

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
