Revision C baseline run
=======================

Revision C's baseline was first built at commit 12538a0. It folds release 2.1's counter clear and revision register
into the RTL and bench (``revision`` reads 0x0300), lays the top's spare clusters by clock domain, and adds the
bench's power windows. The partition's RTL (but for the guards of its assertions, which are not synthesized), flow
and spare plan are release 2.0's. The baseline is not a release.

The recorded baseline is commit 1cc4712, which differs from 12538a0 only in documents, run records, two project
checks and their planted cases (the correlation cases name the new top's paths, and ``check-liberty-ports`` reads
each port's own worst path, below), so it lays out the same GDS. A clean clone of it, standing beside the locked
limits with ``build`` a link to an empty folder, ran in turn::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 LAYOUT_THREADS=4     28 min 48 s
    make test-checks                                                          9 min 58 s
    make handoff                                                              12 s
    make check-liberty-ports                                                  1 s
    make test-liberty-ports                                                   5 s
    make extra-drc EXTRA_DRC_CORES=6                                          31 min 23 s

``make signoff`` gave::

    SIGNOFF PASS event_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 31 passed; not applicable: frozen, rebuilt, faults
    signoff-checks: all 12 passed

``lock`` passed at both levels (``0 of 2 locked files are missing or changed``). The partition's GDS is release
2.0's byte for byte (``158574b2b84d``) and the top's is ``a7d8d4a8d73c``, the same as at 12538a0, and every figure
below is the same in both runs. ``make test-checks`` passed in one piece: its 15 targets each failed on their
planted cases as they must. ``make handoff`` wrote both levels' views, and its manifest names 1cc4712 with a clean
tree. ``check-liberty-ports`` passed with every port of the top within 10 ps of its reference, and
``test-liberty-ports`` named its three planted faults (``runs/liberty_ports.rst``). The extra DRC rule groups are
under Extra DRC below.

The first clean run at 12538a0 (23 min 6 s) gave SIGNOFF PASS for both levels with 29 and 30 checks and all 12 own
checks. That clone stood in a cache folder without the locked limits beside it, so ``lock`` had nothing to compare
there. ``make test-checks`` on its layouts then failed at ``test-correlation``: the planted faults still made the
check fail, but on other lines than the cases named, which were the 2.0 top's paths (``doc/signoff.rst``,
correlation). Excerpts of the reports are in ``signoff/reports/revision_c_baseline/``.

The layout picture is ``doc/images/stub_finder.png``, with the core clusters S0 to S24 and the link clusters L25 to
L31.

Figures against release 2.1
---------------------------

Release 2.1's figures are those of its release run (``runs/release_2_1.rst``). Its power was taken over the whole
workload run, the baseline's over the sustained window, so the first power row compares the baseline on 2.1's
workload (whole run, the run at 2ca5786 before the windows joined the bench) and the second gives the new sign-off
figure.

============================================ ============================ ============================
Figure                                       Release 2.1                  Baseline
============================================ ============================ ============================
top setup, func slow / typ / fast            +2.896 / +3.606 / +4.006 ns  +2.728 / +3.515 / +3.970 ns
top hold, func fast / slow                   +0.095 / +0.252 ns           +0.086 / +0.239 ns
top setup and hold, shift                    +4.421 ns slow, +0.095 ns    +3.637 ns slow, +0.086 ns
                                             fast                         fast
partition setup slow, hold fast              +0.968 ns, +0.088 ns         the same (same layout)
flat timing, func slow setup                 +0.967 ns                    +0.967 ns
flat timing, shift slow setup                +1.522 ns                    +0.367 ns
correlation                                  640 paths within 5 ps        640 paths within 6 ps
power, 2.1's workload (whole run)            50.67 mW                     49.97 mW (clock 4.77 against
                                                                          5.45 mW)
power, sustained window (sign-off)           none                         67.01 mW, 10.54 mW a
                                                                          partition
