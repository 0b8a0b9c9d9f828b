# Reset ports of glb at the top, scan shift

# Bound the path from the top's reset source to each reset pin of every glb instance, as in
# function mode. In scan shift each reset pin is data to flops on both clocks, and the launch on
# one clock into the flops of the other is a crossing inside the block, which no arc of the
# shift models can carry. The models' own setup and hold arcs time the rest, so the hold check
# stays.
set glb_reset_budgets {core_rst_n 500 fabric_rst_n 500}
foreach glb_cell [get_cells -hierarchical -filter "ref_name == glb" *] {
  set glb_name [get_full_name $glb_cell]
  dict for {reset budget} $glb_reset_budgets {
    set_max_delay -ignore_clock_latency $budget -to [get_pins $glb_name/$reset]
  }
}
