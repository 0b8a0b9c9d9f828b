# Constraints of one mode for the hand-off

# Write the constraints in the timer of sign-off, from the Liberty copies whose clock gates pass
# both edges with scan_en high. The port budgets then count from the mean clock arrival over
# every register, the gated ones included, as in the router and in sign-off.
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# read the slow corner and the memories' typical view
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}

# load the routed netlist and its wires
read_verilog $views_dir/glb.v
link_design glb
read_spef $views_dir/glb_SS.spef

# Read the mode's constraints on the built tree, so that the port budgets name the register
# nearest the mean clock arrival at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_sdc $views_dir/glb_$mode.sdc
puts "views: glb_$mode.sdc written"
