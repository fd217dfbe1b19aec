# ledge_band: one of the four identical band partitions of ledge_rip
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # twice the planned 17,000 placed cells

[limits]
ir_drop_pct = 0.6                # partition's share of 2% at 1.25 x peak power (1.6% at peak), the top has 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# The kit's density rules are global and cover every layer up to TopMetal2, which this
# partition may not draw (its top layer is TopMetal1). Density is judged on the top's GDS
# with fill, which holds the four partitions.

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

# outline at RTL freeze: 56% utilization, 1.6:1 (die 2,008.80 by 1,258.74 um)
[[goal]]
figure = "die_area_um2"
max = 2530000
