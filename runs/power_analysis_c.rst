Revision C baseline: where the power goes
=========================================

Every figure below comes from a pair of sign-off power runs on one window of the workload run, the partition's
first. ``make power-windows`` made the pairs on the baseline's layouts (commit 12538a0, partition GDS
``158574b2b84d``, top GDS ``a7d8d4a8d73c``, the files of the baseline run in ``runs/revision_c_baseline.rst``), and
``make power-analysis`` split each run. For window W the partition run is
``build/signoff/power_windows/W/event_partition`` (``--only power,lvs``) and the top run
``build/signoff/power_windows/W/stub_finder``, which reads that partition run's report (``-D partition_report``)
and counts each partition with its power. The runs are at the typical corner with the baseline's extracted
parasitics, in function mode, and the activity comes from the bench's workload run on the final netlists without
cell delays, so glitch power is left out. The windows are those of ``tb/bench_runs.toml``:

========= =============================== ======================================================== ============
Window    Time (ns)                       Load in every crossing                                   Halves agree
========= =============================== ======================================================== ============
sustained 36,002.0 to 48,376.3 (sign-off) 6 bottom and 9 top clusters, 5.99 stubs after the cap,   within 0.68%
                                          FIFOs full
half      14,546.8 to 20,933.5            7.5 clusters and 4.5 stubs, ports busy every link cycle  within 1.31%
quarter   7,760.9 to 14,147.6             3.75 clusters and 2.25 stubs, no backlog                 within 1.14%
idle      4,966.7 to 7,361.7              configured, no clusters, ports ready                     within 0.03%
========= =============================== ======================================================== ============

The halves were judged at both levels in trial runs on the same bench (the partition's figure is given, the top's
agreed within 0.45%). Each load is drawn once for a group of four crossings and sent to all four partitions, so
``u_partition0`` stands for the other three; the sustained window draws every crossing afresh with the same cluster
counts.

Power by window and group
-------------------------

================ ========= ======= ======= ======= ======= ======= =========
Level            Window    Total   Clock   Sequ.   Comb.   Macro   Spares
                           (mW)    (mW)    (mW)    (mW)    (mW)    (mW)
================ ========= ======= ======= ======= ======= ======= =========
partition        sustained 10.537  2.258   4.904   1.692   1.683   0.127
partition        half      7.680   1.966   3.995   1.184   0.535   0.125
partition        quarter   6.105   1.754   3.339   0.832   0.180   0.125
partition        idle      4.056   1.426   2.400   0.230   0.001   0.124
top, own logic   sustained 24.866  5.014   6.483   2.883   10.486  0.316
top, own logic   half      24.828  4.898   5.633   2.662   11.635  0.315
top, own logic   quarter   14.663  4.628   4.699   1.973   3.363   0.313
top, own logic   idle      7.897   4.313   3.380   0.202   0.001   0.308
block            sustained 67.014
block            half      55.547
block            quarter   39.082
block            idle      24.121
================ ========= ======= ======= ======= ======= ======= =========

The top's own logic is its run's total less the four partitions, and its macro column holds the two FIFO SRAMs.
The clock group is the tree's buffers and the clock gates (0.103 mW of the partition's 2.258 mW, 0.246 mW of the
top's 5.014 mW at full load). Sequential power is mostly the flip-flops' clock pins, which is why it falls only
from 4.90 to 2.40 mW between full load and idle. The spare cells, whose 14 link and 50 core flip-flops at the top
and 24 in each partition take a clock, cost 0.82 mW of the block at every load.

Units
-----

At full load the largest units of a partition are ``u_peak_finder`` (2.178 mW, of which 1.776 mW sequential),
the clock tree (2.155 mW), ``u_vote_generator`` (1.030 mW), the two bank update pipelines (0.920 mW), ``u_cluster_store``
(0.778 mW) and the touched lists (0.744 mW). At the top the FIFOs take 5.97 and 5.95 mW, 5.24 mW of each in its
SRAM, then the tree (4.77 mW) and ``u_config`` and ``u_receiver``. The tables are in ``build/power/W/LEVEL/`` of
the pair runs (``units.csv``, ``groups.csv``).

Clock gates and ungated flip-flops
----------------------------------

Of the partition's 1,880 flip-flops, 1,749 sit behind 28 clock gates. The table gives the gates that carry most
power at full load, with the fraction of cycles whose enable is on and the fraction of those cycles in which a
flip-flop behind the gate changes. Per-pin rates do not give the share of cycles in which any flip-flop changes, so
the mean and the largest per-flop figure are given; the joint figure lies between the largest and 1.

