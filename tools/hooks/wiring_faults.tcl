# WIRING FAULTS
# The layout tool's own wiring check counts loops, vias beside their pins
# and faults on fixed wire, which the router's violation report leaves out
# (DRT-9951). wiring_faults returns the count, and the check lists each
# fault in the log.
proc wiring_faults {} {
  return [check_wiring]
}
