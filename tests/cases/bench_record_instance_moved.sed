# The partition's power taken from another copy
# file: designs/event_partition.json
# expect: designs/event_partition.json: bench instance is "dut.u_partition1"
s/"dut.u_partition0"/"dut.u_partition1"/
