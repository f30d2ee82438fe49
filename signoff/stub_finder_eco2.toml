# Release 2.1: counter clear and revision register, made in metal only on the routed 2.0 top with its spare cells
include = ["signoff/stub_finder.limits.toml", "signoff/stub_finder.settings.toml", "$power_sources"]
design = "build/eco2/src/design.json"

# The patched RTL, synthesized with the 2.0 settings, is the reference for equivalence
[files]
synth = "build/eco2/synth/1_synth.v"
def = "build/stub_finder_eco2/6_final.def"
gds = "build/stub_finder_eco2/6_final.gds"

# The change leaves the supply straps as they were, so the 2.0 top's feed points serve
[vars]
power_sources = "signoff/stub_finder.sources.toml"

# The top metals keep their shapes: the change is routed on Metal2 to Metal5 and the vias from Metal1 up to Metal5
[frozen]
start = "build/stub_finder/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 rewires spare cells that 2.0 placed, so every cell, fill included, stays where it was"

# Bounds from the reconnection table (eco/reconnect.tsv): no cell changes, and the 58 nets that the table names are
# the only ones routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 58

[[goal]]
figure = "bench_high_class_drops_setting2"
max = 0
