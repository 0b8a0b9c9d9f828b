# Placement

# spread the cells once to find where the flops lie
global_placement -timing_driven -density $place_density

# stitch the chains by location, then place again with them
source $flow_dir/scan_chains.tcl
global_placement -incremental -timing_driven -density $place_density

# add the spare cells beside the units they serve, ahead of repair and legalization
source $flow_dir/spares.tcl

# repair slew, load and fanout, and legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# report timing at the slow corner, per clock
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/4_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report

# Count each failing endpoint under the clock that captures it. The set_max_delay bounds of
# the resets and crossings have no capturing clock, so they are counted apart.
set groups {core_clk fabric_clk {path delay}}
set worst_path {}
set negative_total {}
set failing_count {}
foreach group $groups {
  dict set worst_path $group [lindex [find_timing_paths -path_group [list $group] -path_delay max] 0]
  dict set negative_total $group 0
  dict set failing_count $group 0
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set clock [$path_end endpoint_clock]
  set group [expr {$clock eq "NULL" ? [$path_end path_group_name] : [get_name $clock]}]
  if {$group ni $groups} {
    lappend groups $group
    dict set worst_path $group $path_end
    dict set negative_total $group 0
    dict set failing_count $group 0
  }
  if {[$path_end slack] < [[dict get $worst_path $group] slack]} {
    dict set worst_path $group $path_end
  }
  dict set negative_total $group [expr {[dict get $negative_total $group] + [$path_end slack]}]
  dict incr failing_count $group
}
foreach group $groups {
  set path_end [dict get $worst_path $group]
  if {$path_end eq ""} {
    continue
  }
  puts [format "timing: %s WNS %.1f ps TNS %.1f ps, %d failing endpoints, worst from %s to %s" \
    $group [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [dict get $negative_total $group]] \
    [dict get $failing_count $group] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
}
report_design_area

# stop on an unconstrained endpoint or an unconnected supply
set constraints_report $::env(RESULTS_DIR)/4_place_constraints.rpt
check_setup -verbose > $constraints_report
set handle [open $constraints_report]
set unconstrained [regexp -inline {There (?:is|are) (\d+) unconstrained endpoints?} [read $handle]]
close $handle
if {[llength $unconstrained] > 0} {
  error "unconstrained endpoints: [lindex $unconstrained 1], listed in $constraints_report"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# write the netlist with its chains for the equivalence check
write_verilog -remove_cells $tap_cell $::env(RESULTS_DIR)/glb.v
