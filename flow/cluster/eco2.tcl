# A second round of the same repair on the first round's routed and
# extracted database, for the violations that the first round's own
# buffers and reroutes left.
source flow/cluster/eco.tcl
