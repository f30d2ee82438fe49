Partition clock tree, release 1.0 against 2.0
=============================================

The event partition's ``clk_core`` tree is built by ``flow/cts.tcl`` with the clock settings of
``flow/event_partition/settings.tcl``. Those settings have not changed since release 1.0. They allow ``sg13g2_buf_2``
to ``sg13g2_buf_8`` in clusters of 8 and set a skew limit (``clock_max_skew``) of 0.15 ns. Release 2.0 added twelve
spare clusters with 24 spare flip-flops on the clock. The tree went from 539 buffers (368 ``buf_8``) to 434 (86
``buf_8``), and the partition's power went from 8.69 to 7.98 mW. This record finds out why and what the change cost.

Runs
----

Three layouts were compared, each taken to GDS with ``make gds-event_partition LAYOUT_THREADS=4`` (as in the release
runs) and signed off in part with the same command::

    signoff run signoff/event_partition.toml --only power,slack,clocks -j 4 --out build/signoff/event_partition.tree

* **1.0**: a clean clone of 508005b with a build folder of its own. The GDS came out as release 1.0's byte for byte
  (``11fde8e45e77``). The sign-off run took 96 s.
* **2.0 without spares**: a clean clone of ab9a53d, whose partition flow is release 2.0's (b756318), with the line
  ``source $flow_dir/spare_cells.tcl`` taken out of ``flow/global_place.tcl`` in that clone only. GDS
  ``9d14336d971e``. The sign-off run took 134 s.
* **2.0**: the release layout, rebuilt in the main line's build (GDS ``158574b2b84d``). The sign-off run took 120 s and
  repeated the release figures (7.9836 mW, +0.968 and +0.088 ns).

The tree's levels and the clock arrival at every sink come from ``scripts/clock_tree.tcl``. It reads a sign-off
run's final database, the corner's SPEF and the mode's effective SDC, walks the tree from the ``clk_core`` pin and
counts the buffers and clock gates at each level::

    SIGNOFF_RUN=build/signoff/event_partition.tree CORNER=slow openroad -no_init -exit scripts/clock_tree.tcl

Power by group is sign-off's (``report.json``, power check). The split of the clock network by cell was summed
from its ``power/instances.tsv`` over the ``clkbuf_*`` instances and the 28 clock gates.

Cause
-----

