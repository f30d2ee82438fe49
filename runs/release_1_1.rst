Release 1.1 run
===============

Release 1.1 is commit 32bde64. A clean clone of it stood beside the locked limits, with ``build`` a link to
an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 LAYOUT_THREADS=4
    make handoff
    make check-liberty-ports
    make check-liberty-ports-eco1

``make signoff`` synthesized both levels, took them to GDS and wrote the partition's views, then synthesized the
patched RTL and the filter's inserted logic, ran the ECO stage on the released top and checked the committed feed
points against the routed levels. It then ran ``signoff run --release`` on ``event_partition``, ``stub_finder`` and
``stub_finder_eco1``, and the eight own checks on each top. It took 80 min 43 s of wall time::

    SIGNOFF PASS event_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS stub_finder_eco1: 32 passed; not applicable: rebuilt, faults
    signoff-checks: all 8 passed                    (release 1.0's top)
    signoff-checks: all 8 passed                    (release 1.1's top)

Release 1.0's GDS files came out the same byte for byte as at 508005b (top ``32fa72ba658c``, partition
``11fde8e45e77``), and the ECO's GDS is ``eaafd390d0f2``, as in the working tree and in the clean run at b3c700a.
Excerpts of the three reports and of the own checks are in ``signoff/reports/``.

Figures of the ECO against release 1.0, both from this run:

=================================== ==================== ==================== =====================================
Figure                              ``stub_finder`` 1.0  ``stub_finder_eco1`` Note
=================================== ==================== ==================== =====================================
cells added, removed                                     363, 0               ``frozen``; goal at most 400
nets rerouted                                            563                  ``frozen``; goal at most 731
setup slack, slow (ns)              +2.953               +0.375               counter path from merge 1
hold slack, fast (ns)               +0.089               +0.089
flat timing, worst setup (ns)       +1.105               +0.028               func, slow corner
flat timing, worst hold (ns)        +0.086               +0.080
power, workload (mW)                51.73                52.08
static IR drop                      0.197%               0.198%               chip grid at 720 um
latency (cycles)                    34                   34                   ``bench_latency_cycles``
crossing spacing (cycles)           3.0                  3.0                  ``bench_crossing_cycles``
class 2 drops at setting 2                               0 (263 at setting 0) ``bench_high_class_drops_setting2``
coverage, lines and branches        99.7%, 98.3%         99.7%, 98.4%
mutants caught, all and control     93.3%, 95%           93.3%, 95%
=================================== ==================== ==================== =====================================

The partition's figures are those of release 1.0 but for its drop, which the chip grid's feed points raise from
0.038% to 0.141% (``runs/ir_sources.rst``).

The flat timing of the ECO's top is the thinnest figure of the release. The path runs from
``u_merge1.u_write_data.q[19]`` through the table multiplexer, the compare and the 16-bit saturating add into
``u_filter.filtered_count[6]``, 7.2 ns of logic and wire. In flat timing the counter's flip-flops, which hang on the leaves
nearest to them, are clocked 0.57 ns before the merge register. Flat timing finds 0.35 ns less on this path than
sign-off does with the partitions' views, and the split of that difference between the two clock arrivals was not
analysed. A later ECO could take the margin back by hanging the counter on leaves of a later arrival, or by placing
the filter between the two merges.

``make handoff`` and both port comparisons then took 43 s more. The hand-off holds release 1.0 under
``build/handoff/`` and release 1.1 under ``build/handoff/release_1_1/``, each with 24 files and a manifest that
names commit 32bde64 with a clean tree and the release verdicts of its runs, and finds every input of those runs
unchanged. Release 1.1's top GDS there is ``eaafd390d0f2``, and its partition files are release 1.0's.
``check-liberty-ports`` passed for both tops, every port group within 7 ps of its sign-off run::

    PASS liberty ports: 16 group checks within 50 ps of sign-off      (release 1.0's top)
    PASS liberty ports: 16 group checks within 50 ps of sign-off      (release 1.1's top)

``make test-current-density`` then ran in the same build and failed on its planted overload as it must. Not run
here: the rest of ``make test-checks``, whose cases ran in the working tree at 7014b54 with the same check scripts
and each failed on its bad input, and the kit's extra DRC rule groups on the ECO's top.

Rerun on a new build machine
----------------------------

The build machine was replaced by one of 15 cores with the same tool versions (``tools/README.rst``). A clean
clone of commit 940d00d (release 1.1's design and flow, with later changes to documents and CI only), beside the
locked limits and with ``build`` a link to an empty folder, ran the same
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 LAYOUT_THREADS=4`` in 36 min 6 s of wall time::

    SIGNOFF PASS event_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stub_finder: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS stub_finder_eco1: 32 passed; not applicable: rebuilt, faults
    signoff-checks: all 8 passed                    (release 1.0's top)
    signoff-checks: all 8 passed                    (release 1.1's top)

All three GDS files came out byte for byte as above (top ``32fa72ba658c``, partition ``11fde8e45e77``, ECO top
``eaafd390d0f2``), and the ECO run's figures were those of the table (setup +0.375 ns, hold +0.089 ns, 52.08 mW).
``make ci SIGNOFF_CORES=6`` from another clean clone of 940d00d, with an empty HOME, passed beside it in
12 min 30 s. ``make handoff``, ``make test-checks`` and the extra DRC rule groups on the ECO's top were not run on
this machine.
