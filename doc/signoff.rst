Own sign-off checks
===================

The sign-off command judges each level of the stub finder on its own, and some things fall between its checks.
It never shifts the scan chains, it doesn't look for unknown values at the ports, it times the top against the
partition's Liberty view instead of through the partition's netlist, its antenna check reads the partition as an
abstract without gate areas, and several targets of the specification (the floorplan's shape, the split of the IR
drop budget) have no check there. We cover these with short checks of our own. ``make signoff-checks`` runs all of
them and fails if any of them fails, and ``make test-checks`` runs each one on a bad input that it must reject.
Everything they write goes to ``build/checks/``.

============================ ==================================================== ==============================
Target                       What it checks                                       Failing case
============================ ==================================================== ==============================
``check-audit``              every instance of both levels' final netlist and     ``test-audit``
                             routed DEF is an approved cell, a macro or a
                             physical cell
``check-scan``               every chain of both levels shifts a pattern through  ``test-scan``
                             in exactly its length
``check-xcheck``             no stub port control output is unknown after reset,  ``test-xcheck``
                             on the RTL
``check-xcheck-netlist``     the same on the routed netlists of both levels       ``test-xcheck-netlist``
``check-flat-timing``        setup and hold of the top with the four partitions   ``test-flat-timing``
                             linked in, both modes, slow and fast corners
``check-targets``            floorplan, IR drop, antenna margin and clock         ``test-targets``,
                             targets                                              ``test-targets-antenna``
``check-antenna``            antenna ratios of both levels' final GDS with a      ``test-antenna``
                             deck that counts only diodes as protection, and
                             each level's worst ratio
``check-current-density``    current of every supply segment and via in both      ``test-current-density``
                             levels' drop analyses, against the DC limits of the
                             technology LEF
``check-partition-ports``    each port group of the partition through its timing  ``test-partition-ports``
                             models, within 50 ps of its own sign-off
``check-correlation``        flat timing against the top's sign-off on its worst  ``test-correlation``
                             paths, within 50 ps or explained
