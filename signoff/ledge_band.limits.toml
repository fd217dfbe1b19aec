# ledge_band: one of the four identical band partitions of ledge_rip
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # twice the planned 17,000 placed cells

[limits]
ir_drop_pct = 0.6                # partition's share of 2% at 1.25 x peak power (1.6% at peak), the top has 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]
