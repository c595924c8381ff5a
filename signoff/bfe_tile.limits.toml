# bfe_tile sign-off limits, from the specification
kind  = "block"
kit   = "asap7"
cells = 48000                  # twice the tile's estimate of 24,000

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0              # tile's share of the 3% per rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Cycles per tone per tile at sweep limit 4, recorded
[[goal]]
figure = "tone_cycles"
value  = "bench_tone_cycles"

# Outline at RTL freeze: 146.880 x 108.540 um, the core at 50% utilization
# of the frozen RTL's synthesized cell area
[[goal]]
figure = "die_area_um2"
max    = 15943
