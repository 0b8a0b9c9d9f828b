name,figure,value
glb,bench_cycles,8624
glb,bench_fills_four_lines_per_fabric_cycle,1
glb,bench_fills_per_fabric_cycle,1
glb,bench_hit_groups_per_cycle,1
glb,bench_max_hit_latency_cycles,9
glb,cell_area_um2,11638.1
glb,core_area_um2,45765.6
glb,die_area_um2,46708
glb,excepted_endpoints,26016
glb,exceptions,16
glb,hold_slack_ns,0.006604
glb,max_delays_ns,1
glb,period_ns,1
glb,power_mw,129.769
glb,setup_slack_ns,0.044677
glb,synth_cells,51831
glb,timed_endpoints,74562
glb,wire_length_um,754463
