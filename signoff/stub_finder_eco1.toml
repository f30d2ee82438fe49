# Release 1.1: the stub class filter, inserted by ECO into the released top (eco/)
include = ["signoff/stub_finder.limits.toml", "signoff/stub_finder.settings.toml", "$power_sources"]
design = "build/eco1/src/design.json"

# The patched RTL, synthesized with the released settings, is the reference for equivalence only
[files]
synth = "build/eco1/synth/1_synth.v"
def = "build/stub_finder_eco1/6_final.def"
gds = "build/stub_finder_eco1/6_final.gds"

# The ECO leaves the supply straps as they were, so the released top's feed points serve (check-feed-points)
[vars]
power_sources = "signoff/stub_finder.sources.toml"

[frozen]
start = "build/stub_finder/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 only adds cells and wires to the released top; the clock tree gains the filter's flip-flops as new sinks, so it is not held"

# The ECO's own bounds, from its netlist change. The inserted logic is 350 cells (build/eco1/logic), and the stage
# may add at most one buffer or delay cell for each of the 50 new flip-flops on top of it.
[[goal]]
figure = "cells_added"
max = 400

# Each new cell drives one new net (at most 400). The wrapper taps 55 released nets and takes 16 reply data pins and
# the loads of the 2 merge valids; the new flip-flops join up to 50 clock, 50 reset and 50 scan enable nets and cut
# 8 chain links. The router may move up to 100 untouched neighbours aside: 400 + 55 + 16 + 2 + 150 + 8 + 100.
[[goal]]
figure = "nets_rerouted"
max = 731

# The filter's purpose: under the bench's sustained workload above four stubs a crossing, no stub of class 2 is lost
# at a full FIFO once stub_filter is 2 (263 were at 0 in the first run of that test)
[[goal]]
figure = "bench_high_class_drops_setting2"
max = 0
