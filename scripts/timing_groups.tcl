# Slack by path group

set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set mode $::env(TIMING_MODE)
set sdc $::env(TIMING_SDC)
set corner $::env(TIMING_CORNER)
set result_file $::env(TIMING_RESULT)
set label "timing groups $mode $corner"

# read the cells of this corner and the memories' typical view
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}

# load the routed netlist, its wires and the constraints on the built tree
read_verilog $netlist
link_design glb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "$label: [file tail $netlist] with [file tail $spef]"

# Return the worst slack in ps of the paths between two sets, or an empty string where none
# is timed.
proc worst {side from to} {
  set worst ""
  foreach path_end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# groups of registers and ports
set core_registers [all_registers -clock core_clk]
set fabric_registers [all_registers -clock fabric_clk]
set registers [all_registers]
set core_scan [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {get_ports "scan_in\[$chain\]"}]
set fabric_scan [list [get_ports {scan_in[14]}] [get_ports {scan_in[15]}]]
set groups [list \
  core_clk core_clk $core_registers $core_registers \
  fabric_clk fabric_clk $fabric_registers $fabric_registers \
  crossing core_clk_to_fabric_clk $core_registers $fabric_registers \
  crossing fabric_clk_to_core_clk $fabric_registers $core_registers \
  input index [get_ports {idx_valid idx_type idx_tag[*] idx_index[*]}] $registers \
  input result_ready [get_ports res_ready] $registers \
  input axi [get_ports {m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}] $registers \
  input scan_core_clk $core_scan $registers \
  input scan_fabric_clk $fabric_scan $registers \
  output index_ready $registers [get_ports idx_ready] \
  output result $registers [get_ports {res_valid res_tag[*] res_mask[*] res_data[*] res_error}] \
  output axi $registers [get_ports {m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}] \
  output scan $registers [get_ports {scan_out[*]}] \
  reset core_rst_n [get_ports core_rst_n] [concat $registers [all_outputs]] \
  reset fabric_rst_n [get_ports fabric_rst_n] [concat $registers [all_outputs]]]

# time each group for setup and hold
set rows {}
foreach {kind name from to} $groups {
  set setup [worst max $from $to]
  set hold [worst min $from $to]
  lappend rows [list $kind $name $setup $hold]
  puts [format "%s: %-8s %-24s setup %9s ps  hold %9s ps" $label $kind $name \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
}

# Measure the arrival of each Gray pointer bit at its first synchronizer stage, latest and
# earliest, from the edge of the pointer's own clock with its latency. The early paths have no
# hold check, since the crossings have none, so they are found among the unconstrained ones.
set pointers {
  u_axi.u_ar_fifo write_gray u_write_gray_sync core_clk
  u_axi.u_ar_fifo read_gray u_read_gray_sync fabric_clk
  u_axi.u_r_fifo write_gray u_write_gray_sync fabric_clk
  u_axi.u_r_fifo read_gray u_read_gray_sync core_clk
}
set pointer_rows {}
foreach {fifo pointer sync clock} $pointers {
  set late {}
  set early {}
  set setups {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set register [get_cells "$fifo.$pointer\\\[$bit\\\]*"]
    set capture [get_pins "$fifo.$sync.sync_stage1\\\[$bit\\\]*/D"]
    if {[llength $register] != 1 || [llength $capture] != 1} {
      error "$label: bit $bit of $fifo.$pointer has no single register and first stage"
    }
    foreach {side list} {max late min early} {
      set ends [find_timing_paths -from $register -to $capture -path_delay $side -unconstrained \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1} {
        error "$label: no $side path for bit $bit of $fifo.$pointer"
      }
      lappend $list [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
      if {$side eq "max"} {
        lappend setups [sta::time_sta_ui [[lindex $ends 0] margin]]
      }
    }
  }
  set latest [tcl::mathfunc::max {*}$late]
  set late_spread [expr {$latest - [tcl::mathfunc::min {*}$late]}]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$early]}]

  # Allow one period of the pointer's clock less the first stage's setup and the uncertainty.
  set setup [tcl::mathfunc::max {*}$setups]
  set allowed [expr {[get_property [get_clocks $clock] period] - 30.0 - $setup}]
  lappend pointer_rows [list $fifo.$pointer $clock $latest $late_spread $spread $setup $allowed]
  puts [format "%s: pointer %-26s from %-10s latest %6.1f ps, spread of late arrivals %5.1f ps, latest to earliest %5.1f ps, allowed %6.1f ps (setup %4.1f ps)" \
    $label $fifo.$pointer $clock $latest $late_spread $spread $allowed $setup]
}

# write one row per figure
set handle [open $result_file w]
puts $handle "kind,name,setup_ps,hold_ps"
foreach row $rows {
  lassign $row kind name setup hold
  puts $handle [join [list $kind $name \
    [expr {$setup eq "" ? "" : [format %.1f $setup]}] [expr {$hold eq "" ? "" : [format %.1f $hold]}]] ,]
}
close $handle
set pointer_file [file rootname $result_file]_pointers.csv
set handle [open $pointer_file w]
puts $handle "pointer,clock,latest_ps,late_spread_ps,spread_ps,capture_setup_ps,allowed_ps"
foreach row $pointer_rows {
  lassign $row name clock latest late_spread spread setup allowed
  puts $handle [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f" $name $clock $latest $late_spread $spread $setup $allowed]
}
close $handle
puts "$label: written to $result_file and $pointer_file"
