# Reset budgets and port-to-port paths

set platform_dir $::env(PLATFORM_DIR)
set mode $::env(PATHS_MODE)
set minimum_budget $::env(PATHS_MIN_BUDGET)
set failures 0

# read the slow corner of both flavours, macros last
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}

# load the placed layout, or a netlist without wires
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(PATHS_DEF)]} {
  read_def $::env(PATHS_DEF)
  set design $::env(PATHS_DEF)
} else {
  read_verilog $::env(PATHS_NETLIST)
  link_design glb
  set design $::env(PATHS_NETLIST)
}
# A routed layout has its clock trees, so the budgets count from their mean arrival.
if {[info exists ::env(PATHS_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
} elseif {[info exists ::env(PATHS_DEF)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
puts "reset paths: $design in $mode with $::env(PATHS_SDC)"

# The timer passes no path through an asynchronous set by default, as sign-off times it. With
# those arcs on, the path of the assertion through the synchronizer into the root flop is timed.
if {[info exists ::env(PATHS_ASYNC_ARCS)] && $::env(PATHS_ASYNC_ARCS)} {
  set sta_preset_clear_arcs_enabled 1
  puts "reset paths: timing through asynchronous set and clear pins"
}

# collect the endpoints that a reset can reach: register and memory pins and outputs
set memory_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] -filter "direction == input"]
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins] $memory_inputs [all_outputs]]

# Time each reset port to every endpoint that it reaches. In func mode a port has only its bound,
# and its slack is the room left to the top. In shift mode it is a test input on both clocks, and
# its setup slack must not be negative. Its hold slack is judged only on a routed layout, because
# hold is repaired once the clock trees stand.
foreach reset {core_rst_n fabric_rst_n} {
  if {$mode ne "func"} {
    foreach side {max min} {
      set path_ends [find_timing_paths -from [get_ports $reset] -to $endpoints -path_delay $side -group_path_count 1]
      if {![llength $path_ends]} {
        puts "reset paths: FAIL $reset has no timed [expr {$side eq "max" ? "setup" : "hold"}] path"
        incr failures
        continue
      }
      set worst [lindex [lsort -real -index 0 [lmap path_end $path_ends {
        list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]}]] 0]
      lassign $worst slack endpoint
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "reset paths: %s %s %s slack %.1f ps to %s" $mode $reset $check $slack $endpoint]
      report_checks -from [get_ports $reset] -to $endpoints -path_delay $side -fields {fanout} -digits 1
      if {$slack < 0 && ($side eq "max" || [info exists ::env(PATHS_SPEF)])} {
        puts [format "reset paths: FAIL %s misses %s by %.1f ps" $reset $check [expr {-$slack}]]
        incr failures
      } elseif {$slack < 0} {
        puts [format "reset paths: %s misses %s by %.1f ps before hold repair, not judged" $reset $check [expr {-$slack}]]
      }
    }
    continue
  }
  set path_ends [find_timing_paths -from [get_ports $reset] -to $endpoints -path_delay max -group_path_count 1]
  if {![llength $path_ends]} {
    puts "reset paths: FAIL $reset reaches no timed endpoint"
    incr failures
    continue
  }
  set path_end [lindex $path_ends 0]
  set budget [sta::time_sta_ui [$path_end slack]]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set endpoint [get_full_name [$path_end pin]]
  puts [format "reset paths: %s %s worst path %.1f ps to %s, %.1f ps left to the top" $mode $reset $arrival $endpoint $budget]
  report_checks -from [get_ports $reset] -to $endpoints -path_delay max -fields {fanout} -digits 1
  if {$budget < $minimum_budget} {
    puts [format "reset paths: FAIL %s leaves the top %.1f ps, less than %s ps" $reset $budget $minimum_budget]
    incr failures
  }
}

# find every path from an input port to an output port, constrained or not
set inputs [all_inputs -no_clocks]
report_checks -from $inputs -to [all_outputs] -unconstrained -path_delay max -group_path_count 10 -digits 1
set port_paths [find_timing_paths -from $inputs -to [all_outputs] -unconstrained -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $port_paths {
  set start [get_full_name [lindex [[$path_end path] pins] end]]
  puts "reset paths: FAIL port-to-port path from $start to [get_full_name [$path_end pin]]"
  incr failures
}
puts "reset paths: $mode: [llength $port_paths] paths from [llength $inputs] inputs to [llength [all_outputs]] outputs"

if {$failures} {
  puts "RESET PATHS FAIL: $failures findings in $mode"
  exit 1
}
puts "RESET PATHS PASS: $mode"