``check-spares``             every register of both levels has a whole cluster    ``test-spares``
                             of spare cells of its clock domain within 300 um
                             (the top's listed link misses aside), and every
                             cluster holds the whole mix; after a metal-only
                             change, every spare in reserve is tied and in place
``check-views``              the partition views in the build are those that the  ``test-views``
                             top's layout stages and sign-off run read
============================ ==================================================== ==============================

The checks read the final netlists, DEFs and GDS of both levels, so they follow the layout flow
(``build/<level>/6_final.*``). The timing checks read sign-off's own netlists and parasitics of each level's whole
run (``build/signoff/<level>/layout/final.v`` and ``parasitics/<corner>.spef``). Only ``check-xcheck`` runs on the RTL alone, and CI runs
it with its failing case.

They judge the top built from the checkout (``build/stub_finder``), whose RTL holds the stub class filter, and
the failing cases run on the same top. The checkout runs twelve checks, of which release 2.0 ran eleven
(``check-views`` came later). Release 1.1 ran eight of them on its ECO top at its own commit (32bde64).

Cell audit
----------

``check-audit`` runs ``scripts/audit_cells.py`` on ``6_final.v`` and ``6_final.def`` of each level. Every instance
must be a cell of ``build/cells/approved.txt``, which ``scripts/approved_cells.py`` derives from the installed
slow-corner Liberty (``doc/plan.rst``, approved cells), a macro of the design, or a fill, tap, decap or antenna cell
of ``physical.txt``. ``test-audit`` gives it a netlist and a DEF with excluded cells, which it must name.

Scan shift
----------

``check-scan-event_partition`` and ``check-scan-stub_finder`` simulate the stitched netlist of each level in four
states, with the kit's cell and SRAM models at zero delay. At the top the partition's final netlist stands in for
each of the four instances, so chains 0 to 7 shift through a partition chain and then through the top's own flops.
The bench (``tests/scan/scan_shift_tb.sv``) holds ``scan_en`` and ``test_mode`` at 1 and the resets off, drives one
scan clock of 25 MHz into both clock pins and starts every flop unknown. It feeds each chain its own pseudo-random
sequence and requires that every scan output repeats its input after exactly the chain's length, for 200 shifts
past the point where the chain has filled. No unknown bit may come out in that window. When a chain fails, the
bench also finds the delay at which the pattern does come out, which tells a short or long chain from a broken one.

The lengths come from the chain lists that the layout flow writes (``scan_chains.txt``).
``scripts/scan_lengths.py`` adds the partition chain to each top chain that passes one, and it fails unless every
flip-flop of the netlist stands in exactly one chain of the list.

``test-scan`` applies ``tests/cases/scan_event_partition_skip.txt`` to a copy of the partition's netlist
(``scripts/plant_scan_skip.py``). Flop 500 of partition chain 1 takes the scan data of flop 499, which drops that
flop out of the chain. The partition then fails on chain 1 ("the pattern comes out after 927 shifts"), and the top
fails on chains 1, 3, 5 and 7, the ones that pass chain 1 of a partition, with 1,265 or 1,266 shifts against 1,266 or
1,267.

Unknown outputs after reset
---------------------------

``check-xcheck`` runs the RTL in four states (``tests/xcheck/xcheck_tb.sv``). Both resets are held for 12 core cycles
with the clocks running and then released, link first. The bench then sends 900 core cycles of traffic: a write of
the vote threshold, cluster slots whose top clusters mostly lie inside the bend window of a bottom cluster, empty
slots, further configuration writes and a read every 16 slots. Ready on both stub ports is random at 75%, so the
port registers also hold words under backpressure. From the third link edge on, at every falling link edge,
``stub0_valid`` and ``stub1_valid`` must be known, and the stub data of a port must be known while its valid is high.
The run must also carry stubs on both ports and at least one read-back reply, or it fails as too light to judge.
``scan_out`` is not a control output and is not checked.

``test-xcheck`` runs the same bench on a copy of the RTL edited by ``tests/cases/xcheck_fifo_buffer_count.sed``,
which takes the reset off the read buffer count of the stub FIFOs. The count then starts unknown and never settles,
and the check fails on ``stub0_valid`` and ``stub1_valid`` from 167 ns on.

``check-xcheck-netlist`` runs the same bench, traffic and rule on the top's routed netlist with the partition's
routed netlist in its four instances, on the kit's cell and SRAM models at zero delay, with ``scan_en``,
``test_mode`` and ``scan_in`` held at 0. ``test-xcheck-netlist`` ties the reset pin of stub port 0's valid flop
high in a copy of the top's netlist (``tests/cases/xcheck_netlist_port_valid_reset.sed``), and the check must report
``stub0_valid`` unknown.

Flat timing
-----------

``check-flat-timing`` runs ``scripts/flat_timing.tcl`` in the layout tool, one session for each mode (``func``,
``shift``) and corner (slow, fast). Each session reads sign-off's final netlist of each level
(``layout/final.v`` of its whole run) and links the top hierarchically, so that each of ``u_partition0`` to
``u_partition3`` is the partition's netlist. It reads the cell Liberty that sign-off reads, the top's SPEF of that
corner from the top's run and, with ``read_spef -path``, the partition's from the partition's run for each instance,
then the top's constraints of that mode with the clocks propagated. Sign-off's SPEF files already carry the
corner's capacitance (12% above nominal at the slow corner and 12% below at the fast one), so nothing is scaled
here. A session fails on negative setup or hold slack, on a warning while the constraints are read, and on any
driver of a loaded net without parasitics. Macro outputs that are left open (the write ports' read data) drive nets
with no load, which the extraction skips, and are only counted.

``test-flat-timing`` sources ``tests/cases/flat_timing_partition_clock_late.tcl`` into the ``func`` session at the
slow corner. It gives the clock root buffer inside ``u_partition0`` 3 ns of extra delay, as a partition view with a
wrong insertion delay would hide, and the session fails with a hold slack of -2.320 ns on paths from the top into
that partition.

Partition ports through the models
----------------------------------

``check-partition-ports`` times the partition's slow and fast models (``build/event_partition/views``) in a
one-cell wrapper, as ``check-liberty-ports`` times the top's (``scripts/liberty_port_timing.tcl``, with the
partition's clocks, drivers, loads and port groups in ``scripts/port_budgets/event_partition.tcl``). The wrapper
carries the top's derates of 0.95 and 1.05 on cells and nets, which the model's nominal delay tables need, and the
partition's budgets of 3.0 ns at the inputs and 5.0 ns at the outputs. The budgets count from the reference
register that the view session finds at its corner (``build/event_partition/views_<corner>_reference.txt``). Each
port group's worst slack, setup at the slow corner and hold at the fast one, must lie within 50 ps of the worst
line for its ports in the partition's own sign-off run (``timing/func/<corner>/sta.tsv``). Sign-off lists only the
worst path to each end point, so an input whose paths all end where another input's path is worse has no line of
its own there. Such inputs are counted in a note, while a group without any line, or an output without one, fails.
``test-partition-ports`` moves the clock-to-output arcs of ``ready`` in a copy of the slow model 80 ps later
(``tests/cases/partition_ports_ready_late.txt``), and the check must fail on that group.

Correlation with sign-off
-------------------------

``check-correlation`` (``scripts/correlation.py``) takes from the top's sign-off run, for each mode and corner, the
20 worst setup paths and the 20 worst hold paths between top registers, the 20 worst of each into and out of the
partitions, from the top's inputs and to its outputs. The port budgets count from the register that sign-off picks
at each corner, the one of the top's own registers nearest their mean nominal clock arrival, and both sessions pick
it the same way over the same registers or the check fails. An output budget is set against the clock's edge less
that register's arrival on the data path's side, since the layout tool reads a reference pin on an output on the
capture side (``runs/correlation.rst``). Each path is timed twice in the sessions of the flat timing check: once
with the partitions as the timing models that sign-off read (``CORRELATION_VIEWS``), which must give sign-off's
slack within 5 ps, and once flat. The table (``runs/correlation_<top>.txt``, a generated file) gives
both slacks and splits their difference into launch clock, capture clock, cell delay and wire delay at nominal
values, the derates' share of all four, and the check itself (uncertainty, library setup or hold and pessimism
removal). On a path through a partition the model's arc is one cell delay, while flat timing has the partition's
clock tree in the launch clock and its logic in cell and wire delay, so these parts move against each other there.
A difference over 50 ps fails unless ``runs/correlation_explained.csv`` lists the path with its reason, and an
entry there that matches no compared path fails too. A modelling fault is fixed, not listed.
``test-correlation`` moves the clock-to-output arcs of ``ready`` in a copy of the partition's slow model
80 ps later and holds flat timing to the hierarchical session on that copy
(``tests/cases/correlation_partition_output_late.txt``), and in the flat sessions it tightens the budgets of
``cluster_in[13]`` and ``stub0_data[0]`` by 60 ps (``tests/cases/correlation_port_budgets_moved.tcl``). The check
must fail on the setup paths out of ``u_partition1/ready`` and on the paths through both ports. A planted
fault counts only on the paths that the check compares, the worst of each kind in sign-off's lists, so the cases
name the worst partition output and the worst ports of release 3.0.1's top, where the baseline's choices
(``stub_data[12]``, ``cluster_in[1]``) are no longer among the compared paths. On the 2.0 top's choices
(``stub_data[4]``, ``cluster_in[27]``, ``stub1_data[14]``) the baseline's check still failed, but on other lines
than the cases expected. The runs on
release 1.0's and 2.0's data are recorded in ``runs/correlation.rst``.

Targets
-------

``check-targets`` (``scripts/check_targets.py``) prints a table and fails on any target that is missed or whose
figure can't be read:

============================ ============================================================ =================
Target                       Read from                                                    Limit
============================ ============================================================ =================
Partition utilization        cells and macros of the floorplan DEF with scan flops        53% +/- 1
                             (``2_2_scan.def``) over the die less the rows' margin
Channel between partitions   partition places in the top's final DEF, widths from the     at most 25 um
                             partition's final DEF
Outline ratio                die of the top's final DEF, long side south (wider than      1.6:1 within 1%
                             high)
