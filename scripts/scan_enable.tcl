# Scan enable against the shift period

set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set corner $::env(TIMING_CORNER)
set result_file $::env(TIMING_RESULT)
set label "scan enable $corner"

# read the cells of this corner and the memories' typical view
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}

# load the routed netlist, its wires and the shift constraints on the built tree
read_verilog $netlist
link_design glb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
puts "$label: [file tail $netlist] with [file tail $spef]"

# Find the scan enable pins that scan_en drives through its buffer tree.
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set enable_pins {}
set visited [dict create]
set nets [list [get_nets scan_en]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $register_names $name] || [string match ICG* [get_property $cell ref_name]]} {
      lappend enable_pins $pin
    } elseif {![dict exists $visited $name]} {
      dict set visited $name 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
}
set flop_pins {}
set gate_pins {}
foreach pin $enable_pins {
  if {[get_property $pin lib_pin_name] ne "SE"} {
    error "$label: scan_en reaches [get_full_name $pin], which is no SE pin"
  }
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
puts "$label: scan_en drives [llength $flop_pins] scan flops and [llength $gate_pins] clock gates through [dict size $visited] buffers"
if {![llength $flop_pins] || ![llength $gate_pins]} {
  error "$label: no SE pin of a scan flop or of a clock gate found"
}

# Free scan_en and drive it from the tester like the scan inputs, with the budget of the chains
# on both clocks. Each SE pin is then timed against an edge of its own clock, since the launch on
# the other clock falls under the crossing bound.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival fabric_clk] -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival fabric_clk] -min 0 -add_delay [get_ports scan_en]

# take the worst setup and hold slack into the SE pins of each kind and clock
set rows {}
foreach clock {core_clk fabric_clk} {
  foreach {kind pins} [list flops $flop_pins gates $gate_pins] {
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1] {
        if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} {
          continue
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [$path_end pin]]]
        }
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {$worst eq ""} {
        puts "$label: no $check check of $kind on $clock"
        continue
      }
      lassign $worst slack pin
      puts [format "%s: %-10s %-5s %-5s slack %8.1f ps at %s" $label $clock $kind $check $slack $pin]
      lappend rows [list $clock $kind $check $slack $pin]
    }
  }
}
if {![llength $rows]} {
  error "$label: no SE pin was timed"
}

# write one row per figure and fail on a miss
set handle [open $result_file w]
puts $handle "clock,kind,check,slack_ps,pin"
foreach row $rows {
  lassign $row clock kind check slack pin
  puts $handle [format "%s,%s,%s,%.1f,%s" $clock $kind $check $slack $pin]
}
close $handle
set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
if {$worst < 0} {
  puts [format "%s FAIL: scan_en misses an SE pin by %.1f ps" $label [expr {-$worst}]]
  exit 1
}
puts [format "%s PASS: worst slack %.1f ps, written to %s" $label $worst $result_file]
