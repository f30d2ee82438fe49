# Stub finder top: modes, ports, partition views, scan and crossings, shared by release 1.0 and its ECOs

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
report = "$partition_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's registers join the chains after the first global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo0.read_gray", "u_fifo0.write_gray", "u_fifo1.read_gray", "u_fifo1.write_gray", "u_reply_queue.read_gray", "u_reply_queue.write_gray"]
reason = "Gray-coded FIFO and reply queue pointers, one bit changing per step, through two or three stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_link_n"]
to = ["u_core_reset.u_sync.stage", "u_core_queue_reset.u_sync.stage", "u_core_reset_catch.stage", "u_link_reset.u_sync.stage", "u_link_queue_reset.u_sync.stage"]
reason = "outside reset pins, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.u_sync.stage[1]", "u_link_reset.u_sync.stage[1]"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so that either reset empties both sides of the FIFOs and the reply queue. The link reset is low there for over a link period, longer than a core period. The core reset enters the link domain through u_core_reset_catch, which rst_core_n clears at once, so a pulse of any width reaches the link side"

[[crossing]]
scheme = "qualified"
from = ["u_reply_queue.g_entry[*].word"]
to = ["u_port0.u_data.q"]
reason = "reply words are written before the write pointer advances and read only once the synchronized Gray pointer shows them"

# The die is 7 mm2, over which the kit's extra DRC rules run for more than an hour a group. The main rules run in
# full, as at a release of over 10,000 cells, which leaves the extra ones out too. The partition's runs keep them.
[decks]
extra_rules = false
