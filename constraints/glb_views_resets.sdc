# Reset ports of glb at the top, function mode

# Bound the path from the top's reset source to each reset pin of every glb instance. The
# block spends the rest of the 1 ns bound of the specification inside, on its synchronizers and
# the flops at the roots of its reset distribution, so the functional models carry no arc of the
# resets.
set glb_reset_budgets {core_rst_n 500 fabric_rst_n 500}
foreach glb_cell [get_cells -hierarchical -filter "ref_name == glb" *] {
  set glb_name [get_full_name $glb_cell]
  dict for {reset budget} $glb_reset_budgets {
    set_max_delay -ignore_clock_latency $budget -to [get_pins $glb_name/$reset]
    # Check no hold on the reset pins, since in this mode they end at asynchronous set pins,
    # whose release the synchronizers take at any time.
    set_false_path -hold -to [get_pins $glb_name/$reset]
  }
}
