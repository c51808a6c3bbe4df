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
