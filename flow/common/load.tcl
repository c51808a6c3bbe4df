# CONSTRAINTS
# A constraint that names nothing is an error of the SDC, so any warning
# while it is read stops the stage.
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  # The kit's fast RVT views of XOR2 and XNOR2 lack an arc of their slow
  # views, which the timer reports whenever it links both corners. Those
  # cells are barred, so the warning is passed over.
  set warnings [regexp -all -line {^\[WARNING (?!STA-1122\] \S+/X(N?)OR2x[12]_ASAP7_75t_R )} $messages]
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

# ROUTED PARASITICS
# A routed layout is extracted by OpenROAD's extractor with the kit's rules
# and the platform's via resistances, in a session of its own, so the flow
# times the same wires as sign-off. The layout tool's own extractor put the
# slew at the far pins of long nets up to 19% off (run R16).
proc extract_routed {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_MACRO_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/common/extract.tcl \
    > [file rootname $spef].extract.log 2>@1
  file delete $def
  if {![file exists $spef]} {
    error "no parasitics written to $spef"
  }
}

# HOLD REPAIR
# The delay cells are offered to the hold repair alone. Left free, the other
# repairs took them as port buffers and on late paths (run R26).
proc repair_hold {args} {
  set delay_cells [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}
