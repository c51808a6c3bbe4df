source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/views.tcl
set_thread_count $::env(THREADS)
set out $::env(STAGE_OUT)
set design $::env(DESIGN)

# TIMING MODEL AT FF
# The SRAM has a typical view only, which the constraints derate.
set sdc [constraints_without_drivers $::env(DESIGN_SDC) $out/$design.views.sdc]
write_routed_model $::env(STAGE_IN) [concat $liberty_ff $::env(MACRO_LIBS_FAST)] $sdc \
  $out/$design.spef $out/${design}_ff.lib ${design}_ff
