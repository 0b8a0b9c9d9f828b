# Gather line buffer, functional mode for the timing views

# Read the functional constraints without their driving cells. The timing model would count
# the driver of the clock port into every arc, and the neighbour adds its own driver anyway.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] glb_func.sdc]
} finally {
  rename set_driving_cell {}
  rename functional_set_driving_cell set_driving_cell
}
