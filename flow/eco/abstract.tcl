source flow/cluster/abstract.tcl
