# Gather line buffer, scan shift mode

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so their own delays carry a 10% derate.
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# Hold test_mode high, so the reset ports reach the flops without their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fabric_clk]

# index interface
set index_inputs [get_ports {idx_valid idx_type idx_tag[*] idx_index[*]}]
set_input_delay {*}$core_clock -max 400 $index_inputs
set_input_delay {*}$core_clock -min 0 $index_inputs
set_output_delay {*}$core_clock -max 450 [get_ports idx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports idx_ready]

# result interface
set result_outputs [get_ports {res_valid res_tag[*] res_mask[*] res_data[*] res_error}]
set_output_delay {*}$core_clock -max 450 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs
set_input_delay {*}$core_clock -max 400 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]

# AXI4 read manager
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$fabric_clock -max 700 $axi_inputs
set_input_delay {*}$fabric_clock -min 0 $axi_inputs
set_output_delay {*}$fabric_clock -max 700 $axi_outputs
set_output_delay {*}$fabric_clock -min 0 $axi_outputs

# scan ports, on the clock of their chain
# Chains listed here shift on fabric_clk and all others on core_clk.
# The scan stitching decides the list.
set fabric_scan_chains {14 15}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $fabric_scan_chains} {
    set chain_clock $fabric_clock
  } else {
    set chain_clock $core_clock
  }
  set_input_delay {*}$chain_clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# reset ports, driven by the tester on both clocks
# In test mode each reset port is a D input of its own domain's reset root and of the last flop
# of its copy in the other domain, so it has a budget on both clocks. It takes the 400 ps of the
# functional inputs rather than the 4 ns of the chains, because the launch on one clock into the
# flops of the other is a crossing, which the 1 ns bound below must still cover.
foreach reset {core_rst_n fabric_rst_n} {
  set_input_delay {*}$core_clock -max 400 [get_ports $reset]
  set_input_delay {*}$core_clock -min 0 [get_ports $reset]
  set_input_delay {*}$fabric_clock -max 400 -add_delay [get_ports $reset]
  set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports $reset]
}
# Check no removal at the asynchronous set pins of the synchronizer flops. The ports still set
# those flops in test mode, but the roots and the copies take the ports themselves here, so the
# release of the synchronizers is never used.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}] -to [all_registers -async_pins]

# Bound core_clk to fabric_clk paths to one core_clk period. The clocks are asynchronous, and these
# paths end in Gray-pointer synchronizers or in FIFO words that a synchronized pointer releases.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bound fabric_clk to core_clk paths likewise.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Check no hold from core_clk to fabric_clk, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Check no hold from fabric_clk to core_clk likewise.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
