source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)

load_checkpoint $::env(STAGE_IN)

stitch_scan_chains [dict values $scan_swap_map] $scan_chain_count $scan_strip_width

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
