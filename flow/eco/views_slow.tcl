source flow/cluster/views_slow.tcl
