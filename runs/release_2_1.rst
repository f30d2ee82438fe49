Release 2.1 run
===============

Release 2.1 is commit d569250, revision B1 of the top. It adds ``revision`` (0x4E) and ``clear_counters`` (0x4F) to
the register map (``doc/interface.rst``), made in metal only on the routed 2.0 top with 23 of its spare cells. The
partition is 2.0's. A clean clone of the commit stood beside the locked limits, with ``build`` a link to an empty
folder, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 LAYOUT_THREADS=4
    make test-checks
    make handoff
    make check-liberty-ports check-liberty-ports-eco2

``make signoff`` built the partition and the 2.0 top from the checkout to GDS and ran their release sign-off and own
checks as for release 2.0, then synthesized the patched copy as the equivalence reference, ran the change's stage on
the 2.0 top's routed database, merged its GDS, and ran the ECO top's release sign-off and own checks. It took
57 min 15 s of wall time::

    SIGNOFF PASS event_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 31 passed; not applicable: frozen, rebuilt, faults
    signoff-checks: all 12 passed
    SIGNOFF PASS stub_finder_eco2: 32 passed; not applicable: rebuilt, faults
    signoff-checks: all 13 passed

The 2.0 files came out byte for byte as released (partition ``158574b2b84d``, top ``aa3d8c5c9db4``), so
``stub_finder`` judges the same top as release 2.0. The ECO top's GDS is ``bf48c663b37f`` (DEF ``28e0ecbdbf96``),
the same as in the working tree's runs at 4 and 8 layout threads. Excerpts of the three reports and of the own
checks are in ``signoff/reports/release_2_1/``.

The change
----------

The change was derived from the 2.0 netlist before any routing (``runs/eco2_derivation.rst``) and written down as
``eco/reconnect.tsv``. The stage ``flow/eco_metal.tcl`` applies it on the 2.0 top's final database, routes the
touched nets again on their own and writes the final database, DEF, netlist and reports. It reports::

    ECO: 65 spare pins and 44 released input pins reconnected, 58 nets touched
    ECO: 35 wires removed

================== ===== ========================================================================================
Cluster            Cells Types
================== ===== ========================================================================================
``spare_core_20``  7     2 ``nand2_2`` (0x4F and 0x4E match), 2 ``nor2_2`` (all-clear, 0x41), ``inv_2`` (0x4F
                         match high), ``inv_2`` (0x41), ``a21oi_1`` (0x40)
``spare_core_19``  11    ``buf_4`` (all-clear split), ``inv_2`` (all-clear low), 2 ``nand2_2`` (0x42, 0x45),
                         ``a21oi_1`` (0x43), ``o21ai_1`` (0x44), ``inv_2`` and ``nor2_2`` (0x46), ``nor2_2``
                         (0x4E match high), ``xor2_1`` and ``mux2_1`` (read data bits 9 and 0)
``spare_core_06``  5     ``buf_4`` (all-clear split), 2 ``inv_2`` and 2 ``nor2_2`` (0x47, 0x48)
================== ===== ========================================================================================

That is 23 cells from three clusters, fewer than the 35 to 45 cells from five or six clusters of the plan. The
plan allowed for rebuilding the write strobe from the receiver's registers and for a register stage on the address
match. Neither was needed: the strobe and the address decode of ``packet_address[7:4] == 4`` and of the low nibble
survived synthesis as nets, and setup on the new paths had 2.96 ns to spare. No hold or antenna mend was needed
either, so the clusters' delay cells and diodes stay in reserve.

The sign-off goals hold the change to the table: 0 cells added, removed, moved and resized, and 58 nets routed
again, with ``frozen`` keeping the ports, base layers, clock tree, pins, pin order, outline and the top metal layers.
``check-eco-pins`` finds every one of the 44 moved input pins where the table puts it and every other released pin
on its 2.0 net.

``make eco-masks`` compared 2.0's and 2.1's top GDS layer by layer, as merged polygons (``scripts/compare_masks.py``,
8 of 34 layers changed):

========= ========== ======= ======= ============== ============
Layer     GDS        Removed Added   Area removed   Area added
========= ========== ======= ======= ============== ============
Metal2    10/0       424     999     56.0 um2       92.1 um2
Via1      19/0       15      33      0.5 um2        1.2 um2
Via2      29/0       68      135     2.5 um2        4.9 um2
Metal3    30/0       192     607     106.2 um2      298.9 um2
Via3      49/0       15      73      0.5 um2        2.6 um2
Metal4    50/0       45      293     16.0 um2       488.0 um2
Via4      66/0       4       49      0.1 um2        1.8 um2
Metal5    67/0       5       87      30.3 um2       255.8 um2
========= ========== ======= ======= ============== ============

