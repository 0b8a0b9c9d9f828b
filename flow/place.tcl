# Placement

# spread the cells once to find where the flops lie
global_placement -timing_driven -density $place_density

# stitch the chains by location, then place again with them
source $flow_dir/scan_chains.tcl
global_placement -incremental -timing_driven -density $place_density

# Repair slew, load and fanout on the ports held by case analysis too, so that scan_en
# and test_mode get buffer trees.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement

# report timing at the slow corner, per clock
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/4_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report
foreach clock {core_clk fabric_clk} {
  set worst [[lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
  set total 0
  set failing 0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  puts [format "timing: %s WNS %.1f ps TNS %.1f ps, %d failing endpoints" \
    $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}
report_design_area

# stop on an unconstrained endpoint or an unconnected supply
set constraints_report $::env(RESULTS_DIR)/4_place_constraints.rpt
check_setup -verbose > $constraints_report
set handle [open $constraints_report]
set unconstrained [regexp -inline {There are (\d+) unconstrained endpoints} [read $handle]]
close $handle
if {[llength $unconstrained] > 0} {
  error "[lindex $unconstrained 1] unconstrained endpoints, listed in $constraints_report"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# write the netlist with its chains for the equivalence check
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/glb.v
