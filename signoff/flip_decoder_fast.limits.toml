kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the 48,000-instance estimate

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # seven-layer stack: nothing above M7
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 3.0    # assumed for IR analysis

[timing]
max_delay_ns = 0.9                  # bound on crossings and asynchronous inputs

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9                     # speed grade: 1.11 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["core_clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ingest_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fallback"]
modes = ["func"]
output_ns = [0.0, 0.550]
load_ff = 10.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_ingest_cycles_per_position"
max = 64.0

[[goal]]
figure = "bench_retire_cycles_per_position"
max = 64.0

# Outline fixed at RTL freeze: 247.59 x 62.10 um, 48% of the synthesized area
[[goal]]
figure = "die_area_um2"
min = 15370.0
max = 15380.0
