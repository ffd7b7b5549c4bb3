# vsc_pipe: the slice pipe partition, hardened once and placed four times

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                       # twice the planned 17,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of 1.6% at peak (2% at 1.25 x peak)

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
