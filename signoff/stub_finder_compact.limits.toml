# Stub finder top, compact derivative: the top's limits with its own outline
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.3167

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "cluster_in*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stub*_ready"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stub*_data*"
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "stub*_valid"
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[goal]]
figure = "bench_crossing_cycles"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 40

# Outline of the derivative: 3,362.88 x 1,867.32 um (1.8:1, long side south), the width and pins of the main top
[[goal]]
figure = "die_area_um2"
min = 6279500
max = 6279650
