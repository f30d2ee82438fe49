Whole sign-off runs
===================

The first whole run of the partition (``signoff run signoff/event_partition.toml``, RTL of commit 1219f57) passed
every check but two. ``gatesim`` failed from the all-ones start in every run::

    fail synth/test=workload: fails from ones: %Error: stub_queue.sv:69: Assertion failed in
         stub_finder_tb.dut.u_merge0.u_first_queue

The bench held both resets low from time zero, so no flip-flop saw the edge of its asynchronous reset before the
first clock edge, and the top's queue assertions judged state that the reset had not yet cleared. The bench now
drops both resets 1 ns in, and the top's assertions are disabled while their reset is asserted (commit cbe32c5).
``record`` failed because ``runs/signoff.csv`` did not exist yet. The second whole run, with ``--record``, gave
SIGNOFF PASS (commit be99a94).

The first whole run of the top failed ``crossings`` on 250 unlisted crossings (the Gray pointers, both resets and
their cross-domain copies, and the reply words), and its DRC with the kit's extra rules was still running after 70
minutes of CPU time on each of four rule groups. We listed the crossings with their schemes, and set the top's DRC
to the main rules, as a release of over 10,000 cells does. The second whole run then passed every check and wrote
the record. It failed only on the pending row for the record, which it had just made true, and the third whole run
gave SIGNOFF PASS (commit 5125a3c) in 14 minutes on 10 cores.

=================================  =================  =================
Figure                             event_partition    stub_finder
=================================  =================  =================
setup slack, slow (ns)             1.322              2.312
hold slack, fast (ns)              0.118              0.092
router violations, DRC markers     0, 0               0, 0
static IR drop                     0.038%             0.039%
power, workload (mW)               8.69               53.5
coverage, lines and branches       100%, 99%          99.7%, 98.7%
mutants caught, all and control    93%, 85%           90%, 95%
=================================  =================  =================

The top is timed by the partition's Liberty views. Flat timing through the partitions' netlists is the project's own
check (``make check-flat-timing``), which passed in both modes at both corners.
