# Honshu-SHD 1.2 GHz speed grade limits

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for IR analysis, at full rate at 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 3.4
macro_mw.fakeram_256x64 = 1.7

# core clock, 1.2 GHz in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Port budgets are flight times to the sorter, the DMA and the blender, so they stay as at 1.0625 GHz.

# sorter records
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# codebook and residual streams
[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# colors to the blender
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# throughput: one Gaussian every 48/L cycles
[[goal]]
figure = "lane_cycles_per_gaussian"
value = "bench_stream_cycles * bench_lanes / bench_stream_gaussians"
max = 48

# outline fixed at RTL freeze: 54% of the synthesized area on a 1.6:1 core, 2 um margins
[[goal]]
figure = "die_area_um2"
max = 38290
