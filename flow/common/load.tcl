# CONSTRAINTS
# A constraint that names nothing is an error of the SDC, so any warning
# while it is read stops the stage.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set warnings [regexp -all -line {^\[WARNING} $messages]
  if {$warnings > 0} {
    error "$sdc: $warnings warnings while reading the constraints"
  }
}

# CHECKPOINT
proc load_checkpoint {checkpoint} {
  read_db $checkpoint
  foreach lib $::liberty_ss {
    read_liberty $lib
  }
  read_constraints $::env(DESIGN_SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
}
