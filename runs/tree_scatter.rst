Clock tree scatter over slightly moved placements
=================================================

The clock tree builder gives a tree of its own for each small change of the placement (``runs/clock_tree_2_0.rst``).
Before a power lever can be judged on one tree, we need to know how far each power group moves when nothing but the
placement moves. We built the tree again on four slightly moved placements of each level of release 2.0, and on the
unmoved placement as the reference, and estimated power and the tree's figures for each.

How the trees were made
-----------------------

The stage is ``make tree-scatter-event_partition`` and ``make tree-scatter-stub_finder`` (``flow/scatter.mk``). It
reads the level's placed database (``3_2_place.odb``), its routed database and the level's sign-off run, and starts
no flow stage. ``SCATTER_SIGNOFF`` names the folder of the sign-off runs (``build/signoff`` by default). For each
variant it runs three sessions of the layout tool at 3 threads, in ``build/<level>/scatter/<variant>/``:

1. ``flow/tree_scatter.tcl`` moves every placed standard cell by a random whole number of sites and rows, up to the
   variant's limit, from a fixed seed, and legalizes with ``detailed_placement``. Macros, ports and the spare clusters
   are firm and stay. A move that would land in a macro, its halo or a spare cluster is dropped and that cell stays
   put (about 2% of the cells).
2. ``flow/cts.tcl``, unchanged and with the flow's corners, builds the tree and repairs setup and hold on the moved
   placement, as the flow's clock tree stage does.
3. ``flow/tree_scatter.tcl`` estimates power at the typical corner with sign-off's cell Liberty, the kit's typical
   SRAM Liberty and wires estimated from placement with the flow's ``set_wire_rc``. It walks each clock from its port
   through buffers and clock gates, counts the tree's buffers, sums the half perimeter of the clock nets, and takes
   the late arrival at every register at the slow corner, with the constraints' 5% late derate. Insertion is the mean
   of those arrivals and skew their spread.

``scripts/tree_band.py`` then writes the tables below into ``build/<level>/scatter/band.txt``.

The activity is that of the level's sign-off run. A pin of a cell that the placement already held takes its value by
name. A pin of a cell that the tree stage added takes the value of its net's driver, through buffers and inverters,
so the tree runs at the clock's rate up to the clock gates and at each gate's rate below it. The few pins of rebuilt
logic that are still left (114 to 446 a variant) are propagated by the timer. The session stops if the run's clock
port does not toggle twice a period, or if a density reads back from the timer in other units. Both were seen to fail
once, on a copy of the activity scaled by 1e-9 and on a copy of the script that set densities 1,000 times too high.

The variants are:

========= ==== ===== ==== ============================
Variant   Seed Sites Rows Cells moved, partition / top
========= ==== ===== ==== ============================
unmoved   0    0     0    0 / 0
seed1     1    4     1    16,718 / 10,822
seed2     2    4     1    16,799 / 10,867
seed3     3    8     1    17,079 / 11,067
seed4     4    8     1    17,112 / 11,066
========= ==== ===== ==== ============================

After legalizing, the cells moved 3.7 to 4.7 um on average (Manhattan) and 5.7 to 7.6 um at the 90th percentile,
with at most three cells beyond 20 um (29 um the largest). Moves of up to two rows were tried first. Legalizing then
pushed about 780 partition cells more than 20 um from where they stood, up to 447 um, so those placements were not
slight and were left out.

The unmoved variant gave the flow's own tree: its ``4_cts.def`` is the same as the level's, byte for byte, at both
levels. A second run of both levels at 3 threads, and of ``seed4`` at 1 thread, gave the same files. Every variant
left the stage with no setup or hold violation (worst setup at the slow corner 0.88 to 1.00 ns in the partition and
2.30 to 2.93 ns at the top, worst hold at the fast corner 0.100 to 0.101 ns).

Partition
---------

=========== ========== =============== ================== ========== ========== =========== ========= ======
Variant     Clock (mW) Sequential (mW) Combinational (mW) Macro (mW) Total (mW) Buffers     Insertion Skew
                                                                                buf_2/4/8   (ns)      (ns)
