include = "signoff/stub_finder.limits.toml"
design = "design.json"

[files]
synth = "build/stub_finder/1_synth.v"
def = "build/stub_finder/6_final.def"
gds = "build/stub_finder/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stub_finder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stub_finder_shift.sdc"]

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"
load_ff = 20

# Test pins and resets, which the specification gives no budget
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "event_partition"
lef = "build/event_partition/views/event_partition.lef"
gds = "build/event_partition/6_final.gds"
lib = { slow = "build/event_partition/views/event_partition_slow.lib", typical = "build/event_partition/views/event_partition_typ.lib", fast = "build/event_partition/views/event_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's registers join the chains after the first global placement"
