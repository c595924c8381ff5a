# bfe_top sign-off limits, from the specification
kind  = "block"
kit   = "asap7"
cells = 24000                  # twice the top's own estimate of 12,000

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode
[[timing.port]]
name      = ["h_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["rpt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Port budgets in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads on every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0              # top's share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# Report budget from the last H beat to the last report beat
[[goal]]
figure = "bench_report_cycles"
max    = 14000

# Outline at RTL freeze: 654.912 x 596.160 um, the core at 52% utilization
# with the tiles and SRAMs counted, about 1.1:1
[[goal]]
figure = "die_area_um2"
max    = 390433
