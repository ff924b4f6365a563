# Speke-DET user tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                      # twice the tile's 21,000 estimated cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of 3% per rail; the top keeps 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# compute clock, 1105.92 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

# tile outline at RTL freeze: 58% routed utilization gives 86.71 x 83.93 um
[[goal]]
figure = "die_area_um2"
max = 7280.0
