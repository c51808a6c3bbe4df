source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# WHOLE-LAYER OBSTRUCTIONS
# The chip routes nothing over the cluster, so every layer that the cluster
# uses is blocked over the whole outline.
write_abstract_lef -bloat_occupied_layers $out/$design.whole.lef

# PIN CLEARANCES
# A whole-layer obstruction also covers the pins on its layer, and a router
# that honours it finds no access. Each pin shape, signal or supply, is cut
# out of its layer's obstruction with a track pitch and the layer's spacing
# to a wide shape around it. Routers take an obstruction as wide metal, and
# with one pitch alone every wire on an M5 pin came too close to it.
set clearances [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set wide_spacing [tcl::mathfunc::max [$layer getSpacing] {*}[concat {*}[$layer getV55SpacingTable]]]
      set margin [expr {[$layer getPitch] + $wide_spacing}]
      dict lappend clearances [$layer getName] [odb::newSetFromRect \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}

# LEF REWRITE
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

set source [open $out/$design.whole.lef]
set lines [split [read $source] "\n"]
close $source

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set kept {}
set pin ""
set pin_layers [dict create]
set in_obstruction 0
set layer ""
set cut_layers {}
set cut_rects 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> pin_layer]} {
    dict lappend pin_layers $pin $pin_layer
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer]} {
    lappend kept $line
    if {[dict exists $clearances $layer]} {
      set open [odb::subtractSet [odb::newSetFromRect {*}$outline] [odb::orSets [dict get $clearances $layer]]]
      foreach rect [odb::getRectangles $open] {
        lappend kept [format "%s RECT  %s %s %s %s ;" $indent \
          [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
        incr cut_rects
      }
      lappend cut_layers $layer
    }
    continue
  } elseif {$in_obstruction && $layer in $cut_layers &&
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    # The writer gives one rectangle over the whole outline, which the cut
    # set above replaces.
    if {[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] ne $outline} {
      error "the obstruction on $layer is not the whole outline: $line"
    }
    continue
  }
  lappend kept $line
}

foreach layer [dict keys $clearances] {
  if {$layer ni $cut_layers} {
    error "pins on $layer, but the abstract has no obstruction there"
  }
}
puts "obstructions on [join $cut_layers {, }] cut back around the pins into $cut_rects rectangles"

# SUPPLY PINS
# The chip's bumps land on the M9 straps, so both supplies must come out
# as pins on M9.
set supply_pin_layer M9
foreach net {VDD VSS} {
  if {![dict exists $pin_layers $net] || $supply_pin_layer ni [dict get $pin_layers $net]} {
    error "the abstract has no $net pin on $supply_pin_layer"
  }
}

# ABSTRACT
set target [open $out/$design.lef w]
puts -nonewline $target [join $kept "\n"]
close $target
