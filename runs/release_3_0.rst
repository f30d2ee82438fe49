Release 3.0
===========

Release 3.0 is commit 4c44990, revision C of both levels. The function, register map, pins, pin order, outlines, supply straps,
port budgets, clocks and modes are the baseline's (``runs/revision_c_baseline.rst``), and the locked bench judges
every change. What changed is where the power goes and how the clocks and resets are built:

* The peak finder's result store is written by index. Each of its six entries has its own gate, which opens in the
  entry's load cycle only when a word is present, or when an extract takes a stub from it. A registered present bit
  marks an entry that got no word, where the shift register used to load zeros.
* The vote generator loads its six dispatch entries once a crossing behind one gate and reads them out by index.
  A gate for each entry of the old shift register would have saved less (0.72 against 0.28 mW left in the unit on a
  trial build), since the shift register moved in every dispatch cycle.
* The drain sequencer's registers, and the receiver's bus, slot number and truncation registers at the top, are
  gated on registered enables. No enable is formed from SRAM read data (review case F2).
* Every spare cluster has a clock gate whose enable a spare flip-flop of the cluster holds low. The spares still
  shift through the gate's test enable, and a metal-only change that uses one opens its gate.
* The top's clock trunks are built by script, with the delay that balances the registers against the partitions in
  one chain of delay cells, and the partition's tree comes from settings derived from its sinks
  (``doc/plan.rst``, clock trunks of the top and partition clock tree).
* The top's resets are distributed by script, and the partition's ``rst_core_n`` has its real shift-mode arrival
  as a budget (review case F3).
* Sizing recovery runs in the partition with a 0.55 ns margin. At the top it paid 0.013 mW and is left out.
* The hand-off SDCs name sign-off's reference register for each mode and corner.

The release run
---------------

A clean clone of 4c44990 stood beside the locked limits, with ``build`` a link to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 LAYOUT_THREADS=4
    make handoff
    make check-liberty-ports
    make -k test-checks
    make power-windows -j2 POWER_PAIR_CORES=3
    make tree-scatter-event_partition
    make tree-scatter-stub_finder
    make check-power-targets
    make -o build/event_partition/6_final.gds -o build/stub_finder/6_final.gds extra-drc

``make signoff`` took both levels from the checkout to GDS and ran their release sign-off and own checks in
31 min 18 s of wall time::

    SIGNOFF PASS event_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 31 passed; not applicable: frozen, rebuilt, faults
    signoff-checks: all 13 passed

Both runs passed ``lock`` (7 locked files) and ``record`` against ``runs/signoff.csv``. The final GDS files are
``c2c16acdf37f`` (partition) and ``767232ab2fe2`` (top), the same bytes as the working checkout's build of 0327e0f made
before the release run. The ``record`` check found every figure as the candidate run at f28193d recorded it, since
the commits between them changed only test cases, documents, the recorded figures and a listing script. Excerpts of both reports and of the own checks are in ``signoff/reports/release_3_0/``.

The other runs at the same commit, in the same build:

* ``make handoff`` wrote both levels' views and ``build/handoff/MANIFEST.txt`` (commit 4c44990, tree clean, both
  sign-off runs SIGNOFF PASS with every input they list unchanged) in 80 s, and ``make check-liberty-ports``
  passed (16 group checks within 50 ps of sign-off).
* ``make -k test-checks`` passed in 10 min 54 s, every planted case failing its check as its case file expects
  (20 targets, the antenna, correlation, spare and views cases set on this layout among them).
* ``make power-windows -j2 POWER_PAIR_CORES=3`` ran the paired power runs of the four windows in 10 min 56 s,
  ``make tree-scatter-event_partition`` and ``make tree-scatter-stub_finder`` the scatter stage in 67 s and 119 s,
  and ``make check-power-targets`` passed with all eight targets met.
* ``make extra-drc`` ran the kit's extra DRC rule groups on both final GDS files (below).