The spare cells alone changed the tree. With the spare cell step left out, release 2.0's flow built the same tree as
release 1.0: its placement and clock tree DEF files were the same as 1.0's byte for byte, and sign-off gave the same
setup, hold and clock figures. The other flow changes between the releases (antenna repair on the detailed routes
with a 15% margin, the partition's views) come after the tree.

The clusters do not add 24 sinks only. They are fixed blocks of five rows laid after the first placement, and the
timing-driven placement that follows moves the registers. Between 1.0 and 2.0, the 1,856 registers moved by 12.8 um
at the median and 30 um at the 90th percentile after placement (at most 530 um).

The tree builder does not answer such a change smoothly. We ran the clock tree stage again on stored placements,
with 24 registers taken off the clock in each probe, and each placement gave a tree of its own:

========================================== ===== ======= ================= ================ ===========
Placement                                  Sinks Buffers buf_2/buf_4/buf_8 Far cells joined Skew (ps)
========================================== ===== ======= ================= ================ ===========
1.0 as built                               1,864 539     109/62/368        yes              76
1.0, every 77th register off, from 0       1,840 475     145/183/147       yes              180
1.0, every 77th register off, from 11      1,840 467     132/198/137       no               109
1.0, every 77th register off, from 40      1,840 428     104/133/191       no               131
2.0 as built                               1,888 434     141/207/86        no               124
2.0, spare flip-flops off the clock        1,864 458     148/105/205       no               120
2.0, every 77th register off, from 5       1,864 417     76/81/260         no               79
2.0, every 77th register off, from 30      1,864 451     109/207/135       no               163
========================================== ===== ======= ================= ================ ===========

The last two columns are read from the layout tool's log of the stage. "Far cells joined" means that the tool
reported the tree as deep and built it by joining cells that lie far apart in twos to fours. It did so for release
1.0's placement and not for 2.0's. Skew is the tool's own estimate before routing. The same placement gave the same
tree at 1, 2, 4 and 8 threads. The probes ran ``flow/cts.tcl`` with ``BUILD_DIR`` pointing at a folder that held a
copy of the stored ``3_2_place.odb``. A short script of the layout tool had disconnected the clock pins of the chosen
registers in that copy. Taking the spare flip-flops off the clock of 2.0's placement did not bring release 1.0's tree
back.

So the spares do not make the tree smaller by any mechanism of their own. They moved the placement, and the tree
builder settled on a different answer. Across the eight trees, the builder used 417 to 539 buffers, of which 86 to
368 were ``buf_8``. Release 1.0's tree had the most buffers and the most ``buf_8`` of them all. In every run the log
also says that the 0.15 ns skew limit is used up by the reserve that the builder keeps for legalizing and routing
(205 to 265 ps). The tree is therefore balanced without skew on purpose, and its skew comes out as the balancing
leaves it.

Where the power went
--------------------

All of the drop is in the clock network, and most of it is in the buffers that drive the registers (the
``clkbuf_leaf_*`` cells). In 1.0, 232 of these are ``buf_8``, and 139 ``buf_8`` sit at level 11 alone. In 2.0 the
leaves are mostly ``buf_4`` (186) and ``buf_2`` (117), with 23 ``buf_8``. The ``buf_8`` cells of the tree took 2.135
mW in 1.0 and 0.703 mW in 2.0. The sequential group rose by 0.104 mW, less than the 0.126 mW of the 24 spare
flip-flops, whose clock toggles while their data is tied. Combinational and macro power did not change by more than
0.013 mW.

Trees side by side
------------------

A level counts the buffers and clock gates from the partition's clock pin up to and including the cell. A sink at
level n is clocked through n cells. Cells at a level are given as ``buf_2``/``buf_4``/``buf_8``, then the clock gates.

===== ============== ================================ ============== ===================================
Level 1.0 cells      1.0 sinks                        2.0 cells      2.0 sinks
===== ============== ================================ ============== ===================================
1     0/0/1          ..                               0/0/1          ..
2     0/0/2          ..                               0/0/1          ..
3     0/0/3          ..                               0/0/2          ..
4     1/0/5          ..                               0/0/6          ..
5     1/2/4, 3       ..                               1/1/5, 6       ..
6     1/4/12, 2      ..                               9/5/7, 6       ..
7     2/9/17, 6      ..                               11/16/15, 16   29 registers, 6 spares, 4 macro pins
8     9/14/30, 5     ..                               47/75/34       714 registers, 18 spares, 4 macro pins
9     51/11/56, 11   283 registers                    58/110/7       1,040 registers
10    29/13/84, 1    386 registers, 4 macro pins      4/0/7          32 registers
11    11/8/139       1,062 registers                  11/0/1         41 registers
12    4/1/15         125 registers, 4 macro pins      ..             ..
===== ============== ================================ ============== ===================================

Insertion delay gives the early arrival at the first register and the late arrival at the last, as
``doc/integration.rst`` does, with sign-off's mean arrival in brackets. Spread is the difference of the late arrivals
over the registers. Port skew is sign-off's distance of the port registers from the mean arrival (``func`` mode).
Sign-off allows 0.5 ns, and the partition's settings keep 0.17 ns (2% of the period) for it.

====================================== ======================= ======================= =======================
Figure                                 1.0                     2.0 without spares      2.0
====================================== ======================= ======================= =======================
Clock buffers                          539                     539                     434
``buf_2`` / ``buf_4`` / ``buf_8``      109 / 62 / 368          109 / 62 / 368          141 / 207 / 86
Clock gates                            28                      28                      28
Sinks                                  1,856 + 8 macro pins    1,856 + 8 macro pins    1,880 + 8 macro pins
Levels to a register                   9 to 12                 9 to 12                 7 to 11
Insertion delay, slow (ns)             1.445..1.810 (1.595)    1.445..1.810 (1.595)    1.470..1.913 (1.635)
Insertion delay, fast (ns)             0.605..0.783 (0.673)    0.605..0.783 (0.673)    0.583..0.840 (0.658)
Macro clock pins, late, slow (ns)      1.651..1.706            1.651..1.706            1.774..1.885
Spread, slow / fast (ns)               0.212 / 0.115           0.212 / 0.115           0.288 / 0.195
Sign-off ``clock_skew_ns``             0.202                   0.202                   0.275
Port skew, slow / fast (ns)            0.074 / 0.037           0.074 / 0.037           0.102 / 0.119
Clock slew at a register, typ (ps)     53.7                    53.7                    66.1
Power, total (mW)                      8.693                   8.691                   7.984
Clock network (mW)                     2.748                   2.748                   1.923
of it tree buffers / gates (mW)        2.661 / 0.087           2.661 / 0.087           1.834 / 0.088
Sequential (mW)                        3.770                   3.769                   3.874
Combinational (mW)                     1.140                   1.139                   1.152
Macros (mW)                            1.036                   1.035                   1.035
Setup, slow / fast (ns)                +1.322 / +2.618         +1.322 / +2.618         +0.968 / +2.486
Hold, fast / slow (ns)                 +0.118 / +0.351         +0.118 / +0.351         +0.088 / +0.309
Hold cells                             337                     337                     345
====================================== ======================= ======================= =======================

Leakage is 0.004 mW in all three. The workload of release 1.0's bench is 45,626 ns long and that of 2.0's is 45,651
ns. The two runs without spares use the same energy (396.6 and 396.7 nJ), so their 2 uW of difference comes from the
bench. In the 2.0 column the arrivals and the spread are those of the 1,856 registers. The 24 spare flip-flops fall
inside the same range (1.483..1.913 ns at the slow corner).

Skew, setup and hold
--------------------

The 2.0 tree gave up skew. The spread of the registers' arrivals grew by 0.076 ns at the slow corner and 0.080 ns at
the fast one, and the port registers stand up to 0.119 ns from the mean arrival, where they stood 0.074 ns away in
1.0. That is still inside the 0.17 ns of the settings and the 0.5 ns of sign-off. The macros are now clocked later
than most registers (1.774 to 1.885 ns against a mean of 1.635 ns at the slow corner).

That later macro clock takes 0.133 ns of the 0.354 ns of setup slack that was lost. The worst path launches from a
bank's ``A_CLK`` in both layouts, into ``u_peak_finder.u_next``::

    1.0  1.6513 ^ u_bank_0_0.u_macro/A_CLK   data arrival 7.9291  capture 9.8693  slack 1.3220
    2.0  1.8710 ^ u_bank_1_0.u_macro/A_CLK   data arrival 8.3483  capture 9.9540  slack 0.9684

The launch clock is 0.220 ns later and the capture clock 0.085 ns later. The rest, 0.221 ns, is the data path after
placement (0.200 ns) and a setup time 0.021 ns longer.

The 2.0 tree gave up 0.030 ns of hold margin at sign-off, from +0.118 to +0.088 ns at the fast corner. Its worst hold
path (``u_drain_sequencer.read_address[0]`` to ``clear_address[0]``) has its capture clock 0.235 ns after its launch
clock, where 1.0's worst path had 0.091 ns. The flow's hold repair made up for the skew with 8 more hold cells. Both
layouts left the ECO stage at about +0.10 ns at the fast corner by the flow's own extraction (+0.101 and +0.099 ns,
``5_3_eco_summary.rpt``). Sign-off reads 2.0's worst hold 0.011 ns below the flow, and 1.0's 0.017 ns above it.

Neither change is a fault. Every clock, slack and power check passes on both trees, port skew stays within the
settings' budget, and hold stays above the ECO's 0.05 ns margin. The tree builder is working inside its normal
scatter, and release 1.0's tree lay at the expensive end of it. The 2.0 tree costs 0.13 ns of setup and 0.03 ns of
hold margin, and saves 0.83 mW of clock power. No setting was changed.

Not checked
-----------

The probes show that the tree builder's answer turns on small changes, but not which measure decides whether it joins
far cells. Its help says nothing about that, and its source is not available to us. The top's tree and timing were
not examined against the partition's new insertion delay, and the top was not rebuilt. ``doc/integration.rst``
still gives release 1.0's insertion delay inside a partition (1.445..1.810 ns slow), and it was left as it is. A
partition run with a skew limit above the builder's reserve (0.28 to 0.34 ns, by its log) was not tried. Glitch power
is left out by sign-off in all three runs.
