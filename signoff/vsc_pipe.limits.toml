# vsc_pipe: the slice pipe partition, hardened once and placed four times

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                       # twice the first estimate of 17,000; the corrected 40,000 lies within sign-off's 1.5 x bar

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

# outline at RTL freeze, from 53% utilization at placement

[[goal]]
figure = "die_area_um2"
max = 2576158                       # 1,958.40 x 1,315.44 um
