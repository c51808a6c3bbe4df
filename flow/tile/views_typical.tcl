source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/views.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

set sdc [constraints_without_drivers $::env(DESIGN_SDC) $out/$design.views.sdc]
write_routed_model $::env(STAGE_IN) $liberty_tt $sdc $out/$design.spef $out/${design}_tt.lib ${design}_tt
