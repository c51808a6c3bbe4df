# CROSSTALK BOUNDS ON THE CHANGE
# The layout's own ECO stage left the slow bound at +28 ps and the fast one
# at +15 ps on its own extraction (run R19). The change is repaired only
# where it takes a path below those figures, so that the repair leaves the
# signed-off paths alone.
set eco_setup_margin 25
set eco_hold_margin 15

# LIMITS
set eco_limit_passes 3
