Release 2.0 run
===============

Release 2.0 is commit b756318, revision B of both levels. A clean clone of it stood beside the locked limits, with
``build`` a link to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 LAYOUT_THREADS=4
    make test-checks
    make handoff
    make check-liberty-ports

``make signoff`` synthesized both levels and took the partition to GDS, ran its release sign-off, wrote the
partition's timing models from that run's parasitics, took the top to GDS on those models, checked the committed
feed points against both routed levels, ran the top's release sign-off and then the eleven own checks. It took
28 min 56 s of wall time::

    SIGNOFF PASS event_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 31 passed; not applicable: frozen, rebuilt, faults
    signoff-checks: all 11 passed

The GDS files are partition ``158574b2b84d`` and top ``aa3d8c5c9db4``, the same byte for byte as in the first
clean run at f792048 and in the working tree's run before it. Excerpts of both reports and of the own checks are in
``signoff/reports/release_2_0/``.

Figures against release 1.1
---------------------------

Release 1.1's top is the ECO top ``stub_finder_eco1`` over release 1.0's partition, from its clean run at 32bde64
(``runs/release_1_1.rst``), where its figures were recorded. Setup is taken at the slow corner and hold at the fast
one unless the row says otherwise.

======================================== ======================== ========================================
Figure                                   Release 1.1              Release 2.0
======================================== ======================== ========================================
partition setup, slow (sign-off)         +1.322 ns                +0.968 ns
partition hold, fast (sign-off)          +0.118 ns                +0.088 ns
partition setup fast, hold slow          not recorded             +4.454 ns, +0.309 ns
top setup, slow (sign-off)               +0.375 ns                +2.897 ns
top hold, fast (sign-off)                +0.089 ns                +0.095 ns
top setup fast, hold slow                not recorded             +4.006 ns, +0.252 ns
flat timing, setup, func slow            +0.028 ns (top path)     +0.967 ns (inside a partition),
                                                                  +3.042 ns on the worst top path
flat timing, hold, func fast             +0.080 ns                +0.088 ns
filter's counter path, slow setup        +0.375 ns sign-off,      +3.063 ns sign-off, +3.062 ns flat
                                         +0.028 ns flat
correlation, 320 paths                   not run                  at most 5 ps apart, none over 50 ps
partition models, 14 port group checks   not run (1.0 models:     within 8 ps of the partition's sign-off
                                         4 fail, -81 to +87 ps)
cells at synthesis                       4 x 14,722 + 7,512,      4 x 14,722 + 7,766 = 66,654
                                         ECO +363
placed cells without fill, partition     18,522                   18,699, of which 264 spare
placed cells without fill, top           13,733, ECO +363         14,925, of which 609 spare
spare clusters                           none                     12 a partition, 29 at the top (2 link)
worst register to a whole cluster        none                     291.5 um (partition), 273.6 um (top)
strict antenna, worst ratio              199.8 (1.0 top), ECO     169.9 on both levels (85%)
                                         top not probed
power, workload                          8.69 mW a partition,     7.98 mW a partition, 50.67 mW the block
                                         52.08 mW the block
static IR drop, partition VDD and VSS    0.141%                   0.121%, 0.116%
static IR drop, top VDD and VSS          0.198%                   0.190%, 0.188%
supply current density, worst            11.7% of the LEF limit   11.7% (partition), 9.1% (top)
latency                                  34 cycles                34 cycles (``bench_latency_cycles``)
crossing spacing                         3.0 cycles               3.0 cycles (``bench_crossing_cycles``)
class 2 drops at settings 0 and 2        263, 0                   263, 0 (``bench_high_class_drops_*``)
stubs filtered in the overload run       3,701                    3,701 (``bench_filtered_stubs``)
coverage, top lines and branches         99.7%, 98.4%             99.7%, 98.4%
coverage, partition lines and branches   100%, 99%                100%, 99%
mutants, top all and control             93.3%, 95%               93.3%, 95%
mutants, partition all and control       93.3%, 85%               93.3%, 85%
======================================== ======================== ========================================

The top's setup is back near release 1.0's +2.953 ns. Its worst path in sign-off is now a cluster bus input into
the receiver, and the filter's counter path, which the ECO of 1.1 had to hang on the nearest existing clock leaves,
is placed and clocked with the rest of the top and leaves +3.063 ns. Flat timing finds the same paths within 5 ps
(``runs/correlation_stub_finder.txt``). Its worst setup, +0.967 ns, is a path inside a partition and equals the
partition's own sign-off to a picosecond.

A whole sign-off run of the top with the filter folded in and the new partition models, before the spare cells
went in (``revision_b_nospares`` in ``runs/runs.csv``), gave setup +3.000 ns and hold +0.089 ns and failed only
``record``, whose figures were still release 1.0's. The release top, with the spares and a slew repair margin of 30%, reads 0.10 ns less.

