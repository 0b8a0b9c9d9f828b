# Gather line buffer, scan shift mode for the timing views

# Read the shift constraints without their driving cells, for the same reason as in the
# functional views: the model would count the clock port's driver into every arc.
rename set_driving_cell shift_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] glb_shift.sdc]
} finally {
  rename set_driving_cell {}
  rename shift_set_driving_cell set_driving_cell
}
