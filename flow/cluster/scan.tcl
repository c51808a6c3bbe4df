source flow/common/platform.tcl
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/cluster/settings.tcl
set_thread_count $::env(THREADS)

load_checkpoint $::env(STAGE_IN)

# SCAN SWAP
swap_scan_flops $scan_swap_map $scan_exempt_patterns
source flow/common/supply.tcl

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
