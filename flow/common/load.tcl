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
  foreach lib [concat $::liberty_ss $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_constraints $::env(DESIGN_SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
}

# CHECKPOINT AT TWO CORNERS
# From the clock tree on, the design is repaired at the slow and the fast
# corner together, so each corner gets its own libraries.
proc load_checkpoint_corners {checkpoint slow_libraries fast_libraries} {
  define_corners slow fast
  foreach lib $slow_libraries {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libraries {
    read_liberty -corner fast $lib
  }
  read_db $checkpoint
  read_constraints $::env(DESIGN_SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
}
