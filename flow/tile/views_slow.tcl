source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/views.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set sdc [constraints_without_drivers $::env(DESIGN_SDC) $out/$design.views.sdc]
write_routed_model $::env(STAGE_IN) $liberty_ss $sdc $out/$design.spef $out/${design}_ss.lib ${design}_ss

# ABSTRACT
write_abstract_lef $out/$design.lef
# The router keeps 18 nm from an obstruction, and 4 nm more clears the
# 20 nm corner rule. A margin of 18 nm cost the top's router 2,320 s
# against 277 s, in the gaps near the tile pins.
grow_obstructions $out/$design.lef {M1 M2 M3} 0.004