Static IR drop, each level   ``ir_drop_pct`` of the level's sign-off report               1.25% (limits)
Antenna ratio, each level    worst cumulative metal and via ratio of ``check-antenna``    90% of the deck's
                             (``figures.json``)                                           limits (180, 18)
Clock insertion and skew     the flow's last clock report of each level, the flat         listed
                             sessions' clock reports and sign-off's figures where present
============================ ============================================================ =================

The IR drop limits are read from ``signoff/<level>.limits.toml``. A sign-off figure counts only if its
check ran (and, for the bench, passed) and if none of the files that the report lists under its inputs, within the
level's build, the RTL or the bench, has changed since. The sign-off reports are taken from
``build/signoff/<level>/report.json``, and ``SIGNOFF_REPORT_<level>`` names others. The crossing latency and the
die area are goals of the sign-off runs themselves. An antenna figure counts only if the GDS that the strict check
read is still the level's file, byte for byte, so ``check-antenna`` runs ahead of ``check-targets`` in
``make signoff-checks``.

``test-targets`` gives the check ``tests/cases/targets_top_wide_channel.def``, a top of 1.5:1 whose middle channel
is 30 um wide, and it must report both misses. ``test-targets-antenna`` reads
``tests/cases/targets_antenna_ratio_185.lyrdb``, a report in the strict deck's format with one partition net at a
cumulative Metal4 ratio of 185. The antenna check must pass it, since 185 is under the limit of 200, and the targets
must fail it against 180.