Every other layer is unchanged as a mask, the base layers, Metal1, TopVia1 and TopMetal1 among them. Metal1 gains
18 shapes, the bottom enclosures of new Via1 cuts, which all lie inside existing Metal1 pin shapes and leave its
merged polygons as they were. The ``frozen`` check compares shapes rather than merged polygons, so ``layers`` in
``signoff/stub_finder_eco2.toml`` holds only the layers from TopVia1 up. The partition's GDS is 2.0's byte for byte.

Figures against release 2.0
---------------------------

Release 2.0's figures are those of the rebuilt 2.0 top in the same run, which match ``runs/release_2_0.rst``.
Setup is taken at the slow corner and hold at the fast one unless the row says otherwise.

========================================== ============================ ============================
Figure                                     Release 2.0                  Release 2.1
========================================== ============================ ============================
top setup, func slow (sign-off)            +2.897 ns                    +2.896 ns
top hold, func fast (sign-off)             +0.095 ns                    +0.095 ns
top setup func fast, hold func slow        +4.006 ns, +0.252 ns         +4.006 ns, +0.252 ns
output setup and hold, func (sign-off)     +4.407 ns slow, +0.162 ns    +4.408 ns slow, +0.162 ns
                                           fast                         fast
top setup and hold, shift (sign-off)       +4.717 ns slow, +0.095 ns    +4.716 ns slow, +0.095 ns
                                           fast                         fast
flat timing, func slow setup and hold      +0.967 ns, +0.252 ns         +0.967 ns, +0.252 ns
flat timing, func fast setup and hold      +4.006 ns, +0.088 ns         +4.006 ns, +0.088 ns
flat timing, shift slow and fast setup     +1.523 ns, +5.573 ns         +1.522 ns, +5.572 ns
worst path of the change, func slow        none                         +2.960 ns sign-off, +2.959
                                                                        flat (``packet_address[5]``
                                                                        to reply bit 9)
correlation with port paths                640 paths within 5 ps        640 paths within 5 ps
wire length                                1,454,948 um                 1,459,514 um (+4,566 um)
strict antenna, worst ratio                169.9 of 200 (partition      169.9 (same net), top's own
                                           clock net), top's own nets   nets 168.4, 2,050 markers on
                                           168.4, 2,042 markers on 206  207 nets
                                           nets
static IR drop, VDD and VSS                0.190%, 0.188%               0.190%, 0.188%
supply current density, worst              9.12% of the LEF limit       9.12%
power, workload                            50.67 mW                     50.67 mW
cells at synthesis (top)                   7,766                        7,831 (patched RTL, the
                                                                        equivalence reference only)
placed cells, top                          14,925, of which 609 spare   the same cells, 23 spares used
========================================== ============================ ============================

The worst path of the change is the revision's OR into bit 9 of the reply register, from the packet address register,
and it is now the worst top-internal path in func slow (``runs/correlation_stub_finder_eco2.txt``). It leaves more
than 2.9 ns. The worst paths of the whole top are unchanged, because none passes through a touched net. The
layout tool's own limit report lists five pins over a fanout of 8 (four in 2.0's last stage that reported them),
among them ``rebuffer722``, whose net the change did not touch and which has the same pins in both DEF files. Sign-off
counts no pin over 8 on either top (worst 6).

Spares before and after
-----------------------

``check-spares`` measures reach within each clock domain (review finding H17). On the 2.0 top every cluster is whole.
On the ECO top, the eco mode requires each of the 586 unused spares to be tied and in its 2.0 place, and measures
the reach of the 26 clusters that are still whole:

========================================== ============================ ============================
Figure                                     Release 2.0                  Release 2.1
========================================== ============================ ============================
spare cells used, in reserve               0, 609 in 29 clusters        23, 586 (26 clusters whole)
worst ``clk_core`` register to a whole     318.3 um, 4 past 300 um      483.7 um, 223 past 300 um
core cluster
worst ``clk_link`` register to a whole     715.6 um, 93 past 300 um     715.6 um, 93 past 300 um
link cluster
========================================== ============================ ============================

