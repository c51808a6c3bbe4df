# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the models are written from a copy of the SDC without them.
proc constraints_without_drivers {sdc copy} {
  set source [open $sdc]
  set text [read $source]
  close $source
  set kept {}
  set command {}
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command] || [string match {*\\} $line]} {
      continue
    }
    if {![string match "set_driving_cell*" [string trimleft $command]]} {
      append kept $command
    }
    set command {}
  }
  set target [open $copy w]
  puts -nonewline $target $kept
  close $target
  return $copy
}

# ROUTED TIMING MODEL
# One corner a session, because with both corners loaded the fast model
# takes the slow clock-to-output times. The timer sees the extracted wires
# only once they are read back from the SPEF.
proc write_routed_model {checkpoint libraries sdc spef model library_name} {
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $checkpoint
  source $::rc_script
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef

  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name $library_name $model
}

# OBSTRUCTION MARGIN
# The router knows no corner-to-corner spacing, which the PDK sets at 20 nm
# on M1 to M3. A top wire kept at the plain 18 nm from a tile's obstruction
# met one of the tile's own M3 wires corner to corner at 18 nm. The
# abstract's obstructions on those layers therefore grow by a margin, inside
# the outline.
proc grow_obstructions {lef layers margin} {
  set source [open $lef]
  set lines [split [read $source] "\n"]
  close $source
  set width 0.0
  set height 0.0
  set in_obstruction 0
  set layer ""
  set grown 0
  set kept {}
  foreach line $lines {
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction} {
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
      if {$layer in $layers &&
          [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set line [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent \
          [expr {max(0.0, $x0 - $margin)}] [expr {max(0.0, $y0 - $margin)}] \
          [expr {min($width, $x1 + $margin)}] [expr {min($height, $y1 + $margin)}]]
        incr grown
      }
    }
    lappend kept $line
  }
  if {$grown == 0} {
    error "no obstruction on $layers in $lef"
  }
  set target [open $lef w]
  puts -nonewline $target [join $kept "\n"]
  close $target
  puts "grew $grown obstructions on $layers by $margin um"
}