The release script started ``make extra-drc``, ``make power-windows`` and ``make handoff`` at once in that build.
Two of them brought the synthesis stamp of the partition up to date at the same moment, and ``make extra-drc``
stopped before it ran anything, on the other's stamp file, and deleted that stamp as make deletes a failed target.
The partition was then synthesized again by the makes that followed (``make handoff`` and ``make test-checks``),
into the netlist that the release's layout was built from (SHA-256 ``fea8bcb2e7b8``, as in the working checkout's
build). Every layout stage is stamped by content,
so none ran again: the GDS, DEF and database files kept their bytes and times. The partition views were written
again from a parasitics-only run into the same bytes (LEF ``0cd07ddc2738``, slow view ``31f40ce03b49``), which
``check-views`` in ``make test-checks`` then found equal to what the top's stages and sign-off read. ``make
extra-drc`` then ran again on its own with both GDS files marked as up to date (``-o``), so that it could not
start a stage.


Layout
------

.. image:: ../doc/images/stub_finder.png

The routed top of release 3.0 (``doc/images/stub_finder.png``) and partition (``doc/images/event_partition.png``),
drawn by ``make doc-pictures`` from the routed DEFs of the working checkout's build, which are the release's byte for
byte (``f0d01b2a2421`` and ``5a8cd34454b3``). The labels mark the top's spare clusters, S0 to S24 on the core clock
and L25 to L33 on the link clock.

Figures against the baseline
----------------------------

The baseline's figures are those of its clean run at 1cc4712. Release 3.0's come from the release run at 4c44990,
the power by window from its pairs.

============================================ ============================ ============================
Figure                                       Baseline                     Release 3.0
============================================ ============================ ============================
partition setup, func slow                   +0.968 ns                    +1.422 ns
partition hold, fast                         +0.088 ns                    +0.076 ns
top setup, func slow / typ / fast            +2.728 / +3.515 / +3.970 ns  +3.027 / +3.699 / +4.067 ns
top hold, func fast / slow                   +0.086 / +0.239 ns           +0.068 / +0.269 ns
top setup, shift slow                        +3.637 ns                    +5.556 ns
flat timing, func slow setup                 +0.967 ns                    +1.417 ns (inside a partition)
flat timing, shift slow setup                +0.367 ns                    +3.302 ns (reset recovery)
power, sustained window, partition           10.54 mW                     7.70 mW
power, sustained window, block               67.01 mW                     56.04 mW
power, idle window, partition                4.06 mW                      1.88 mW
power, idle window, block                    24.12 mW                     15.10 mW
static IR drop, partition / top              0.146% / 0.261%              0.090% / 0.241%
cells at synthesis, partition / top          14,722 / 7,898               14,405 / 7,866
registers, partition / top                   1,856 / 2,388                1,862 / 2,389
placed cells, partition / top                18,699 / 15,065              18,381 / 14,937
wire length, partition / top                 903,966 / 1,467,482 um       915,024 / 1,459,253 um
clock skew, partition / top (sign-off)       0.275 / 0.290 ns             0.347 / 0.209 ns
clock slew at typical, partition / top       66 / 58 ps                   87 / 54 ps
partition utilization at the floorplan       52.9%                        52.7% (outline frozen)
excepted end points, top                     5,042                        5,058
============================================ ============================ ============================

The partition's outline is frozen, so its floorplan now takes the core height from the settings. Revision C's
smaller netlist gave a core 7.56 um lower when the height followed from the 53% utilization, and the sign-off goal
on the die area failed on that first integration run (1.1887e6 against at least 1.1948e6 um2). The core is now
filled to 52.7%, within the half point that ``check-floorplan`` allows.

The top's 16 more excepted end points are eight more reset end points in shift mode, each under both reset
exceptions (``runs/exceptions_c.rst``). Five of them are the reset pins of the four flip-flops of the two link spare
clusters that the new placement added (L32 and L33) and of the receiver's new ``bus_loaded`` register, which both
exceptions should cover as they cover every clear pin. The other three are the enables of the receiver's three new
clock gates, which open while the core domain is in reset and so are reached from the reset net, as the enables of
the baseline's 94 gates are. ``make reset-endpoints`` lists the end points of the reset pins' paths on the
release's and the baseline's sign-off runs (2,370 and 2,362 in shift mode, sign-off's counts), and the two lists
differ in exactly these eight beside renamed registers and one renumbered diode.

Power by window
---------------

Every figure comes from a pair of sign-off power runs on one window of the workload run, the partition's first,
with the top's run reading that partition run (``build/signoff/power_windows/<window>/<level>``). The targets are
judged with each level's clock group at the upper edge of its scatter band, measured on the release's layouts
(below): a partition figure is judged 0.473 mW higher, the block's 0.000 + 4 x 0.473 = 1.892 mW higher (the top's own tree stood at its band's
upper edge).
``make check-power-targets`` passed with all eight targets met:

