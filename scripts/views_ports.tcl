# Port timing of the block or of its model

# Write one row per port of the loaded design: for an input, the latest and the earliest arrival
# at the port that the block accepts; for an output, the latest and the earliest arrival there.
# Both count from the clock edge at the clock port, so they do not depend on the budgets.
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set output_file $::env(PORTS_FILE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# read the cells of this corner
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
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

if {$::env(VIEWS_SIDE) eq "block"} {
  # time the routed block with its own functional constraints
  foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_verilog $views_dir/glb.v
  link_design glb
  read_spef $views_dir/glb_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
} else {
  # Wrap the model in a top with the same ports, drivers, loads and derates. The budgets here
  # count from the clock port, not from the mean arrival, which moves the slack of each port
  # but none of the arrivals written below.
  read_liberty $views_dir/glb_$corner.lib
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

  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name fabric_clk -period 1333 [get_ports fabric_clk]
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05

  # The model's hold arcs come without the block's on-chip variation, so raise them by 5%
  # as the integration notes ask. Without it, input hold of B0 read up to 6.3 ps optimistic.
  set_timing_derate -early -cell_check 1.05 [get_cells u_glb]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_outputs]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk fabric_clk core_rst_n fabric_rst_n test_mode scan_en}} {
      continue
    }
    set clock [expr {[regexp {^(m_axi_|scan_(in|out)\[1[45]\])} $name] ? "fabric_clk" : "core_clk"}]
    set budget [expr {$clock eq "fabric_clk" ? 700 : [get_property $port direction] eq "input" ? 400 : 450}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock $clock -max $budget $port
      set_input_delay -clock $clock -min 0 $port
    } else {
      set_output_delay -clock $clock -max $budget $port
      set_output_delay -clock $clock -min 0 $port
    }
  }
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n fabric_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
}
report_worst_slack -max
report_worst_slack -min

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
puts "views ports: [llength $rows] ports of the $::env(VIEWS_SIDE) at $corner written to $output_file"
