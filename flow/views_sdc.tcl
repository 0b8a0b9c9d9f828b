# Constraints of one mode for the hand-off

# Write the constraints in the timer of sign-off. In shift mode the layout tool clocks the
# registers behind clock gates with scan_en high and names one of them as the reference pin of
# the port budgets, which OpenSTA leaves unclocked, so those ports would read unconstrained.
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# read the slow corner and the memories' typical view
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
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