The core registers beside the three used clusters, mainly the configuration registers, now reach a whole cluster only
at up to 483.7 um. The cells left in those clusters (14 of ``spare_core_20``'s 21, 10 of ``spare_core_19``'s and 16 of
``spare_core_06``'s, four tie cells each included) can still serve a small change there. These figures are what the next change can use, and they
are not a bar.

Function
--------

The bench of release 2.1 is a patch of 2.0's (``eco/bench.patch``, ``doc/verification.rst``, release 2.1
registers). Its model knows both registers, the old cases run with 0x0201 expected at 0x4E and every counter cleared
by a write to 0x4F, and three new tests join existing runs, so the bench keeps its twelve runs. In the release run
of ``stub_finder_eco2``:

========================================== ============================ ============================
Figure                                     Release 2.0                  Release 2.1
========================================== ============================ ============================
bench runs                                 12 (16 items), all pass      12 (16 items), all pass
gate simulation, synthesis and final       24 items pass                24 items pass (the change's
netlist                                                                 final netlist)
latency, crossing spacing                  34 cycles, 3.0 cycles        34 cycles, 3.0 cycles
class 2 drops at settings 0 and 2          263, 0                       263, 0
coverage, lines and branches               99.7%, 98.4%                 99.7% (631 of 633), 98.4%
                                                                        (248 of 252)
mutants, all and control                   28 of 30, 19 of 20           28 of 30, 19 of 20; survivors
                                                                        3, 26 and 109 as in 2.0
========================================== ============================ ============================

Seven drawn mutants fell in the changed modules, and all were caught. No mutant fell on the new decode, so eight
planted faults stand in for it (``make test-eco-bench``): a counter left out of the clear (0x42, and 0x48), an event
that wins over the clear, the clear one edge late (on 0x40 to 0x47, and on 0x48), a wrong revision bit and the
revision read at a second address. Each failed the tests that aim at it. A fault that leaves ``count_truncated``
out of the clear passes, as it must, because nothing steps that counter at ``TOP_SLOTS`` = 9.

The held FIFO case compares a clear at a counter's own address with one at 0x4F in two runs of the same stimulus,
and the link clock drifts against the core clock between them, so a change of stimulus can make the twins differ by
one drop. For the receiver counters and ``count_over_cap`` the stimulus cannot put an event at the very edge of
each clear, so those cases hold the clear at 0x4F to the counter's own clear rather than to a known event.

Extra DRC rule groups
---------------------

The release runs check the kit's main rules only, as for a release above 10,000 cells. The configuration that
``make extra-drc-stub_finder_eco2`` writes ran the kit's extra rule groups as well on the ECO top's GDS built in
the working tree before the release commit, the release file byte for byte (``bf48c663b37f``)::

    signoff run build/signoff/extra_rules/stub_finder_eco2.toml --only drc -j 4     PASS drc, 1,450 s
      ran 862 KLayout rules, 0 violations

The partition inside is a black box there, as in the release run. Its GDS is 2.0's, which passed the extra rule
groups in ``runs/release_2_0.rst``.

Own checks
----------

``make signoff`` ran the own checks on the 2.0 top (twelve) and on the 2.1 top (thirteen, with ``check-eco-pins``),
and all passed (excerpt in ``signoff/reports/release_2_1/own_checks.txt``). The partition's results are the same in
both.

====================== ======================================================= ===================================
Check                  2.0 top                                                 2.1 top
====================== ======================================================= ===================================
audit                  0 cells outside the approved list                       0
scan                   8 chains of 1,204 or 1,205 and the link chain of 332,   the same chains and lengths, spare
                       each out after exactly its length                       flip-flops included
xcheck, RTL and        no unknown valid or data while valid (651 link edges)   the same, on the patched RTL and
netlist                                                                        the change's netlist
flat timing            func slow +0.967 / +0.252 ns, func fast +4.006 /        func slow +0.967 / +0.252 ns, func
                       +0.088 ns, shift slow +1.523 / +0.252 ns, shift fast    fast +4.006 / +0.088 ns, shift slow
                       +5.573 / +0.088 ns (setup / hold)                       +1.522 / +0.252 ns, shift fast
                                                                               +5.572 / +0.088 ns
antenna (strict)       169.9 of 200, 2,042 markers on 206 nets                 169.9 of 200, 2,050 markers on 207
                                                                               nets
