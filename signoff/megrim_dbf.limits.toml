# Megrim-DBF sign-off limits, from the block specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the planned size: twice the corrected estimate. The frozen
# base netlist has 92,401 logic cells against the first estimate of 31,000,
# and the flight revision's power monitor adds about 8%, so about 100,000.
cells = 200000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface
[[timing.port]]
name = ["ch_*", "win_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the workload bench
[[goal]]
figure = "bench_cycles_per_beam_sample"
max = 4.0

[[goal]]
figure = "bench_max_pipeline_latency_cycles"
max = 40

[[goal]]
figure = "pipeline_latency_spread_cycles"
value = "bench_max_pipeline_latency_cycles - bench_min_pipeline_latency_cycles"
max = 0

# Outline fixed at RTL freeze: 2944.32 x 1852.20 um, from 50% utilization
# of the frozen base netlist. The flight revision closes in the same outline.
[[goal]]
figure = "die_area_um2"
min = 5453400
max = 5453500
