First synthesis and the slot count
==================================

Both levels were synthesized on the approved cells at the slow corner with the functional constraints, once with
``TOP_SLOTS`` = 8 and once with 9 (``make synth-<level>``, the partition at commit e0bfd9a with the package edited
for the second run, the top at commit afd8ab1).

================================ ============= ============= =========
Netlist                          TOP_SLOTS = 8 TOP_SLOTS = 9 Estimate
================================ ============= ============= =========
``event_partition`` cells        13,937        14,588        15,000
``event_partition`` flip-flops   1,834         1,854
worst slack, partition           +0.337 ns     +0.046 ns
``stub_finder`` own cells        9,464         9,488         11,000
four partitions and the top      65,212        67,840        71,000
================================ ============= ============= =========

The vote generator compares six bottom clusters with every kept top cluster in one cycle and is about 45% of the
partition, so each extra slot adds about 650 cells a partition. Nine slots come nearest 71,000 and were set at
commit 1bb060f. The slack figure is ``report_checks`` with ideal clocks. The synthesis tool spends spare time on
area, so the small slack at 9 slots is expected and placement reads it again with repair.

The design stays 3,160 cells (4.5%) short of 71,000 at its largest slot count. We added nothing to close the gap.
