Release 3.0.1
=============

Release 3.0.1 is commit b371aad. It mends how a core reset reaches the link side of the stub FIFOs and the reply
queue, and nothing else. The partition is release 3.0's byte for byte (GDS c2c16acdf37f), and the top is laid out
anew from its new netlist. The pins, pin order, outline, supply straps, port budgets, clocks, modes and register map
are 3.0's, and ``revision`` still reads 0x0300, since the register file is unchanged.

The fault
---------

The link side learnt of a core reset only by sampling ``core_synced_n``, the core reset synchronizer's output, on
``clk_link`` edges in ``u_link_queue_reset``. That output is low from the fall of ``rst_core_n`` until the second
core edge after its rise. A pulse of up to about a link period less a core period (4.2 ns) can put that whole low
time between two link edges. The write sides of both FIFOs and of the reply queue cleared their pointers, the read
sides kept theirs, and the three-stage write-pointer synchronizer then delivered write pointer 0 against a read
pointer R. The read side saw 1024 - R words (16 - R in the reply queue) and sent them: up to 1,023 old stub words a
port and 15 old replies, with nothing counted. A low time that spans one link edge by less than a flip-flop's setup
or hold time could be lost the same way through metastability.

The mend
--------

``u_core_reset_catch`` is one flip-flop on ``clk_link`` that ``rst_core_n`` clears at once and that reloads
``core_synced_n``. It feeds ``u_link_queue_reset`` in place of ``core_synced_n``. Whatever the width of the pulse, it
stays low until the first link edge after the core logic's release, so the two link stages behind it always hold the
read sides and the ports. Valid still falls at the second or third link edge after ``rst_core_n`` falls and changes
only at link edges. The link side is now released at the third or fourth link edge after the core logic, one edge
later than before. The reset crossing gets the catch flip-flop as a destination of ``rst_core_n`` and a source of
the core domain's crossing in ``signoff/stub_finder.settings.toml``, and sign-off's ``crossings`` check finds both.

A trial with a separate three-stage copy of the core reset synchronizer also mends the case, but its low time
exceeds a link period only because of the ratio of the two clocks. The catch flip-flop does not depend on it.

The test
--------

``test=core_reset`` ends with three timed core resets (``doc/verification.rst``, short core resets): two between
link edges, after crossings with reads and after crossings alone, and one over a single link edge. Each is followed
by 2,500 ns with no input, in which any transfer or rise of valid is an error, and then by checked traffic.

On the unmended RTL (360c533) the sign-off bench failed the ``core_reset`` run, and each of the two pulses between
link edges failed on its own::

    BENCH ERROR port 0 raised valid with 802a0502 at 30792.082 ns, 62.180 ns after the short core reset after reads fell
    NOTE short core reset after reads: ports 0 and 1 sent 197 and 195 words and raised valid 1 and 1 times ...
    NOTE short core reset after stubs alone: ports 0 and 1 sent 195 and 195 words and raised valid 1 and 1 times ...
    NOTE core reset over one link edge: ports 0 and 1 sent 0 and 0 words ...
    BENCH FAIL

With the mend all three pass, at seeds 1 to 12 in the four-state simulator and in the sign-off bench check of both
levels. The pulse over one link edge passes on both RTLs, because simulation shows no metastability.

The new cases shift the link phase at which ``filter_resets`` meets its short link reset, and seed 1 then failed
there: its counter read in the first slot after the release found the reply queue still held, which the
specification allows, and the scoreboard paired the next reply of that address with it. The unchanged bench already
failed that way at 8 of 16 seeds. Both link resets of ``filter_resets`` are now released 1 ps after the core edge
that opens the cycle before the first slot, and seeds 1 to 24 of ``+test=core_reset,filter_resets,clear_edges`` pass.
A sliver of a few ps of link phase can still fail it.

A probe outside the bench
-------------------------

After a pulse far shorter than a core period the reply queue's write side is released before its read side is
cleared, so for a short time it compares its cleared write pointer with the old read pointer. A probe test, kept out
of the bench, sent 8 to 11 reads, let the replies leave, applied such pulses at 12 timings at each of the two locked
link phases and put a read in the first slot after the release. In all 48 cases the reply came out and
``count_overrun`` read 0. With an old pointer of 8 the queue looked full for exactly one core cycle, two core edges
before the reply was written. At the worst phase 10.4 ns remain, against 8.3 ns that a late-resolving synchronizer
takes, and the read side's reset tree takes some more. At a core period of 5.5 ns, outside the specification, the
probe saw the reply refused and counted. The weak point is listed in ``doc/verification.rst``.

The layout
----------

Synthesis gives 7,847 cells for the top (7,866 in 3.0). The flow of 3.0 took the top to GDS, and sign-off passed
but for ``record``, whose figures had moved. The own checks then failed ``check-clock-arrival``:

=============== ================ =============== ===============
Clock           slow             typical         fast
=============== ================ =============== ===============
``clk_core``    -44 ps           -13 ps          -18 ps
``clk_link``    **-53 ps**       -42 ps          -45 ps
=============== ================ =============== ===============

On the new placement the link trunk's common chain came out empty: with one buf_2, the finest delay cell, the
registers stood 57 ps late at the slow corner in the estimate, and without it 51 ps early. Sign-off reads the link tree about 92 ps earlier than the estimate, which its aim already carried, so
the empty chain landed 53 ps early. The core aim carried none of its own offset (7 and 37 ps here, 13 and 36 ps in
3.0), and the core tree landed 44 ps early. Two changes went into the next run: the core aim carries 10 and 36 ps,
and ``sg13g2_buf_8`` (104 ps at the slow corner, 44 ps fast) joins the trunk's delay cells. The link chain then takes
one ``buf_8`` and the core chain two ``dlygate4sd2_1`` and one ``buf_8``:

=============== ================ =============== ===============
Clock           slow             typical         fast
=============== ================ =============== ===============
``clk_core``    -4 ps            +18 ps          +10 ps
``clk_link``    +37 ps           +15 ps          -5 ps
=============== ================ =============== ===============

The link tree's slow-to-fast ratio leaves it between steps: one ``buf_8`` puts it 37 ps late at the slow corner
and 5 ps early at the fast one, and no cell moves the slow corner by half as much. Nothing changes at the pins.

``make -k test-checks`` then failed three cases whose expected lines name places of 3.0's top: the antenna case's
worst unprotected net, the port-budget case's worst input path and the spare cases' coordinates and cluster count.
Each was set on the new layout (9c4d1f8), and every case still fails its check as planted.

The release run
---------------

A clean clone of b371aad stood beside the locked limits, with ``build`` a link to an empty folder, and ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 LAYOUT_THREADS=4
    make handoff
    make check-liberty-ports
    make -k test-checks
    make power-windows -j2 POWER_PAIR_CORES=6
    make tree-scatter-event_partition
    make tree-scatter-stub_finder
    make check-power-targets
    make -o build/event_partition/6_final.gds -o build/stub_finder/6_final.gds extra-drc EXTRA_DRC_CORES=8

``make signoff`` took 22 min 47 s and gave SIGNOFF PASS for ``event_partition`` (30 passed) and ``stub_finder``
(31 passed), ``record`` included, with all 13 own checks passing (``signoff/reports/release_3_0_1/``). The GDS
files are c2c16acdf37f (partition, 3.0's) and 46c83250fdf5 (top), and the DEFs f0d01b2a2421 and d11299911b73,
byte for byte those of the working build. ``make handoff`` and ``check-liberty-ports`` (16 group checks within
50 ps) passed, and ``make -k test-checks`` passed in 7 min 25 s. The paired power runs, the scatter stages and
``check-power-targets`` gave 8 of 8 targets met. The extra DRC rule groups passed on the partition's GDS in 399 s
and on the top's in 1617 s, with no markers.

The own checks' figures:

* Flat timing: setup +1.417 ns (func, inside a partition) and +3.252 ns (shift, reset recovery into
  ``u_partition1``), hold +0.076 ns.
* Correlation: all 640 paths within 5 ps of sign-off, and all 600 output readings meet their budgets on both sides;
  the capture side reads at most 148 ps lower (``runs/correlation.rst``).
* Partition models within 8 ps of sign-off on 14 group checks.
* Strict antenna: 169.2 (partition) and 169.6 (top) against 180.
* Spares: 15 partition clusters and 33 top clusters, all whole, every register within 300 um of one of its domain.
* ``check-clock-arrival``: as the second table above.

``make reset-endpoints`` lists 2,369 end points in shift mode (2,370 in 3.0: two spare flip-flops fewer, the catch
flip-flop more) and 12 in function mode (the catch flip-flop added to 3.0's 11). Sign-off's ``exceptions`` check
counts 5,062 excepted end points against 5,058 in 3.0. The four more were not traced end point by end point.

3.0 against 3.0.1
-----------------

The partition's figures are 3.0's. The top's, from the release runs, the own checks and the paired power runs of
each release:

=========================================== ======================== ========================
Figure                                      3.0 (4c44990)            3.0.1 (b371aad)
=========================================== ======================== ========================
Top GDS                                     767232ab2fe2             46c83250fdf5
Cells at synthesis                          7,866                    7,847
Setup, slow, top                            +3.027 ns                +2.891 ns
Hold, fast, top                             +0.068 ns                +0.098 ns
Flat timing, shift, reset recovery          +3.302 ns                +3.252 ns (``u_partition1``)
Flat timing, func setup and hold            +1.417 and +0.068 ns     +1.417 and +0.076 ns
Reset arrival at the partition pins, slow   1.00 to 1.46 ns          1.00 to 1.52 ns
``clk_core`` arrival, slow, typ, fast       +5, +24, +14 ps          -4, +18, +10 ps
``clk_link`` arrival, slow, typ, fast       -26, -22, -27 ps         +37, +15, -5 ps
Block power, sustained                      56.04 mW                 55.49 mW
Block power, idle, half, quarter            15.10, 44.72, 28.59 mW   14.67, 44.21, 28.13 mW
Top clock group scatter band                5.451 to 6.130 mW        5.519 to 5.886 mW
Released top tree in its band               upper edge               lower edge
Judged block power, sustained and idle      57.93 and 16.99 mW       57.75 and 16.93 mW
Spare clusters (core, link)                 34 (25, 9)               33 (25, 8)
Worst register reach, core and link         274.3 and 202.3 um       298.3 and 211.5 um
Strict antenna ratio, top                   169.8                    169.6
Static IR drop, top, VDD and VSS            0.239 and 0.241%         0.241 and 0.244%
=========================================== ======================== ========================

The judged figures add the distance to the upper edge of each level's scatter band, 0.473 mW a partition and
0.367 mW for the top's own tree, 2.259 mW for the block. The released top's tree is now the cheapest of its scatter
stage. The core clusters' reach comes within 1.7 um of the spare plan's 300 um.

Not run
-------

No gate-level simulation of the short pulses, and nothing that shows metastability. The reply queue's one-cycle
stale comparison was probed in the four-state simulator only, at the two locked link phases.