=============== ========= ======== ================= =========== =========== ====== =================================================================
Level           Window    Run (mW) To band edge (mW) Judged (mW) Target (mW) Result Partition run counted
=============== ========= ======== ================= =========== =========== ====== =================================================================
event_partition sustained 7.695    0.473             8.168       9.400       pass
stub_finder     sustained 56.042   1.892             57.934      62.000      pass   build/signoff/power_windows/sustained/event_partition/report.json
event_partition idle      1.881    0.473             2.354       3.200       pass
stub_finder     idle      15.096   1.892             16.988      20.500      pass   build/signoff/power_windows/idle/event_partition/report.json
event_partition quarter   3.441    0.473             3.914       6.105       pass
stub_finder     quarter   28.589   1.892             30.481      39.082      pass   build/signoff/power_windows/quarter/event_partition/report.json
event_partition half      4.908    0.473             5.381       7.680       pass
stub_finder     half      44.715   1.892             46.607      55.547      pass   build/signoff/power_windows/half/event_partition/report.json
=============== ========= ======== ================= =========== =========== ====== =================================================================

Power in mW by window, level and group, before (revision C baseline, 1cc4712) and after (release 3.0, 4c44990),
from ``make power-table`` over the release's pairs and the baseline's pairs, which a clean clone of 1cc4712 built
again here (``make signoff``, whose two sign-off runs passed and whose own checks were stopped as not needed, and
``make power-windows``: its eight totals equal the recorded ones,
``signoff/reports/revision_c_baseline/power_windows.txt``, and its GDS files are the baseline's,
``158574b2b84d`` and ``a7d8d4a8d73c``). The top's own logic is its run's total less the partitions that it counted, and its macro column holds its
SRAMs. The block adds the partitions to it group by group. The spare cells' power lies inside the other groups.

============== ========= ====== ====== ====== ====== ====== ====== ====== ===== ====== ====== ====== ====== =======
Level          Window    Total  Total  Clock  Clock  Sequ.  Sequ.  Comb.  Comb. Macro  Macro  Spares Spares Total
                         before after  before after  before after  before after before after  before after  change
============== ========= ====== ====== ====== ====== ====== ====== ====== ===== ====== ====== ====== ====== =======
partition      sustained 10.537 7.695  2.258  1.548  4.904  2.933  1.692  1.531 1.683  1.684  0.127  0.029  -2.842
top, own logic sustained 24.866 25.262 5.014  5.962  6.483  6.136  2.883  2.677 10.486 10.487 0.316  0.067  +0.396
block          sustained 67.014 56.042 14.046 12.154 26.099 17.866 9.652  8.800 17.217 17.222 0.823  0.181  -10.972
partition      half      7.680  4.908  1.966  1.249  3.995  2.076  1.184  1.048 0.535  0.535  0.125  0.028  -2.772
top, own logic half      24.828 25.085 4.898  5.775  5.633  5.288  2.662  2.387 11.635 11.635 0.315  0.065  +0.257
block          half      55.547 44.715 12.763 10.769 21.612 13.590 7.397  6.579 13.776 13.777 0.816  0.177  -10.832
partition      quarter   6.105  3.441  1.754  1.056  3.339  1.506  0.832  0.699 0.180  0.180  0.125  0.028  -2.664
top, own logic quarter   14.663 14.825 4.628  5.409  4.699  4.347  1.973  1.706 3.363  3.363  0.313  0.062  +0.161
block          quarter   39.082 28.589 11.643 9.635  18.055 10.370 5.301  4.501 4.083  4.084  0.812  0.173  -10.493
partition      idle      4.056  1.881  1.426  0.860  2.400  0.873  0.230  0.147 0.001  0.001  0.124  0.027  -2.176
top, own logic idle      7.897  7.573  4.313  4.732  3.380  2.677  0.202  0.164 0.001  0.001  0.308  0.056  -0.323
block          idle      24.121 15.096 10.016 8.172  12.980 6.171  1.122  0.750 0.003  0.003  0.806  0.164  -9.025
============== ========= ====== ====== ====== ====== ====== ====== ====== ===== ====== ====== ====== ====== =======

