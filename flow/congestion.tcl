# Congestion estimate

# route globally on the signal layers, keeping what overflows
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

# time the placement again on the routes
estimate_parasitics -global_routing
foreach clock {core_clk fabric_clk} {
  set worst [[lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
  puts [format "timing: %s WNS %.1f ps on global routes" $clock [sta::time_sta_ui $worst]]
}
