source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/views.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set ::env(DESIGN_SDC) [constraints_without_drivers $::env(DESIGN_SDC) $out/$design.abstract.sdc]

# VIEWS
# One corner a session: the slow libraries alone are loaded here.
load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_abstract_lef $out/$design.lef
write_timing_model -library_name ${design}_ss $out/${design}_ss.lib
