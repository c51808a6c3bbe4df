source flow/common/platform.tcl
source flow/common/load.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)

load_checkpoint $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Wire length alone decides here. Chains 8 and 9 are stitched from these
# places, and timing-driven placement follows once they exist.
global_placement -density $place_density

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