Each lever on its own group
---------------------------

The levers were measured on their own units and groups in the sustained and idle windows, against the baseline's
pairs (``runs/power_analysis_c.rst``), from the unit tables of ``make power-analysis``:

============================================ ================== ================== ================== ==================
Lever and unit (mW a partition, or the top)  Sustained,         Sustained,         Idle,              Idle,
                                             baseline           release            baseline           release
============================================ ================== ================== ================== ==================
1 result store, ``u_peak_finder``            2.178              0.978              1.380              0.154
2 dispatch entries, ``u_vote_generator``     1.030              0.275              0.261              0.131
4 ``u_drain_sequencer``                      0.233              0.221              0.182              0.039
4 ``u_receiver`` (top)                       2.494              2.476              1.079              0.671
3 spares, partition                          0.127              0.029              0.124              0.027
3 spares, top                                0.316              0.067              0.308              0.056
5 clock tree, partition (buffers)            2.155              1.397              1.360              0.758
5 clock tree, top (buffers)                  4.768              5.638              4.111              4.459
============================================ ================== ================== ================== ==================

The baseline's unit tables are those of the baseline's pairs rebuilt at 1cc4712, which equal the ones that
``runs/power_analysis_c.rst`` gives. The peak finder's sequential power fell from 1.776 to 0.688 mW at full load and
from 1.302 to 0.080 mW at idle, where no entry loads. The vote generator's fell from 0.835 to 0.148 mW. In the
receiver the saving is at idle (1.079 to 0.671 mW), since every word carries clusters in the sustained window and the
gated registers load in every word. The spares' remaining 0.027 mW a partition is the closed gates' clock pins. The
partition's tree fell with the smaller register load and the new leaf settings. The top's tree rose by 0.87 mW at
full load and 0.35 mW at idle, with the trunk's delay cells and the buffers that the leaf builder puts behind each
spare gate; the released top's tree is also the costliest of the five trees of its scatter stage (below), by 0.46 to
0.68 mW over the moved placements'. Sizing recovery took the partition's combinational group from 1.715 to 1.679 mW in the
layout's estimate on a trial build (``doc/plan.rst``, sizing recovery).

Left ungated: the partition's ``u_memory_clear`` (0.053 mW), whose enable would need the reset and put a reset path
into a gate's enable, and which locked up the bench's random-start runs when gated on a trial build; the
receiver's 64-bit input register, whose only enable would come from an input port; and 50 flip-flops of the top's
``u_filter`` that do not change in the workload run (0.26 mW), which were not part of the plan's levers. The phase
register moves in every cycle and stays as it is.

Clock arrival
-------------

Sign-off's mean arrival at each clock's reference registers in function mode, as ``check-clock-arrival`` read it
from the release run's report:

============ ======= =========== =========== ======== ========
Clock        Corner  Published   Baseline    Release  Move
============ ======= =========== =========== ======== ========
``clk_core`` slow    3.937 ns    4.056 ns    3.943 ns +5 ps
``clk_core`` typ     2.443 ns    2.510 ns    2.467 ns +24 ps
``clk_core`` fast    1.642 ns    1.679 ns    1.656 ns +14 ps
``clk_link`` slow    1.195 ns    1.907 ns    1.169 ns -26 ps
``clk_link`` typ     0.749 ns    1.183 ns    0.728 ns -22 ps
``clk_link`` fast    0.506 ns    0.791 ns    0.479 ns -27 ps
============ ======= =========== =========== ======== ========