=========== ========== =============== ================== ========== ========== =========== ========= ======
unmoved     2.055      2.331           1.165              1.035      6.586      141/207/86  1.755     0.128
seed1       2.366      2.340           1.194              1.035      6.936      155/143/201 2.162     0.147
seed2       2.498      2.342           1.193              1.035      7.069      90/89/263   1.848     0.132
seed3       2.179      2.335           1.219              1.035      6.768      114/174/156 2.194     0.133
seed4       3.181      2.342           1.202              1.035      7.760      147/99/335  1.987     0.108
=========== ========== =============== ================== ========== ========== =========== ========= ======

===================== ====== ====== ====== ==========
Partition figure      Min    Max    Spread Spread (%)
===================== ====== ====== ====== ==========
Clock (mW)            2.055  3.181  1.126  55
Sequential (mW)       2.331  2.342  0.011  0.5
Combinational (mW)    1.165  1.219  0.054  4.7
Macro (mW)            1.035  1.035  0.000  0
Total (mW)            6.586  7.760  1.174  18
Clock buffers         434    581    147    34
Clock wire (um)       51,320 56,938 5,618  11
Insertion (ns)        1.755  2.194  0.439  25
Skew (ns)             0.108  0.147  0.038  30
===================== ====== ====== ====== ==========

The spread is the difference of the extremes over the five trees, and the percentage is taken of the unmoved value.
Release 2.0's own tree is the cheapest of the five. ``seed4`` built a tree close to release 1.0's (581 buffers, 335
of them ``buf_8``, against 539 and 368), and the 0.83 mW that the clock network lost between 1.0 and 2.0 lies well
inside the band. The clock group alone carries the scatter. Sequential and macro power do not move, and
combinational power moves by 0.054 mW with the repairs that follow the tree.

Top
---

The top was studied on release 2.0's layout with release 2.0's partition views, so that the stage is ready when the
new baseline's top is placed. The macro group holds the FIFO SRAMs only, because the partitions' views carry no
power.

======= ===== ========== ============= ===== ====== =========== ========= ======== ========= ========
Variant Clock Sequential Combinational Macro Total  Buffers     clk_core  clk_core clk_link  clk_link
        (mW)  (mW)       (mW)          (mW)  (mW)   buf_2/4/8   insertion skew     insertion skew
                                                                (ns)      (ns)     (ns)      (ns)
======= ===== ========== ============= ===== ====== =========== ========= ======== ========= ========
unmoved 5.661 3.331      1.918         6.211 17.121 290/405/378 4.126     0.112    1.267     0.038
seed1   4.982 3.336      1.939         6.210 16.467 271/333/324 4.375     0.095    1.664     0.062
seed2   5.505 3.335      1.890         6.212 16.942 276/364/361 4.045     0.086    1.543     0.034
seed3   5.935 3.327      1.948         6.212 17.422 285/401/399 4.852     0.119    1.633     0.031
seed4   5.967 3.335      1.916         6.212 17.430 345/405/358 4.385     0.108    2.067     0.047
======= ===== ========== ============= ===== ====== =========== ========= ======== ========= ========

======================== ====== ====== ====== ==========
Top figure               Min    Max    Spread Spread (%)
======================== ====== ====== ====== ==========
Clock (mW)               4.982  5.967  0.985  17
Sequential (mW)          3.327  3.336  0.009  0.3
Combinational (mW)       1.890  1.948  0.058  3.0
Macro (mW)               6.210  6.212  0.002  0
Total (mW)               16.467 17.430 0.962  5.6
Clock buffers            928    1,108  180    17
Clock wire (um)          86,545 89,407 2,862  3.2
clk_core insertion (ns)  4.045  4.852  0.807  20
clk_core skew (ns)       0.086  0.119  0.033  30
clk_link insertion (ns)  1.267  2.067  0.799  63
clk_link skew (ns)       0.031  0.062  0.031  82
======================== ====== ====== ====== ==========

