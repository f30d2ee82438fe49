# Event partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Outline fixed at RTL freeze: 823.20 x 1,451.52 um
[[goal]]
figure = "die_area_um2"
min = 1194800
max = 1195000