targets                every target met                                        every target met
current density        9.12% of the LEF limit                                  9.12%
partition ports        14 group checks within 8 ps of the partition's sign-off the same
correlation            640 paths within 5 ps, port paths included              640 paths within 5 ps
spares                 29 clusters whole, 4 core and 93 link registers past    23 used, 586 in reserve tied and in
                       300 um (the listed misses)                              place, 26 clusters whole
views                  the partition views are those that the top's stages     the same, with the change's stage
                       and sign-off read                                       stamps
eco pins               (not run)                                               44 released pins moved, each as the
                                                                               table lists
====================== ======================================================= ===================================

The feed points were checked against both routed levels before the top's sign-off (``check-feed-points``). The change
leaves the supply straps alone, so the 2.1 top's configuration takes the 2.0 top's committed feed points.

``make test-checks`` then ran at the same commit in the same build and passed in one piece in 10 min 43 s. Each
check failed on its bad input as it must::

    test-audit: every case was rejected as expected
    test-scan: the bypassed flop was found at both levels
    test-xcheck: the register without reset was found
    test-xcheck-netlist: the flop without reset was found
    test-flat-timing: the late partition clock was found
    test-targets: the wide channel and the outline were found
    test-targets-antenna: the ratio of 185 was found over its target
    test-antenna: the gates without their diodes were found
    test-current-density: the overloaded strap segment was found
    test-partition-ports: every planted arc fault was named
    test-correlation: the late partition output and both moved port budgets were found
    test-spares: every case ended as expected and was reported
    test-views: the rewritten view was found
    test-eco-pins: both cases failed as expected

``test-spares`` includes a spare in reserve moved by one site and one left untied on the 2.1 top, and a link cluster
moved away on the 2.0 top. The planted faults of the bench (``make test-eco-bench``) ran in the working tree at
d569250 (``doc/verification.rst``, release 2.1 registers).

Hand-off
--------

``make handoff`` wrote release 2.1's views under ``build/handoff/release_2_1/`` in 34 s: the partition's files, which
are 2.0's byte for byte, and the 2.1 top's GDS (``bf48c663b37f``), LEF, netlists, Liberty and SPEF at three corners,
SDC of both modes and the spare map. The map marks each of the 23 used cells with its pins' new nets::

    spare_core_06 clk_core spare_core_06_buf_4_0 sg13g2_buf_4 1577.280 185.220 N used A=eco_clear_all_1,X=eco_clear_all_2

The manifest names commit d569250 with a clean tree, the release verdicts of ``event_partition`` and
``stub_finder_eco2``, and finds the 38 and 44 inputs of those runs unchanged. ``make check-liberty-ports
check-liberty-ports-eco2`` timed each top's ports through its hand-off models, and both passed with their 16 group
checks within 11 ps of sign-off. For integration nothing changes at the pins, two registers join the map, and eight
mask layers change (``doc/integration.rst``).

Continuous integration
----------------------

``.ci/run`` passed from a clean clone of d569250 with an empty HOME in 14 min 22 s. It now runs
``lock,design,bench,coverage,mutants`` on the partition, the 2.0 top and the 2.1 top's patched copy, besides the
flow through placement, the early runs and the failing cases that need no routed layout.

Runs before the release
-----------------------

A whole run of ``stub_finder_eco2`` in the working tree at 162d7c1, before the bench patch, passed every check but
``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``record`` (``eco2_old_bench`` in ``runs/runs.csv``). The 2.0
bench expects 0 at 0x4E, and the change's netlist returns 0x0201 there, as the specification asks, so this run
showed that the 2.0 bench cannot judge the change (review case C1). ``record`` failed because ``runs/signoff.csv``
had no rows for the configuration yet.

The first version of the bench patch did not finish compiling after 30 minutes, because the simulator inlined every
test into one routine of about 240,000 lines. Running each test in a process of its own fixed it
(``doc/verification.rst``), and ``make bench-stub_finder_eco2`` at 7c34c20 then passed in 5 min 40 s. A whole run
with ``--record`` at that commit gave SIGNOFF PASS (``eco2_record``) and wrote the configuration's rows in
``runs/signoff.csv``, which the release run's ``record`` check compared against.

Not run
-------

The layer bound of ``frozen`` holds the top metal layers only; the Metal1 figure above comes from the mask comparison.
The spares' reach is reported for the whole clusters only, and the remaining cells of the three used clusters are not
measured as a cluster. No capture-mode constraints or test patterns exist, as in release 2.0.
