# The chip's TopMetal2 grid feeds the supplies where its straps cross ours (doc/plan.rst, power). The feed
# points come from scripts/feed_points.py, and -D power_sources=FILE runs the drop on another grid.
include = ["signoff/stub_finder.limits.toml", "signoff/stub_finder.settings.toml", "$power_sources"]
design = "design.json"

[files]
synth = "build/stub_finder/1_synth.v"
def = "build/stub_finder/6_final.def"
gds = "build/stub_finder/6_final.gds"

# Activity is taken over the bench's sustained window, as at the partition. An analysis of another window names it
# with -D power_from=FIGURE -D power_to=FIGURE, and the partition's run of the same window with
# -D partition_report=FILE. That run's power counts for each partition only if it also judged the partition's GDS
# (lvs, for instance). A partition run of power alone is passed over, and the partitions then count only with what
# their Liberty states.
[power]
from_ns = "$power_from"
to_ns = "$power_to"

[vars]
power_sources = "signoff/stub_finder.sources.toml"
power_from = "power_sustained_from_ns"
power_to = "power_sustained_to_ns"
partition_report = "build/signoff/event_partition/report.json"

# Power target of the whole block, its four partitions included, in the sustained window at the typical corner. The
# other windows and the judgement at the upper edge of the scatter bands are held by make check-power-targets.
[[goal]]
figure = "power_mw"
max = 62.0

# The stub class filter's purpose: under the bench's sustained workload above four stubs a crossing, no stub of
# class 2 is lost at a full FIFO once stub_filter is 2 (263 were at 0 in the first run of that test)
[[goal]]
figure = "bench_high_class_drops_setting2"
max = 0