static IR drop, top                          0.190% (whole run)           0.261% (sustained window)
static IR drop, partition                    0.121% (whole run)           0.146% (sustained window)
supply current density, worst                9.12% of the LEF limit       13.15%
cells at synthesis, top                      7,766 (2.0's netlist)        7,898
placed cells, top                            14,925, 609 spare            15,065, 672 spare
wire length, top                             1,459,514 um                 1,467,482 um
strict antenna, worst ratio                  169.9 of 200                 169.9 of 200 (partition clock
                                                                          net)
spare clusters, top                          29 (27 core, 2 link)         32 (25 core, 7 link)
worst register to a whole cluster of its     core 483.7 um, link 715.6 um core 269.0 um, link 242.7 um,
domain                                       (2.0: 318.3 and 715.6 um)    partition 291.5 um
scan chain 8 (``clk_link``)                  332 flip-flops               342 flip-flops
============================================ ============================ ============================

The top's worst func path at the slow corner is now the stub filter's count
(``u_merge1.u_write_data.q[20]`` to ``u_filter.filtered_count[13]``, +2.733 ns). The flat shift-mode margin fell
from +1.522 to +0.367 ns on the recovery path from ``rst_core_n`` into ``u_partition3`` in test mode: the top's
reset buffers to the east end of the row now take 3.74 ns (a chain of ``buf_2`` cells across the strip) before
the partition's own 3.48 ns. It passes, and it was not mended. Sign-off's exceptions cover 5,042 end points
against 5,030, with the same ten exceptions and reasons. The 12 more are the clear pins of the six spare flip-flops
that the new cluster plan adds, each under both reset exceptions in shift mode (``runs/exceptions_c.rst``).

Clock arrival at the reference registers
----------------------------------------

The chip balances its interface registers against the mean clock arrival at the top's registers, which the
integration notes publish (review case D2). The baseline's figures come from its hand-off clock report
(``make handoff`` on the run at 2ca5786, the same layout, ``build/stub_finder/handoff/func_clock.rpt``) and agree
with sign-off's own ``clock_arrival`` figures within 1 ps.

============ ======= =========== ======== ========
Clock        Corner  Published   Baseline Move
============ ======= =========== ======== ========
``clk_core`` slow    3.937 ns    4.056 ns +119 ps
``clk_core`` typ     2.443 ns    2.510 ns +67 ps
``clk_core`` fast    1.642 ns    1.679 ns +37 ps
``clk_link`` slow    1.195 ns    1.907 ns +712 ps
``clk_link`` typ     0.749 ns    1.183 ns +434 ps
``clk_link`` fast    0.506 ns    0.791 ns +285 ps
============ ======= =========== ======== ========

The published typical figures are sign-off's of release 2.0, since the notes give slow and fast only. Every figure
but ``clk_core`` fast is more than 50 ps from the published one, so this is open. The tree builder made a deeper
``clk_link`` tree on the new placement: 14 levels and 1.91 to 1.97 ns at the tree stage, against 10 levels and
1.20 to 1.24 ns in 2.0, with the path to the reference register wandering through ten buffers in the strip. It is
not caused by the link spare flip-flops (with their clock pins taken off, the tree came out at 1.99 to 2.03 ns),
nor by the tree's balancing against the other clock (``-no_tree_balance`` gave the same tree). A larger buffer
distance gave 1.55 ns but moved ``clk_core`` by 0.8 ns. The scatter runs (``runs/power_analysis_c.rst``) show the
``clk_link`` insertion moving between 1.71 and 2.48 ns, and ``clk_core``'s between 4.05 and 4.58 ns, over slightly
moved placements. The insertion delay is therefore left to the placement in the current flow, and step 2 must fix
it to the published figures, or announce the move as a change at the pins.

Fanout in the layout tool's report
----------------------------------

The layout tool's own limit report on the baseline top lists ``u_partition3/stub_end`` at 12 and
``u_partition2/stub_end`` at 10, and sign-off counts 6 and 5. The difference is the antenna diodes that routing
places at the partitions, which the layout tool counts as loads and sign-off's verdict does not
(``runs/fanout_report.rst``).

Extra DRC
---------

``make extra-drc EXTRA_DRC_CORES=6`` in the same clone ran the kit's extra rule groups (862 KLayout rules) on both
final GDS files, each in a sign-off run of the DRC check alone, and both passed with no marker: partition 393 s,
top 1,487 s (``PASS drc 3 of 3 items passed`` at each level; the runs read as SIGNOFF PARTIAL since only that check
ran).

Port timing of the hand-off models
----------------------------------

At 2ca5786 (the same GDS) ``check-liberty-ports`` failed on one of 16 port groups: for ``stub*_ready`` hold at the
fast corner the top's timing model gave 0.1557 ns at ``stub0_ready`` and sign-off listed 0.2128 ns at
``stub1_ready``, 57 ps apart against the check's 50 ps. The model was right: sign-off's list hides that port's own
worst path, into the FIFO macro's ``B_MEN`` pin, behind a worse path to the same pin. The check now takes such a
port's reference from a timing session, and at 1cc4712 it passed with every port within 10 ps
(``runs/liberty_ports.rst``).
