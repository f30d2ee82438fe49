Both levels: spare cell clusters
================================

Both levels were taken from release 1.0's netlists to GDS with the spare cell clusters of ``doc/plan.rst`` (spare
cells), on commit 23d0e45 with the changes of this work, four layout threads. The partition ran first and its views
were written again (``make gds-event_partition views-event_partition``), then the top (``make gds-stub_finder``).
The partition took 20 s to GDS and views, the top 22 s to GDS. The figures before are those of the same flow
without spares (release 1.0, built in the same folder). ``global_place.tcl`` prints the lattice::

    Spare cells: registers over 604.2 x 1286.1 um, cluster 20.16 x 18.90 um with extent 16.7 um,
      lattice 2 x 6 at 302.1 x 214.4 um, half-diagonal 258.2 of 263.3 um
    Spare cells: registers over 2989.1 x 622.0 um, cluster 23.04 x 15.12 um with extent 15.3 um,
      lattice 14 x 2 at 213.5 x 311.0 um, half-diagonal 262.2 of 264.7 um
    Spare cells: u_port0.u_data.q\[19\]$_DFF_PP0_ is 374.6 um from a cluster, one is added
    Spare cells: u_port1.u_data.q\[20\]$_DFF_PP0_ is 337.5 um from a cluster, one is added

and ``make check-spares`` on the routed DEFs::

    spare clusters 12 (12 core), 264 cells
    worst register-to-cluster distance 291.5 um (u_peak_finder.u_results.q[100]$_DFFE_PP0P_, spare_core_02)
    PASS spares: 0 failures
    spare clusters 29 (27 core, 2 link), 609 cells
    worst register-to-cluster distance 264.8 um (u_tap3.u_word.q[36]$_DFF_PP0_, spare_core_19)
    PASS spares: 0 failures

The partition's worst register ended 11.5 um past the 280 um that the lattice allowed for at global placement, so
it used 11.5 um of the 20 um margin. ``make test-spares`` failed on its case as it must (106 registers out of
reach, the worst at 466.7 um, and ``spare_core_03`` without its XOR gate).

Partition
---------

The first layout, with each cluster a block of four rows, overflowed two gcell edges at global route, each by one
track, in the east part of the lower bank channel, which holds two clusters::

    [INFO GRT-9011] Tightest area (676.8, 936.0) (705.6, 964.8) um: 102% of what detailed routing can fill
    Error: route.tcl, 75 global route ends with overflow on 2 gcell edges

Blocks of three and six rows overflowed as well (2 and 4 edges), and five rows routed clean, so the
partition's clusters are five rows high (``spare_rows``). This is the channel that ``partition_layer_adjustments.rst``
names as the partition's tightest spot.

=============================================== ================ ================
Partition                                       before           with spares
=============================================== ================ ================
Cells placed, of them spare (flow, 5_3_eco)     not reported     18,699, 264
Cell area, flow (um2)                           660,970          661,342
Scan chains                                     2 x 928          2 x 940
Setup, slow, flow after the tree / ECO (ns)     1.156 / 1.349    0.949 / 1.131
Hold, fast, flow ECO (ns)                       0.101            0.099
Setup slack, sign-off (ns)                      1.322            0.968
Hold slack, sign-off (ns)                       0.118            0.088
Power, sign-off workload (mW)                   8.69             7.99
Wire length, sign-off (um)                      912,875          903,966
Timed endpoints                                 11,690           11,786
=============================================== ================ ================

The worst setup path is the same in both layouts, a bank's read data into ``u_peak_finder.u_next``, launched by a
bank higher in the stack and 0.2 ns longer after placement. No spare cell is on it, and the spare flip-flops add 24
sinks to the tree. The sign-off run (``signoff run signoff/event_partition.toml -j 4 --out
build/signoff/event_partition.spares``, 11.5 min) passed every check but ``record``, which compares the figures with
``runs/signoff.csv`` and failed on setup slack and power, the two figures above that moved by more than 2%. The
equivalence, structure, RTL and size checks passed with no setting for the spares: the equivalence check compares
in function mode, where the spare flip-flops feed only scan inputs, and the structure check found no open input,
constant output or undriven net. ``runs/signoff.csv`` was left as it is, since it records release 1.0's layout.

Top
---

With the partition's new views the top routed clean at the first try. Its first whole sign-off run failed
``electrical`` on three pins over the slow corner's slew limit, on a net that a hold buffer of the ECO stage drives
between the taps of ``u_partition2`` and ``u_partition0``::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst hold6353/A 0.7602 ns (at most 0.75),
    u_tap2.u_word.q[69]$_DFF_PP0_/D 0.7563 ns (at most 0.75)

The flow had it 9% inside the limit. We raised the top's ``limit_margin`` from 20 to 25 and then to 30 and ran
``--only electrical,slack`` on each layout:

=============================================== ============ ============ ============ ============
Top                                             before       margin 20    margin 25    margin 30
=============================================== ============ ============ ============ ============
Cells placed, of them spare (flow, 5_3_eco)     not reported 14,817, 609  14,848, 609  14,622, 609
Worst slew at the ECO, below the limit (flow)   not recorded 9%           7%           35%
Worst slew, sign-off slow (ns, limit 0.75)      within       0.760        0.742        0.657
Setup, slow, flow ECO (ns)                      2.927        2.625        2.617        2.887
Hold, fast, flow ECO (ns)                       0.093        0.094        0.094        0.094
Setup slack, sign-off (ns)                      2.953        2.729        2.768        2.903
Hold slack, sign-off (ns)                       0.089        0.097        0.098        0.102
Scan chains 0 to 7, chain 8                     1,179/1,180, 1,198, 332   1,198, 332   1,198, 332
                                                328
=============================================== ============ ============ ============ ============

A margin of 30 keeps the top's slew 12% inside its limit in sign-off, and the top keeps it. The sign-off figures of
margins 25 and 30 come from runs of ``--only electrical,slack``, those of margin 20 from its whole run. The flow
reports three pins at their fanout limit of 8 (``max_fanout_violations 3``, release 1.0 had 2), which sign-off's
electrical check passed.

The whole sign-off run of the margin-30 top was stopped from outside after 506 s, with every check that had finished
passed: design, size, structure, equivalence, crossings, placement, antenna, grid, routing, power, parasitics,
electrical, slack, corners, LVS, macros, bench, RTL, clocks, constraints, SDC and exceptions. The margin-20 top's
whole run had passed all the checks that the layout does not decide either way (bench, coverage, mutants, goals) and
the layout ones besides electrical: DRC, antenna, grid, placement, IR and gate simulation. The layout checks that it
had not reached were run on the margin-30 top on their own (``signoff run signoff/stub_finder.toml --only
drc,antenna,grid,placement,ir,gatesim -j 4``, 6.5 min), and DRC, antenna, grid, placement, IR and gate simulation
all passed. The top has therefore passed every check on its final layout in parts, but not in one whole run, and its
``levels`` and ``record`` checks fail for the reasons given for the partition (the partition's run reads FAIL on
``record``).

Own checks
----------

``make check-floorplan`` passed on both levels with the spare flip-flops on their domains' chains (2 x 940 in the
partition, chains 0 to 7 of 258 in the top and chain 8 of 332 on ``clk_link``), and ``make check-scan`` shifted a
pattern through every chain in exactly its length (``SCAN PASS 2 chains``, ``SCAN PASS 9 chains``). The other own
checks (cell audit, unknown outputs, flat timing, targets, strict antenna, current density) were not run on these
layouts.
