# CLOCK TREE BOUNDS
# The tree builder of the layout tool takes a skew and a slew bound, which
# OpenROAD's clock_tree_synthesis does not have. The flow's settings give the
# values; this hook turns them into the tool's options.
set clock_tree_options [list -max_slew $clock_max_slew -max_skew $clock_max_skew]
