source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/views.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set sdc [constraints_without_drivers $::env(DESIGN_SDC) $out/$design.views.sdc]
write_routed_model $::env(STAGE_IN) $liberty_ss $sdc $out/$design.spef $out/${design}_ss.lib ${design}_ss

# ABSTRACT
write_abstract_lef $out/$design.lef
cover_obstructions $out/$design.lef $abstract_layers $abstract_pin_clearance
