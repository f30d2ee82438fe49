# Release 1.1: the stub class filter, inserted by ECO into the released top (eco/)
include = ["signoff/stub_finder.limits.toml", "signoff/stub_finder.settings.toml"]
design = "build/eco1/src/design.json"

# The patched RTL, synthesized with the released settings, is the reference for equivalence only
[files]
synth = "build/eco1/synth/1_synth.v"
def = "build/stub_finder_eco1/6_final.def"
gds = "build/stub_finder_eco1/6_final.gds"

[frozen]
start = "build/stub_finder/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 only adds cells and wires to the released top; the clock tree gains the filter's flip-flops as new sinks, so it is not held"