Strict antenna check
--------------------

The partition's abstract carries gate areas on its inputs, but the kit's KLayout antenna deck counts a net as
protected as soon as any diffusion joins it somewhere in the stack. A net between a partition and the top that
reaches its driver only through a higher metal therefore passes, although its lower metals were charged while
nothing drained them. ``check-antenna`` runs a stricter copy of the kit's deck on each level's final GDS: the
partition's own (``check-antenna-event_partition``) and the top's with the four partitions merged in
(``check-antenna-stub_finder``). ``scripts/strict_antenna.py deck`` makes the copy at run time from the installed
``antenna.drc``: it clears the deck's global diode flag and lets diffusion zero a layer's ratio only where a
diffusion area larger than the minimum diode (0.16 um2, rule Ant.g) joins the gate through that layer or a lower
one. Every net is then held to the kit's limits without a diode (cumulative metal ratio 200, cumulative via ratio
20).

The deck writes a net's ratios only with a marker, so a clean run says nothing about the margin. The copy therefore
also lowers the threshold at which the four ratio rules mark a net to half of their limits (``ANTENNA_REPORT_SHARE``
in ``checks.mk``), while their descriptions keep the real limits. The reading lists every net above half a limit
with its ratio, net name and, at the top, the partition pin that it reaches. It fails on a net at or over a real
limit and on any marker of the rules without a ratio (Ant.a, Ant.c, Ant.g to Ant.i). It writes the worst metal and
via ratio of the level, with the hash of the GDS it read, to ``build/checks/antenna/<level>/figures.json``, where
``check-targets`` holds them to 90% of the limits. Where no net reaches half a limit the figure is "below 100" (or
"below 10" for vias). The deck script stops if any edited line is not found exactly once, so a changed kit cannot
give a silently weaker deck, and the check also fails on a missing or unreadable report, on a ratio marker without
its ratio, on a crash and after a time-out of three hours.

``test-antenna`` takes the diodes at the loads of ``u_partition3``'s outputs out of the routed top DEF
(``tests/cases/antenna_partition_outputs.txt``), streams the GDS as the flow does, and requires the check to fail
on the gate that ``stub_data[28]`` drives, whose input then reaches a Metal4 ratio of 325.3 against 200 in
release 3.0.1's top. The net
that breaks the limit follows the routing, so the case names the one of the current layout. Streaming the unchanged
DEF the same way gives a GDS identical to the flow's.

