source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/views.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

# TIMING MODEL AT SS
# The tiles are timed by their view of the same corner, the SRAMs by the
# kit's typical view.
set sdc [constraints_without_drivers $::env(DESIGN_SDC) $out/$design.views.sdc]
write_routed_model $::env(STAGE_IN) [concat $liberty_ss $::env(MACRO_LIBS)] $sdc \
  $out/$design.spef $out/${design}_ss.lib ${design}_ss
