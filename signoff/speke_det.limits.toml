# Speke-DET top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own 16,000 estimated cells, tiles excluded

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; the tile keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_256x32 = 1.5
fakeram7_256x34 = 1.5

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# compute clock, 1105.92 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# each interface's budget holds in both directions
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "chn_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: one RE per 64 cycles, from the bench's FIGURE cycles_per_re
[[goal]]
figure = "bench_cycles_per_re"
max = 64.0

# outline at RTL freeze: tiles at 58% routed utilization give 393 x 262 um (1.5:1)
[[goal]]
figure = "die_area_um2"
max = 103000.0
