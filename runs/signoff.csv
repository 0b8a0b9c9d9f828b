name,figure,value
glb,bench_cycles,8653
glb,bench_fills_four_lines_per_fabric_cycle,1
glb,bench_fills_per_fabric_cycle,1
glb,bench_hit_groups_per_cycle,1
glb,bench_max_hit_latency_cycles,9
glb,cell_area_um2,11339
glb,core_area_um2,45765.6
glb,die_area_um2,46708
glb,excepted_endpoints,8744
glb,exceptions,17
glb,hold_slack_ns,0.007898
glb,max_delays_ns,1.5
glb,period_ns,1
glb,power_mw,130.11
glb,setup_slack_ns,0.046676
glb,synth_cells,53304
glb,timed_endpoints,74652
glb,wire_length_um,794754
glb_b0,b0_cells_over_estimate,1.07313
glb_b0,bench_cycles,8628
glb_b0,bench_fills_four_lines_per_fabric_cycle,1
glb_b0,bench_fills_per_fabric_cycle,1
glb_b0,bench_hit_groups_per_cycle,1
glb_b0,bench_max_hit_latency_cycles,9
glb_b0,bench_prefetch_hit_share,0.023
glb_b0,cell_area_um2,11775.5
glb_b0,core_area_um2,45765.6
glb_b0,die_area_um2,46708
glb_b0,excepted_endpoints,8808
glb_b0,exceptions,17
glb_b0,hold_slack_ns,0.00886
glb_b0,max_delays_ns,1.5
glb_b0,period_ns,1
glb_b0,power_mw,130.723
glb_b0,setup_slack_ns,0.099044
glb_b0,synth_cells,55803
glb_b0,timed_endpoints,77940
glb_b0,wire_length_um,826839
