# The partition's design file cut short, which must fail as unread
# file: designs/event_partition.json
# expect: designs/event_partition.json: not JSON
1d
