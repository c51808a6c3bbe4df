source flow/common/platform.tcl
source flow/common/load.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the model is written from a copy of the SDC without them.
set source [open $::env(DESIGN_SDC)]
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
set sdc $out/$design.abstract.sdc
set target [open $sdc w]
puts -nonewline $target $kept
close $target
set ::env(DESIGN_SDC) $sdc

# VIEWS
# One corner a session: the slow libraries alone are loaded here.
load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_abstract_lef $out/$design.lef
write_timing_model -library_name ${design}_ss $out/${design}_ss.lib
