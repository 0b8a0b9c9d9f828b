# Timing views of one corner and mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set views_dir $::env(VIEWS_DIR)
set report_dir $::env(REPORT_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
file mkdir $views_dir $report_dir

# Read this corner alone, with the memories' typical view. With several corners loaded, the
# fast model took the slow corner's clock-to-output, which hides hold misses at the top.
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}

# load the final layout
read_db $::env(START_DB)

# Extract the routed wires once a corner, in the functional session of the full model. The
# session of the hold arcs reads a copy of them instead.
set spef_file $::env(VIEWS_SPEF)
if {[info exists ::env(VIEWS_EXTRACT)]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# time the constraints of the views on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Stop if a driver is left on a clock port. The model would then count it into every arc, and
# the top adds its own driver as well.
foreach clock {core_clk fabric_clk} {
  set slew [get_property [sta::get_port_pin [get_ports $clock]] slew_max_rise]
  if {![string is double -strict $slew] || $slew != 0} {
    error "views: $clock has a slew of $slew ps at its port, so a driver is set"
  }
}

# Record the mean clock arrival at the registers. The port budgets count from it, so a top
# that times the model adds it to each budget.
set handle [open $report_dir/clock_arrival_${mode}_${corner}_$::env(VIEWS_ARCS).txt w]
foreach clock {core_clk fabric_clk} {
  set arrival [mean_clock_arrival $clock]
  puts $handle "$clock $arrival"
  puts [format "views: %s mean arrival %.1f ps in %s at %s" $clock $arrival $mode $corner]
}
close $handle

# Leave the reset ports out of the functional model. Their bound ignores clock latency, which no
# model arc can carry, so the top bounds the reset pins with the reset constraints of the views
# instead. In shift mode they are test inputs with the scan budget and keep their arcs.
if {$mode eq "func"} {
  set_false_path -from [get_ports {core_rst_n fabric_rst_n}]
}

# Write the model of the ports. The constraints keep the block's 5% derates, which the setup,
# hold and pulse-width arcs carry and the clock-to-output arcs leave for the top to apply.
set model_file $::env(VIEWS_MODEL)
write_timing_model -library_name glb_${mode}_$corner -cell_name glb $model_file
puts "views: [file tail $model_file] written from [file tail $spef_file]"
