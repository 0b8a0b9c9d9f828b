# Stage runner

source [file join [file dirname [info script]] setup.tcl]

foreach step $::env(FLOW_STEPS) {
  puts "stage [file tail $::env(RESULTS_DIR)]: $step"
  source $flow_dir/$step.tcl
}

if {[info exists ::env(STAGE)]} {
  write_db $::env(RESULTS_DIR)/$::env(STAGE).odb
  write_def $::env(RESULTS_DIR)/$::env(STAGE).def
}
