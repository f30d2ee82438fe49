# The chip's TopMetal2 grid feeds the supplies where its straps cross ours (doc/plan.rst, power). The feed
# points come from scripts/feed_points.py, and -D power_sources=FILE runs the drop on another grid.
include = ["signoff/event_partition.limits.toml", "$power_sources"]
design = "designs/event_partition.json"

[files]
synth = "build/event_partition/1_synth.v"
def = "build/event_partition/6_final.def"
gds = "build/event_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/event_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/event_partition_shift.sdc"]

# Partition ports: inputs come from a top register in front of the partition and outputs go to a top queue
# register, so each side keeps the budget that the strip's wires leave (derived in the plan)
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# The stub FIFOs' memory stands in the top's RTL, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Activity is taken over the bench's sustained window. Another window of the workload run, or its halves, can be
# named with -D power_from=FIGURE -D power_to=FIGURE (tb/bench_runs.toml lists them).
[power]
from_ns = "$power_from"
to_ns = "$power_to"

# Power target of the sustained window at the typical corner. The other windows and the judgement at the upper edge of
# the clock tree's scatter band are held by make check-power-targets (doc/signoff.rst, power targets).
[[goal]]
figure = "power_mw"
max = 9.4

[vars]
power_sources = "signoff/event_partition.sources.toml"
power_from = "power_sustained_from_ns"
power_to = "power_sustained_to_ns"
