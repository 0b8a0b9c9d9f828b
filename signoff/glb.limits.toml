# Gather line buffer (GLB) slice: limits of the specification
kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of about 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

# macro power for the static drop
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeregfile_64x64 = 2.0

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings bounded to one core_clk period
[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# index interface, core_clk
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# result interface, core_clk
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# AXI4 read manager, fabric_clk
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test ports in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# throughput and latency from the workload run
[[goal]]
figure = "bench_hit_groups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_fills_per_fabric_cycle"
min = 1.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 10

# outline fixed at the A0 RTL freeze: A0 netlist at 52% of the core, ratio about 1.4:1
[[goal]]
figure = "die_area_um2"
max = 46708