The flow's antenna repair works to the same margin. The router's antenna check counts as the strict deck does (its
ratios equal the deck's to 0.1 on the worst nets), and ``antenna_margin`` in each level's settings makes every
repair stop 15% under the limits, after global routing, after detailed routing and after the ECO's routing
(``runs/antenna_margin.rst``). With it, the worst ratio is 168.1 in the partition and 168.8 in the top, against 197.5
and 199.8 in release 1.0. The check took 243 s on the partition and 562 s on the top in that run.

Current density
---------------

Sign-off's drop analysis writes the current of every resistor of each supply net to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` (in amperes) and leaves it unjudged. ``check-current-density`` runs
``scripts/current_density.py`` on the files of each level's whole run. It places every line on a shape or via of the
routed DEF that the run read, and holds it to the ``DCCURRENTDENSITY`` of the kit's technology LEF:

=================== ========================================= =====================================
Line                Limit                                     Width or cuts from
=================== ========================================= =====================================
segment on a metal  1 mA per um on Metal1, 2 on Metal2 to     the widest shape that holds it, at
                    Metal5, 15 on TopMetal1                   its narrowest point
via                 0.4 mA per cut on Via1 to Via4, 1.4 on    the via's cut array in the DEF
                    TopVia1
=================== ========================================= =====================================

The shapes are the special wires and vias of the DEF, the level's supply pins, and the supply pins of the cells,
SRAMs and (at the top) partitions from their LEFs. The analysis splits a via array into several resistors, so the
check adds up every line that falls on one array. It also joins a rail to a cell's pin stub by a diagonal line, which
takes the narrower of the two shapes at its ends. The check fails with status 1 on any segment or via over its
limit, and with status 2 on a missing file, a line that no shape or via holds, a layer without a limit, a run report
without the drop analysis, or a DEF that has changed since the run. ``CURRENT_DENSITY_IR_<level>`` names the files
of another run.

``test-current-density`` copies the partition's run and raises its busiest TopMetal1 segment of ``VDD`` to 40 mA
(``tests/cases/current_density_strap_overload.txt``), over the 33 mA that a 2.2 um strap may carry. The check must
fail on exactly that segment. In the runs with the chip grid's feed points (``runs/ir_sources.rst``) the worst line
of both levels is a cell's own 0.26 um supply pin on Metal1, at 9.6% of its limit in the partition and 11.8% in the
top.

Spare cells
-----------

The sign-off command has no notion of spare cells, so ``check-spares`` reads each level's routed DEF
(``build/<level>/6_final.def``) with ``scripts/check_spares.py``. It groups the cells named ``spare_*`` by cluster
and fails where a cluster holds fewer of a cell than ``spare_mix`` of ``flow/<level>/settings.tcl`` asks or no tie.
A cluster with the whole mix is whole.

Reach is measured within each clock domain. The check follows the clock pin of every flip-flop (every cell with an
``ff`` group in the slow Liberty) back through the DEF's nets, single-input cells (buffers, inverters) and the clock
pins of clock gates to an input port, ``clk_core`` or ``clk_link``. A cluster's domain is that of its two spare
flip-flops, which must agree with each other and with the cluster's name. On the 2.0 top and on revision C's the
traced domain of every register agrees with the domain of its scan chain. From the centre of each register the check measures to every
whole cluster of the register's domain, taking the cluster's farthest cell centre (Manhattan distance, cell sizes
from the LEF), and prints the worst distance of each domain. A register whose nearest cluster is farther than
``spare_reach`` fails, and no list of accepted misses exists. The check ends with 1 on any of these failures and with 2 on a component line that it cannot read, a
count that differs from the DEF's header, a cell without a LEF size, a clock that passes any other cell or reaches
no input port, a net without exactly one driver, or a DEF without registers or clusters. The spare flip-flops'
clock, reset and chain are held by ``check-floorplan`` and ``check-scan`` like every other flip-flop's.

A metal-only change of a level (``flow/metal_eco.mk``) is checked in the ``eco`` mode, on its routed DEF against the
level's own (``make check-spares-metal-eco``). A spare is used once one of its pins is on another net than before,
unless an input has only moved to another tie net, or once its earlier net reaches a cell outside the spares. A
cluster with a used or missing cell is no longer whole. Every other spare must keep its cell, place and orientation,
and no spare input may be open, or the check fails. The worst reach of each domain to the clusters still whole and
every register past 300 um are then printed as figures, not held to a limit. Release 2.1 was checked this way on
the 2.0 top (``runs/release_2_1.rst``).

Release 2.0's spare plan laid clusters on one lattice and gave two of them to the link domain, which left 93 link
registers (up to 715.6 um, mostly in ``u_port0``) and four core registers (up to 318.3 um) out of reach of their
domain's clusters. Revision C lays one lattice a domain (``flow/spare_cells.tcl``, ``doc/plan.rst``, spare cells),
and on its layout the check passes with no list:

=============================== ====================== ============= =========================================
Level and domain                Registers and clusters Worst reach   Registers past 300 um
=============================== ====================== ============= =========================================
``event_partition``, clk_core   1,856, 12              291.5 um      none
``stub_finder``, clk_core       2,060, 25              269.0 um      none
``stub_finder``, clk_link       328, 7                 242.7 um      none
=============================== ====================== ============= =========================================

The same check without a list fails on the 2.0 top with the 97 registers above.

``test-spares`` plants each case ``tests/cases/spares_*.txt`` into a copy of its level's routed DEF, runs the check
in the case's mode and requires the case's exit status and its ``expect:`` lines:

======================================= ===== ================================================ ====================
Case                                    Mode  Change to the routed DEF                         Result
======================================= ===== ================================================ ====================
``spares_event_partition_moved``        check ``spare_core_00`` 700 um north, the XOR gate of  fails on both
                                              ``spare_core_03`` removed
``spares_stub_finder_link_moved``       check ``spare_link_29`` 1,400 um east, among the core  fails on 3 link
                                              clusters                                         registers with only
                                                                                               core clusters in
                                                                                               reach
``spares_stub_finder_eco_used``         eco   the NAND gate and a flip-flop of                 passes, with
                                              ``spare_core_03`` on a functional net            ``spare_core_03``
                                                                                               not whole
``spares_stub_finder_eco_moved``        eco   the NAND gate as above, an inverter of           fails on both
                                              ``spare_core_05`` one site east, input B of a
                                              NOR gate of ``spare_core_07`` off its tie net
======================================= ===== ================================================ ====================

In the link case on release 3.0.1's top three FIFO registers end past 300 um from a link cluster once
``spare_link_29`` has moved, the worst ``u_fifo1.g_buffer[1].u_entry.q[6]`` at 308.3 um.

Partition views
---------------

The top's layout and sign-off read the partition's views (``build/event_partition/views``). Every layout stage of
the top hashes them into its stamp, so a change of their content redoes the top from its floorplan on, and a rewrite
with the same content redoes nothing. The sign-off run is no make stage, though. An own check run alone, without
``make signoff``'s ``PARTITION_SIGNOFF``, writes the views again from a parasitics-only sign-off run of the
partition (``flow/layout.mk``), and views with new content would leave the top's sign-off behind. ``check-views``
(``scripts/check_views.py``) compares the SHA-256 of each view with the hashes in the top's stage stamps (floorplan
to GDS, ``build/stub_finder/*.sha``) and among the inputs of the top's sign-off report, and fails on any difference.
It ends with 2 when a stamp or the report is missing or names none of the views. It runs last in ``make
signoff-checks``, after the checks whose prerequisites can write the views. ``test-views`` rewrites the slow view
with the clock-to-output arcs of ``stub_data[4]`` 5 ps later (``tests/cases/views_partition_output_late.txt``), and
the check must fail on the nine stages and the sign-off run that read it.

On the 2.0 build we wrote the views twice more, from the partition's whole run and from its parasitics-only run.
Both sets came out byte-identical to each other and to the views that the top's stamps and sign-off report name,
since the two runs' SPEF files differ only in their date line. ``make signoff`` therefore rebuilds nothing for them.

Power targets
-------------

Sign-off's power check gives one figure for one window of the workload run, and its ``[[goal]]`` on ``power_mw``
holds only the sustained window of each level (9.4 mW for the partition, 62.0 mW for the block). The other windows,
the pairing of the two levels' runs and the scatter of the clock tree fall outside it. ``make check-power-targets``
(``scripts/power_targets.py``) covers them. It reads the paired runs of the four windows that ``make power-windows``
writes (``build/signoff/power_windows/<window>/<level>``) and the bands of ``make tree-scatter-<level>``
(``build/<level>/scatter/band.txt``), and builds neither. It is therefore not one of ``make signoff-checks``, and the
release runs it after the pairs and the scatter on the same layouts.

=========== ================= ================= =================================================
Window      Partition (mW)    Block (mW)        From
=========== ================= ================= =================================================
sustained   9.4               62.0              the ``[[goal]]`` in ``signoff/<level>.toml``
idle        3.2               20.5              ``POWER_TARGETS`` in ``power.mk``
half        7.680             55.547            the same, the revision C baseline's figures
quarter     6.105             39.082            the same, the revision C baseline's figures
=========== ================= ================= =================================================

Every figure is judged as if the level's clock tree had come out at the upper edge of its scatter band. We take the
distance from the unmoved variant's clock power to the band's maximum, both on the estimate's scale of
``scripts/tree_band.py``, and add it to the run's figure. The block adds its own distance and that of each partition
it places, since each partition could land at the edge as well. On the baseline the partition's tree estimates
2.405 mW in a band of 2.405 to 3.653 mW and the top's 5.217 mW in 5.017 to 5.952 mW, so a partition figure is judged
1.248 mW higher and the block's 0.735 + 4 x 1.248 = 5.727 mW higher. The band is measured with the sustained
window's activity and is added as it stands to every window, which errs high for the lighter ones.

Before it judges, the check makes sure that the runs belong together:

* Each run's power check passed in function mode at the typical corner, over the span that the bench's FIGURE
  lines give for its window.
* Each top run names exactly one partition report among its inputs, with the SHA-256 of its own window's partition
  run, and its note counts each partition with that run's figure. A copied run keeps its hash, so the path may
  differ.
* Each band was measured against a sign-off total equal to its level's sustained run, which ties it to the same
  layout and activity.

A missing or unreadable file, a failed power check or a band of another layout ends the check with 2. A missed target
or a broken pairing ends it with 1 and a ``FAIL`` line. The table goes to ``build/power/targets.txt``.

While a target is missed, its row stands in ``signoff/pending`` with the judged figure to two decimals, and the check
then prints the target as open and passes. The key carries no colon, so sign-off leaves the row to us:

.. code-block:: text

   power-event_partition-idle    judged 5.30 mW against 3.2 mW (4.056 mW and 1.248 mW to the band's upper edge)

A row whose figure differs from the judged one, or that stands for a target that is met, fails the check. The
sustained targets also need sign-off's own rows while they are missed (``event_partition:goals:power_mw``), and a
``--release`` run admits none.

``test-power-targets`` plants each case ``tests/cases/power_targets_*.txt`` into a set of runs, bands and open list
that meets every target by 0.1 mW, and requires the case's exit status and its ``expect:`` lines:

=================================== ================================================================ =========
Case                                Change to the set                                                Status
=================================== ================================================================ =========
``power_targets_base``              none                                                             0, pass
``power_targets_idle_over``         the partition's idle run at 3.05 mW, judged 3.35 mW with the     1
                                    band's 0.3 mW
``power_targets_missing_run``       the top's quarter window run removed                             2
``power_targets_other_partition``   the top's half window run counts the sustained partition run     1
``power_targets_pending_open``      the partition's quarter run over its target, with its row        0, open
``power_targets_pending_stale``     a row for a met target and a row with another figure             1
=================================== ================================================================ =========

On the revision C baseline's pairs and bands (``runs/power_analysis_c.rst``) the check fails on all eight targets:

========= ================ ================= ================ =================
Window    Partition, run   Partition, judged Block, run       Block, judged
          (mW)             (mW)              (mW)             (mW)
========= ================ ================= ================ =================
sustained 10.537           11.785            67.014           72.741
half      7.680            8.928             55.547           61.274
quarter   6.105            7.353             39.082           44.809
idle      4.056            5.304             24.121           29.848
========= ================ ================= ================ =================

``make power-table`` writes the power of two sets of paired runs by window, level (partition, the top's own logic,
block) and group (clock, sequential, combinational, macro, spares) as a reStructuredText table for a run record.
``POWER_BEFORE`` and ``POWER_BEFORE_ANALYSIS`` name the earlier set's runs and ``make power-analysis`` tables, and
the later set is the build's own. The spares come from the analysis tables, which must be of the same runs. Run
once for each lever against the step before it, the table gives that lever's saving on its own group.

Results
-------

The figures below are from ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of the release commit
508005b with an empty build folder (``runs/release.rst``, excerpts in ``signoff/reports/release_1_0/own_checks.txt``). The
clean run at commit 882b84c, before the strict antenna check joined, gave the same figures for the other six.

=============================== ==================================================================== ========
Check                           Figures                                                              Result
=============================== ==================================================================== ========
Cell audit, partition           17,500 approved cells, 1,018 tie, 37,158 fill in the routed DEF, 4   pass
                                SRAMs, none outside the list
Cell audit, top                 12,218 approved cells, 515 tie, 112,869 fill, 994 antenna in the     pass
                                routed DEF, 4 partitions and 2 SRAMs, none outside the list
Scan shift, partition           2 chains of 928 flops, 1,856 flops in all                            pass
Scan shift, top                 chains 0 to 7 of 1,179 or 1,180 flops (928 in the partition), chain  pass
                                8 of 328
Unknown outputs, RTL            651 link edges, 301 stubs and 19 replies on port 0, 282 stubs on     pass
                                port 1, no unknown valid or data
Unknown outputs, netlists       the same traffic and counts on the routed netlists                   pass
Flat timing, func slow          setup +1.323 ns, hold +0.264 ns                                      pass
Flat timing, func fast          setup +4.044 ns, hold +0.086 ns                                      pass
Flat timing, shift slow         setup +1.105 ns (``rst_core_n`` to a partition register, recovery),  pass
                                hold +0.264 ns
Flat timing, shift fast         setup +5.438 ns, hold +0.086 ns                                      pass
Partition utilization           52.92%                                                               pass
Channels                        20.16 um, all three                                                  pass
Outline                         3362.88 x 2101.68 um, 1.6001:1                                       pass
Static IR drop, partition       0.038% (0.454 mV at 8.69 mW)                                         pass
Static IR drop, top             0.038% (0.462 mV at 51.7 mW)                                         pass
Strict antenna, merged top      no marker, 853 s                                                     pass
=============================== ==================================================================== ========

The flat timing figures of that run come from the flow's extraction with the capacitance scaled. On sign-off's
netlists and parasitics of the same layout they move by 45 ps at most (setup +1.319, +4.054, +1.150 and +5.410 ns,
hold +0.269, +0.089, +0.270 and +0.089 ns, ``runs/correlation.rst``).

Two figures of the flat timing show what the levels alone don't. In ``shift`` the test mode takes ``rst_core_n``
straight to every register, through the top's reset tree and then the partition's, and that path is the worst
setup in the mode, against the bound of one core period. The top's own sign-off sees it only to the partition pin.
The clock insertion delay of ``clk_core`` at the slow corner is 3.835 to 4.605 ns flat (0.770 ns of skew with the
derates), where the top's own report reads 2.347 to 4.476 ns, because it takes the partition pins as sinks.
