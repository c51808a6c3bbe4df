source flow/cluster/spef.tcl
