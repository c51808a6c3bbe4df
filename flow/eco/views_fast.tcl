source flow/cluster/views_fast.tcl