The partition's setup fell by 0.35 ns. The worst path is of the same kind as in release 1.0, a bank's read data
into ``u_peak_finder.u_next``, launched by a bank higher in the stack and 0.2 ns longer after placement, with no spare
cell on it (``runs/spare_cells.rst``). Its power fell by 8%. The likely cause is the clock tree: the tree builder used 434
buffers, 86 of them ``buf_8``, for 1,888 sinks, where release 1.0's tree had 539 buffers, 368 of them ``buf_8``,
for 1,864 sinks. This was read from the tree reports. The power of each group of cells was not compared with
release 1.0's, and why the tree builder chose differently was not analysed.

Extra DRC rule groups
---------------------

The release runs check the kit's main rules only (590 rules), as for a release above 10,000 cells. The
configurations that ``make extra-drc`` writes ran the kit's extra rule groups as well (862 rules) on GDS files built in the working tree just before
the release commit, which are the release files byte for byte (partition ``158574b2b84d``, top
``aa3d8c5c9db4``)::

    signoff run build/signoff/extra_rules/event_partition.toml --only drc -j 4    PASS drc, 339 s
    signoff run build/signoff/extra_rules/stub_finder.toml --only drc -j 6        PASS drc, 1,189 s

Both found no marker. The configurations differ from the committed ones only in ``extra_rules = true`` and a
patience of 8. Density was not checked in either, as in the release runs.

Own checks and their failing cases
----------------------------------

``make signoff`` ran the eleven own checks on the release build, and all passed (excerpt in
``signoff/reports/release_2_0/own_checks.txt``):

====================== ===================================================================================
Check                  Result
====================== ===================================================================================
audit                  0 cells outside the approved list in both final netlists and DEFs
scan                   partition 2 chains of 940, top 8 chains of 1,204 or 1,205 and the link chain of 332,
                       each pattern out after exactly its chain's length, spares included
xcheck, RTL and        no unknown valid or data while valid on either port
netlist
flat timing            func slow setup +0.967 ns and hold +0.252 ns, func fast +4.076 and +0.088 ns, shift
                       slow +1.523 and +0.252 ns, shift fast +5.573 and +0.088 ns
antenna (strict)       worst metal ratio 169.9 of 200 on both levels (the partition's
                       ``clknet_6_0__f_clk_core``), via ratios below 10 of 20
targets                every target met, the antenna rows at 85.0% of the limit against 90%
current density        11.72% of the LEF limit (partition), 9.12% (top), both on a cell's Metal1 supply pin
partition ports        14 group checks within 8 ps of the partition's sign-off
correlation            320 paths, flat timing within 5 ps of sign-off, no explained difference needed
spares                 12 clusters (partition), 29 (top, 2 on ``clk_link``), worst register 291.5 and 273.6 um
                       from a whole cluster
====================== ===================================================================================

``make test-checks`` then ran at the same commit in the same build, and each check failed on its bad input as it
must. It passed in one piece, its twelve targets each reporting its case::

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
    test-correlation: the late partition output was found
    test-spares: the moved cluster and the missing cell were found

The first clean run was made at f792048. Its sign-off runs and own checks passed with the same figures and the same
GDS files, but ``make test-checks`` failed there on two expected lines of failing cases that still named an earlier
layout: the scan case expected the top's chains one flop short at 1,197 shifts (the checks found 1,203, since the
filter's flip-flops lengthen the chains), and the antenna case expected net ``_00150_`` (the top was routed again,
and the check failed on ``_00153_`` at 248.5 of 200). Both checks had failed on their bad inputs as they must. The
cases were corrected in b756318, and the whole release was run again there.

Hand-off
--------

``make handoff`` then wrote both levels' views under ``build/handoff/`` with their spare-cell maps
(``event_partition_spares.txt``, ``stub_finder_spares.txt``, ``doc/integration.rst``) and a manifest that names the
commit with a clean tree and the release verdicts of both runs, and finds every input of those runs unchanged.
``make check-liberty-ports`` timed the top's ports through its hand-off models, and
every one of its 16 group checks was within 11 ps of sign-off (``PASS liberty ports: 16 group checks within 50 ps of
sign-off``). The manifest names commit b756318 with a clean tree, and 38 and 43 unchanged inputs of the two runs.

Continuous integration
----------------------

``.ci/run`` (``make ci`` with every core) passed from a clean clone of e2d047d, whose design, flow and checks are
those of the release commit, with an empty HOME, in about 9 minutes. It runs ``lock,design,bench,coverage,mutants``
on both levels with the filter's cases in the top's bench (16 runs), the flow through placement, the early sign-off
runs and the failing cases that need no routed layout.

Not run
-------

No metal-only ECO was made with the spares, so review case B2 is covered by the cluster check only, until release
2.1. The spare check does not hold a register to a cluster of its own clock domain. No capture-mode constraints or
test patterns exist.
