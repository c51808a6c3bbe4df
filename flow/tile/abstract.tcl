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
# The router keeps 18 nm from an obstruction, and 4 nm more clears the
# 20 nm corner rule. A margin of 18 nm cost the top's router 2,320 s
# against 277 s, in the gaps near the tile pins.
grow_obstructions $out/$design.lef {M1 M2 M3} 0.004
write_timing_model -library_name ${design}_ss $out/${design}_ss.lib
