# ledge_rip: the top level, with four ledge_band partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                    # twice the planned 14,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.0                # top's share of 2% at 1.25 x peak power (1.6% at peak), each partition has 0.6

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core", "clk_fab"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# port budgets
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["mod_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and start-of-scan latency, from the workload run
[[goal]]
figure = "bench_render_cycles"
max = 4096

[[goal]]
figure = "bench_first_pixel_cycles"
max = 9
