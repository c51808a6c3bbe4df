# CROSSTALK BOUNDS ON THE CHANGE
# The change is repaired only where it takes a path below the slack that
# the base layout's own ECO stage left on each bound, so that the repair
# leaves the signed-off paths alone. The figures are read from that stage's
# summary of the bounds, since each release leaves its own.
set bounds_file $::env(ECO_BASE_BOUNDS)
if {![file exists $bounds_file]} {
  error "no bounds summary of the base layout at $bounds_file"
}
set bounds [open $bounds_file]
set bounds_text [read $bounds]
close $bounds
if {![regexp -line {^slow setup_slack_ns (-?[0-9.]+)$} $bounds_text -> base_setup]
    || ![regexp -line {^fast hold_slack_ns (-?[0-9.]+)$} $bounds_text -> base_hold]} {
  error "$bounds_file has no slow setup or fast hold slack"
}
set eco_setup_margin [expr {max(0.0, 1000.0 * $base_setup)}]
set eco_hold_margin [expr {max(0.0, 1000.0 * $base_hold)}]

# LIMITS
set eco_limit_passes 3
