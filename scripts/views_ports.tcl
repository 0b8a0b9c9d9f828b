# Port timing of the block or of its model

# Write one row per port of the loaded design: for an input, the latest and the earliest arrival
# at the port that the block accepts; for an output, the latest and the earliest arrival there.
# Both count from the clock edge at the clock port, so they do not depend on the budgets.
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set output_file $::env(PORTS_FILE)

# read the cells of this corner and the memories' typical view
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}

# Read the port declarations of the netlist, one bit a row.
proc netlist_ports {netlist} {
  set handle [open $netlist]
  set ports {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        lappend ports [list $name $direction]
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend ports [list "$name\[$bit\]" $direction]
        }
      }
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $handle
  return $ports
}

set mode $::env(VIEWS_MODE)
set side $::env(VIEWS_SIDE)
if {$side in {block sdc}} {
  # time the routed block flat
  read_verilog $views_dir/glb.v
  link_design glb
  read_spef $views_dir/glb_$corner.spef

  # Every driver with a load must have parasitics, or the flat timing reads short. Supplies,
  # unread outputs of the memories and unread carries of adders have none.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found\s+(\d+)\s+unannotated drivers\.(.*)Found\s+(\d+)\s+partially unannotated drivers} \
      $annotation -> unannotated names partial]} {
    error "views ports: no count of unannotated drivers in the annotation report"
  }
  if {$partial > 0} {
    error "views ports: glb_$corner.spef annotates $partial drivers in part"
  }
  set loaded {}
  foreach line [split $names \n] {
    set name [string trim $line]
    if {$name eq "" || $name in {VDD VSS}} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "views ports: unannotated driver $name is no pin or port of the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  puts "views ports: $unannotated drivers without parasitics in glb_$corner.spef, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    error "views ports: glb_$corner.spef has no parasitics for [lrange $loaded 0 4]"
  }

  set ::clock_tree_built 1
  if {$side eq "block"} {
    # the constraints of the mode as sign-off reads them
    read_sdc $::env(MODE_SDC)
  } else {
    # The delivered constraints, with the specification's drivers and loads, which the views
    # leave to the top.
    read_sdc $views_dir/glb_$mode.sdc
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 5 [all_outputs]
  }
  set_propagated_clock [all_clocks]
} else {
  # Wrap the model in a top with the same ports, drivers, loads, uncertainty and derates, and
  # no derate or margin of its own on the instance. The budgets here
  # count from the clock port, not from the mean arrival, which moves the slack of each port
  # but none of the arrivals written below.
  read_liberty $views_dir/glb_${mode}_$corner.lib
  set wrapper $::env(WRAPPER_FILE)
  set ports [lsearch -all -inline -not -regexp [netlist_ports $views_dir/glb.v] {^(VDD|VSS) }]
  set directions [dict create]
  set widths [dict create]
  foreach port $ports {
    lassign $port bit direction
    set name [regsub {\[\d+\]$} $bit {}]
    dict set directions $name $direction
    if {$name ne $bit} {
      dict incr widths $name
    }
  }
  set names [dict keys $directions]
  set handle [open $wrapper w]
  puts $handle "module glb_wrapper ([join $names {, }]);"
  dict for {name direction} $directions {
    if {[dict exists $widths $name]} {
      puts $handle "  $direction \[[expr {[dict get $widths $name] - 1}]:0\] $name;"
    } else {
      puts $handle "  $direction $name;"
    }
  }
  puts $handle "  glb u_glb ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design glb_wrapper

  # clocks of the mode
  set periods [expr {$mode eq "shift" ? {core_clk 10000 fabric_clk 10000} : {core_clk 1000 fabric_clk 1333}}]
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]

  # the top's own 5% derates on every cell and net
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05

  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports {test_mode scan_en}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_outputs]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk fabric_clk test_mode scan_en}} {
      continue
    }
    if {$name in {core_rst_n fabric_rst_n}} {
      if {$mode eq "shift"} {
        foreach clock {core_clk fabric_clk} {
          set_input_delay -clock $clock -max 400 -add_delay $port
          set_input_delay -clock $clock -min 0 -add_delay $port
        }
      }
      continue
    }
    set clock [expr {[regexp {^(m_axi_|scan_(in|out)\[1[45]\])} $name] ? "fabric_clk" : "core_clk"}]
    set direction [get_property $port direction]
    if {[regexp {^scan_} $name] && $mode eq "shift"} {
      set budget 4000
    } elseif {$clock eq "fabric_clk"} {
      set budget 700
    } else {
      set budget [expr {$direction eq "input" ? 400 : 450}]
    }
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max $budget $port
      set_input_delay -clock $clock -min 0 $port
    } else {
      set_output_delay -clock $clock -max $budget $port
      set_output_delay -clock $clock -min 0 $port
    }
  }

  # the reset ports as the top bounds them in each mode
  if {$mode eq "func"} {
    source $views_dir/glb_resets.sdc
  } else {
    source $views_dir/glb_resets_shift.sdc
  }
}
report_worst_slack -max
report_worst_slack -min

# Keep the worst setup and hold slack of the flat block, which bound the optimism of the views.
if {$side eq "block"} {
  set handle [open $::env(SLACK_FILE) w]
  puts $handle "setup [format %.1f [worst_slack -max]]"
  puts $handle "hold [format %.1f [worst_slack -min]]"
  close $handle
}

# Return a pin property in ps, or an empty string where the port has no timed path.
proc property_value {port name} {
  set value [get_property [sta::get_port_pin $port] $name]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Return the tightest of the values that exist, or an empty string.
proc tightest {function values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk fabric_clk VDD VSS}} {
    continue
  }
  set direction [get_property $port direction]
  set late {}
  set early {}
  foreach edge {rise fall} {
    set arrival_max [property_value $port arrival_max_$edge]
    set arrival_min [property_value $port arrival_min_$edge]
    if {$direction eq "input"} {
      set slack_max [property_value $port slack_max_$edge]
      set slack_min [property_value $port slack_min_$edge]
      if {$arrival_max ne "" && $slack_max ne ""} {
        lappend late [expr {$arrival_max + $slack_max}]
      }
      if {$arrival_min ne "" && $slack_min ne ""} {
        lappend early [expr {$arrival_min - $slack_min}]
      }
    } else {
      lappend late $arrival_max
      lappend early $arrival_min
    }
  }
  # An input that reaches no check, unread or held constant, shows a required time of exactly 0.
  if {$direction eq "input"} {
    set late [tightest min $late]
    set early [tightest max $early]
    if {$late == 0 && $early == 0} {
      set late ""
      set early ""
    }
    lappend rows [list $name $direction $late $early]
  } else {
    lappend rows [list $name $direction [tightest max $late] [tightest min $early]]
  }
}

set handle [open $output_file w]
puts $handle "port,direction,late_ps,early_ps"
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name direction late early
  puts $handle [join [list $name $direction {*}[lmap value [list $late $early] {
    expr {$value eq "" ? "" : [format %.1f $value]}}]] ,]
}
close $handle
puts "views ports: [llength $rows] ports of the $side in $mode at $corner written to $output_file"
