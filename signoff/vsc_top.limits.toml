# vsc_top: the top level with the four vsc_pipe partitions

kind = "block"
kit = "ihp-sg13g2"
cells = 100000                      # twice the corrected estimate of 50,000 (first full pass)

[limits]
ir_drop_pct = 0.6                   # the top's share of 1.6% at peak (2% at 1.25 x peak)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets, counted from the mean clock arrival

[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["cmd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["tile_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput on the benchmark render

[[goal]]
figure = "bench_samples_per_clock"
min = 1.6

# outline at RTL freeze: partitions at 53% utilization, channels, spine

[[goal]]
figure = "die_area_um2"
max = 12907961                      # 4,769.28 x 2,706.48 um
