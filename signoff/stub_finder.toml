include = ["signoff/stub_finder.limits.toml", "signoff/stub_finder.settings.toml"]
design = "design.json"

[files]
synth = "build/stub_finder/1_synth.v"
def = "build/stub_finder/6_final.def"
gds = "build/stub_finder/6_final.gds"