Every figure is within the 50 ps that ``check-clock-arrival`` holds, so nothing changes at the pins. It took two
attempts. On the first integration run the trunk held ``clk_core`` (-37, -8 and -11 ps), but the tree builder made
the link tree below its single tap ten levels deep at the trunk's 320 um leaf distance, and sign-off read
``clk_link`` 212, 127 and 78 ps late. At 600 um the same placement gave 1.17 ns in the estimate against 1.50 ns,
and the link's aim was raised by the 90 ps that sign-off's extraction reads the link tree earlier than the
placement estimate (``doc/plan.rst``, clock trunks of the top).

Scatter of the trees
--------------------

``make tree-scatter-<level>`` built each level's tree stage again on four slightly moved placements of the
release's layouts, with the release's sign-off activity (``build/<level>/scatter/band.txt`` of the release build;
the baseline's from ``runs/power_analysis_c.rst``):

=========================== ======================= ======================= ======================= =======================
Figure                      Partition, baseline     Partition, release      Top, baseline           Top, release
=========================== ======================= ======================= ======================= =======================
clock group (mW)            2.405 to 3.653 (1.248)  1.624 to 2.123 (0.499)  5.017 to 5.952 (0.935)  5.451 to 6.130 (0.679)
release's own tree (mW)                             1.650                                           6.130
clock buffers               434 to 581              422 to 539              not given               851 to 1,070
``clk_core`` insertion (ns) 1.755 to 2.194          1.687 to 2.291          4.054 to 4.581          4.084 to 4.159
``clk_link`` insertion (ns) none                    none                    1.710 to 2.478          1.308 to 1.402
=========================== ======================= ======================= ======================= =======================

The bands of clock power are 40% (partition) and 73% (top) as wide as the baseline's, and the targets are met with
the distance to each band's upper edge added: 0.473 mW a partition and, since the top's own tree stands at its
band's upper edge, 4 x 0.473 = 1.892 mW for the block. On the first integration layout (25c41ea) the bands had been
a fifth of the baseline's at both levels. The top's insertion holds within 75 ps (``clk_core``) and 94 ps (``clk_link``). The partition's does
not: it spans 0.60 ns over the moved placements, since the tree builder still picks the depth for each placement.
The top's trunk reads the views of the partition actually built, so the published arrival holds for the released
layouts, but a re-placed partition must be followed by the top's tree stage.

Resets
------

The flat shift-mode margin, which the reset's recovery into a partition sets, came back from +0.367 ns to
+3.302 ns at the slow corner (``check-flat-timing`` on the release: the reset's recovery into ``u_partition1``'s
bank update registers is the worst shift path). The top's reset reaches the partition pins at 1.00 to 1.46 ns in
test mode at the slow corner (2.48 to 3.75 ns before; ``make reset-arrival``), inside the partition's ``rst_core_n``
budget of 3.2 ns in shift mode, which a trial build's 1.62 ns plus the 1.5 ns that the whole path keeps set
(``doc/plan.rst``). Inside the partition that budget leaves +1.497 ns of shift-mode recovery slack (the partition's
release run).

Extra DRC
---------

The release runs check the kit's main rules only, as for a release above 10,000 cells. The configurations that
``make extra-drc`` writes, which differ from the committed ones only in ``extra_rules = true`` and a patience of 8,
ran the kit's extra rule groups as well (862 rules) on the release's final GDS files in the release build::

    signoff run build/signoff/extra_rules/event_partition.toml --only drc -j 4    PASS drc, 368 s
    signoff run build/signoff/extra_rules/stub_finder.toml --only drc -j 4        PASS drc, 1,490 s

Both found no marker. The top's run takes the partition as a black box, checked in its own run, and the SRAMs as
the kit's; density was not checked in either, as in the release runs. The whole ``make extra-drc`` took 31 min 1 s.

What failed or was not run
--------------------------

* The first start of ``make extra-drc`` stopped on the stamp file of a make running beside it, as described above;
  its second start ran to the end.
* The partition's clock insertion still varies with the placement (0.60 ns over the scatter stage's placements),
  and the released top's tree is the costliest of its scatter stage. Both are listed in the README.
* The lever of sizing recovery was measured on a trial build only.