=============================================== ======== ======== ============ =========== ==========
Gate (sustained window)                         Flops    Enable   Change, mean Change, max Flops (mW)
=============================================== ======== ======== ============ =========== ==========
``u_peak_finder.u_results``                     246      100%     7.8%         23.9%       1.340
``u_vote_generator.u_entries``                  246      58.1%    10.8%        43.4%       0.800
``u_cluster_store.u_voted``                     163      8.3%     43.0%        100%        0.139
``u_peak_finder.u_next``                        41       44.5%    21.6%        53.8%       0.125
``u_receiver.u_bus_gate`` (top)                 72       100%     36.4%        52.8%       0.540
``u_tap1.u_word`` and ``u_tap2.u_word`` (top)   72 each  25%      36%          55%         0.25 each
``u_config.u_delay_gate`` (top)                 80       33.3%    46.6%        54.0%       0.229
=============================================== ======== ======== ============ =========== ==========

``u_peak_finder.u_results`` is enabled in every cycle, so its gate saves nothing, while its flip-flops change in
fewer than one cycle in twelve on average; the same holds at idle, where the peak finder still takes 1.38 mW. The
top's bus register gate is open in every cycle too. The partition's 131 ungated flip-flops are mainly
``u_drain_sequencer`` (35, changing in 10% of cycles) and the phase register (25), the top's 492 mainly
``u_receiver`` (103, 0.74 mW) and the FIFOs' pointers on both clocks. The tables list every gate and unit
(``clock_gates.csv``, ``ungated_flops.csv``).

Clock tree by level
-------------------

The partition's tree has 434 buffers on 11 levels. Most of its power is in the two levels next to the sinks:
level 8 (156 buffers, 47 ``buf_2``, 75 ``buf_4``, 34 ``buf_8``, 0.896 mW, 732 flip-flops) and level 9 (175
buffers, 0.330 mW, 1,040 flip-flops); levels 1 to 7 take 0.96 mW with fanouts of 2 to 3. The top's ``clk_core``
tree has 873 buffers on 31 levels, the long chain ahead of its own registers matching the partitions' insertion
delay, and ``clk_link`` 130 buffers on 14 levels (``clock_tree.csv``).

SRAM accesses
-------------

=========================== ========= ======== ============= ======================================
SRAM (sustained window)     Clock     Writes a Reads a       Function
                                      crossing crossing
=========================== ========= ======== ============= ======================================
partition bank (four)       clk_core  0.68 to  0.68 to 0.72  read-modify-write of each vote word, one
                                      0.72                   read and one write
FIFO 0 and 1, write side    clk_core  2.00     0             one write a stub accepted
FIFO 0 and 1, read side     clk_link  0        2.00, enabled one read a stub sent, the port busy
                                               every cycle   every link cycle
=========================== ========= ======== ============= ======================================

The accesses follow the enables, which the zero-delay run changes at clock edges only, so the counts are exact
for the partition banks and the FIFO writes. The FIFO read enable is on in every link cycle of the sustained
window, where the backlog keeps both ports busy, so reads equal the port rate there; the figure is a bound since
the enable shares its net with other loads. At idle every SRAM enable stays low and the SRAMs take only leakage
(0.6 uW each).

What burns at idle
------------------

At idle the block still takes 24.1 mW, 36% of full load. The clock trees (1.43 mW a partition, 4.31 mW at the
top) run on, and so do the flip-flops' clock pins (2.40 and 3.38 mW), because the gates that would stop them are
open: ``u_peak_finder.u_results`` (1.30 mW of sequential power at idle), the receiver's bus register and the
ungated registers. Combinational power falls to 0.23 mW a partition and the SRAMs to leakage. Leakage is 0.004 mW
a partition at the typical corner.

Scatter of the clock tree
-------------------------

``make tree-scatter-<level>`` built the tree again on four slightly moved placements of each baseline level (cells
moved by up to 4 or 8 sites and one row, then legalized) and estimated the groups with the sustained window's
activity on placement parasitics (``runs/tree_scatter.rst`` for the method). The unmoved tree is the flow's own.

================= ====================== ====================== ===============================
Level             Clock, band (mW)       Other groups, spread   Insertion, band (ns)
================= ====================== ====================== ===============================
partition         2.405 to 3.653         under 0.08 mW          1.755 to 2.194
top               5.017 to 5.952         under 0.05 mW          clk_core 4.054 to 4.581,
                                                                clk_link 1.710 to 2.478
================= ====================== ====================== ===============================

The estimate reads the clock group 0.15 mW (partition) and 0.20 mW (top) higher than sign-off on the routed
layout, so the bands are compared by their width: 1.25 mW a partition (5.0 mW for four) and 0.94 mW at the top.
The baseline's own trees lie at the low end of both bands. Sequential power is on the layout tool's scale there
(``tools/README.rst``, power reports) and moves by 0.01 mW. A clock-tree saving of step 2 counts only beyond these
widths, and the insertion bands show that a re-placement alone can move the clock arrival by far more than the
50 ps that the arrival may move.
