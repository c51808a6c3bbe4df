# A second round of the same sizing on the first round's routed database,
# for the nets that the first round's reroutes made longer.
source flow/cluster/resize.tcl
