name,figure,value
glb,bench_cycles,8649
glb,bench_fills_four_lines_per_fabric_cycle,1
glb,bench_fills_per_fabric_cycle,1
glb,bench_hit_groups_per_cycle,1
glb,bench_max_hit_latency_cycles,9
glb,cell_area_um2,11099.9
glb,core_area_um2,45765.6
glb,die_area_um2,46708
glb,excepted_endpoints,19910
glb,exceptions,16
glb,hold_slack_ns,0.008369
glb,max_delays_ns,1
glb,period_ns,1
glb,power_mw,129.868
glb,setup_slack_ns,0.066591
glb,synth_cells,52371
glb,timed_endpoints,74646
glb,wire_length_um,788837
glb_b0,b0_cells_over_estimate,1.05685
glb_b0,bench_cycles,8632
glb_b0,bench_fills_four_lines_per_fabric_cycle,1
glb_b0,bench_fills_per_fabric_cycle,1
glb_b0,bench_hit_groups_per_cycle,1
glb_b0,bench_max_hit_latency_cycles,9
glb_b0,bench_prefetch_hit_share,0.023
glb_b0,cell_area_um2,11685.9
glb_b0,core_area_um2,45765.6
glb_b0,die_area_um2,46708
glb_b0,excepted_endpoints,20910
glb_b0,exceptions,16
glb_b0,hold_slack_ns,0.008103
glb_b0,max_delays_ns,1
glb_b0,period_ns,1
glb_b0,power_mw,130.813
glb_b0,setup_slack_ns,0.069816
glb_b0,synth_cells,54956
glb_b0,timed_endpoints,77933
glb_b0,wire_length_um,826042