At the top the release tree sits in the upper middle of the band. The small ``clk_link`` tree (95 to 138 buffers for
328 registers) moved its insertion delay by 0.8 ns, as much as the main tree did.

Offset from sign-off
--------------------

To split the unmoved estimate's offset, the same estimate also ran on the level's routed database with sign-off's
typical and slow extraction and every pin's activity by name (the "routed" column). The first difference is then
that of the estimate from placement, and the second that of our power report from sign-off's on the same layout.

=============================== ======== ====== ======== ================= ================= ======
Partition                       Estimate Routed Sign-off Estimate - routed Routed - sign-off Total
=============================== ======== ====== ======== ================= ================= ======
Clock (mW)                      2.055    1.917  1.923    +0.138            -0.006            +0.132
Sequential (mW)                 2.331    2.315  3.874    +0.016            -1.559            -1.542
Combinational (mW)              1.165    1.138  1.152    +0.027            -0.014            +0.013
Macro (mW)                      1.035    1.035  1.035    +0.000            -0.000            +0.000
Insertion (ns)                  1.755    1.718  ..       +0.037            ..                ..
Skew (ns)                       0.128    0.290  ..       -0.162            ..                ..
=============================== ======== ====== ======== ================= ================= ======

=============================== ======== ====== ======== ================= ================= =======
Top                             Estimate Routed Sign-off Estimate - routed Routed - sign-off Total
=============================== ======== ====== ======== ================= ================= =======
Clock (mW)                      5.661    5.447  5.454    +0.215            -0.007            +0.207
Sequential (mW)                 3.331    3.300  5.204    +0.031            -1.905            -1.873
Combinational (mW)              1.918    1.868  1.898    +0.050            -0.030            +0.020
Macro (mW)                      6.211    6.206  38.112   +0.004            -31.906           -31.901
clk_core insertion (ns)         4.126    4.135  ..       -0.009            ..                ..
clk_core skew (ns)              0.112    0.277  ..       -0.165            ..                ..
=============================== ======== ====== ======== ================= ================= =======

The estimate reads the clock network 0.14 mW (7%) high in the partition and 0.21 mW (4%) high at the top, and the
other groups within 0.05 mW. It sees the insertion delay within 0.04 ns, but it misses the skew that routing adds
(0.16 ns in both levels), so only the scatter of the skew can be read from it, not its value. With sign-off's
extraction our clock group matches sign-off's within 0.01 mW, which shows that the annotation and the grouping
agree with sign-off's.

The sequential group differs by the power report, not by the layout. For the same register, activity, Liberty and
layout (``u_drain_sequencer.drain_tag[1]``, clock at 2.405e8 toggles/s, data still), our report gives 2.57 uW and
sign-off's 5.17 uW. The Liberty's clock pin tables give about 0.0105 pJ for each rising and each falling edge, so
1.2e8 edges of each kind per second come to 2.5 uW. Sign-off's figure is twice that. The registers and their
activity are the same in every variant, so this should shift every variant alike and the bands stand, but sequential
figures of this stage must not be set beside sign-off's.

The top's macro group in sign-off adds each partition's own sign-off power (4 x 7.984 mW = 31.93 mW). The top's tree
does not change that part, and its SRAMs agree within 0.03 mW. Sign-off's insertion figure is the mean arrival
without derate (1.635 ns in the partition, 1.718 / 1.05 = 1.636 ns here).

Run times
---------

The partition's five variants and its routed estimate took 43 s of wall time at 3 threads, and the top's 52 s. The
tree itself takes 2 to 4 s of a variant's 7 to 9 s.

Not done
--------

Five trees a level give a lower bound of the builder's range, not its full width. No variant was routed or signed
off, so the bands are of estimated power, and the skew band is of the estimate's skew. Glitch power is left out, as
in sign-off. The top was studied on release 2.0's layout only, and the partitions' own power does not enter its
bands. Sequential figures are on our power report's scale (see above), which was not taken further. The variants'
activity comes from sign-off's run of the unmoved layout, so a variant's own change of function or glitching is not
seen.
