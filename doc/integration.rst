Stub finder integration
=======================

The stub finder is one hard block for the chip, ``stub_finder``, 3,362.88 x 2,101.68 um on IHP SG13G2. It holds
four placements of the hardened partition ``event_partition`` (823.20 x 1,451.52 um) in a row under its north edge,
two FIFO SRAMs and the top logic in the strip below the row. Every signal pin is on the south edge. The chip places
the top only. The partition is handed off as well, because the top's netlist, parasitics and GDS refer to it by
name. Ports, formats and registers are in ``doc/interface.rst``, and the floorplan and budgets are derived in
``doc/plan.rst``.

Views
-----

``make handoff`` writes the views of both levels from the routed databases (``build/<level>/6_final.*``) into
``build/handoff/<level>/``. It also writes ``build/handoff/MANIFEST.txt``, which lists every file with its size and
SHA-256, the commit and whether the checkout differed from it, and the sign-off run of each level. The target
fails if a run did not pass or if any file that the run read has changed since.

Release 3.0.1 mends the core reset's path into the link domain (``runs/release_3_0_1.rst``): a ``rst_core_n``
pulse of any width now empties both sides of both FIFOs and of the reply queue (Resets below). The partition's
files are 3.0's byte for byte. The top's netlist, layout and views are new, and nothing changes at the pins, in the
timing budgets or in the register map (``revision`` still reads 0x0300). Its mean clock arrivals hold the published
figures within 37 ps (Clocks below), and the block draws 55.49 mW at full load and 14.67 mW idle (Power below).
The top's spare map holds one link cluster fewer, and chain 8 one flip-flop fewer (Test below).

Release 3.0 is revision C of both levels, built for power (``runs/release_3_0.rst``). Nothing changes at the pins:
the outlines, every pin shape and layer, the pin order, the supply straps and pins, the keep-outs, the chip's feed
points, the port budgets, the clocks and modes, and the function and register map (``revision`` reads 0x0300) are
those of release 2.1. Every view of both levels is new. What the chip sees of it:

* Power at the typical corner, from pairs of sign-off runs on the bench's four windows: 56.04 mW for the block at
  full load (67.01 mW in revision C's baseline), 44.72 mW at half load, 28.59 mW at a quarter and 15.10 mW idle,
  a partition 7.70, 4.91, 3.44 and 1.88 mW (Power below).
* The mean clock arrival at the top's registers holds the published figures within 27 ps at every corner (Clocks
  below), so the chip's balancing of its interface registers is unchanged.
* The hand-off constraints come one file a mode and corner, each naming sign-off's reference register of that
  corner (Constraints below).
* Every spare cluster has a clock gate, and the spare map names the gate of each spare flip-flop. A metal-only
  change that uses a spare flip-flop must also open its gate.

The figures below name the run that gave them. Those of release 3.0.1 come from its clean release run at b371aad
and the paired power runs on its layouts (``runs/release_3_0_1.rst``). Those of release 3.0 come from its clean
release run at 4c44990 and
the paired power runs on its layouts (``runs/release_3_0.rst``), the baseline's from ``runs/revision_c_baseline.rst``
(commits 12538a0 and 1cc4712, same GDS and figures).

Release 2.0 changes nothing at the pins. The outlines, every pin shape and layer, the pin order, the supply straps
and pins, the keep-outs and the chip's feed points are those of releases 1.0 and 1.1, and both levels keep their
cell and file names. What changed is inside both levels, so every view of both is new: the stub class filter is
part of the top's netlist (its function and registers are release 1.1's), both levels carry spare cells and their
map, the scan chains are longer by the spare flip-flops (``Test`` below), and the partition's timing models, which
the top was built and signed off with, come from the partition's sign-off parasitics. The port budgets are met as
before (``check-liberty-ports``).

Release 2.1 is handed off beside release 2.0, with the change's top over the unchanged partition in
``build/handoff/release_2_1/`` (``make handoff``). Nothing changes at the pins, in the outline, the supply straps or
the timing budgets, and the partition's files are 2.0's byte for byte. Two registers join the map, ``revision``
(0x4E, reads 0x0201) and ``clear_counters`` (0x4F, ``doc/interface.rst``). The change is made in the metal layers
alone: every cell, fill included, keeps its 2.0 master and place. Eight mask layers change, Metal2 to Metal5 and
Via1 to Via4. Metal1, TopVia1 and TopMetal1 keep 2.0's shapes, as do all the layers below Metal1. The top's
netlist, parasitics, timing models and constraints are new, and its spare map marks the 23 cells that the change
used with their new nets::

    spare_core_20_nor2_2_0 ... used A=_00727_,B=eco_match_4f_n,Y=eco_clear_all

A used cell is no longer in reserve, and the three clusters that lost cells (``spare_core_06``, ``19`` and ``20``)
no longer count as whole.

Release 1.1 was handed off beside release 1.0, with the ECO's top over the unchanged partition in
``build/handoff/release_1_1/``, at its commit (32bde64).

================== ================================ ==============================================================
View               File                             Contents
================== ================================ ==============================================================
GDS                ``<level>.gds``                  the layout with the kit's cells and SRAMs merged in, and at the
                                                    top the partition's own GDS under each instance
LEF abstract       ``<level>.lef``                  outline, pins with antenna data, and blockages
Timing models      ``<level>_<corner>.lib``         one Liberty cell a corner
Netlist            ``<level>.v``                    the final netlist without fill, decap and antenna cells
Physical netlist   ``<level>_physical.v``           every placed cell, with the supply connections, for LVS
Parasitics         ``<level>_<corner>.spef``        extraction of the routed wires
Constraints        ``<level>_func_<corner>.sdc``,   each mode's constraints standing alone, one file
                   ``<level>_shift_<corner>.sdc``   a corner
Spare-cell map     ``<level>_spares.txt``           every spare cell with its cluster, clock domain, cell, place
                                                    and orientation, and the clock gate of each spare flip-flop
================== ================================ ==============================================================

Each level carries clusters of spare cells for a fix in the metal layers alone (``doc/plan.rst``, spare cells). The
map gives one line a cell, from the routed DEF, as in these lines of the top's map::

    spare_core_00 clk_core spare_core_00_nand2_2_0 sg13g2_nand2_2 341.280 287.280 FS -
    spare_core_00 clk_core spare_core_00_sdfrbp_1_1 sg13g2_sdfrbp_1 326.400 279.720 FS spare_core_00_slgcp_1_0

The place is the lower left corner in um, and the last field names the clock gate that serves a spare flip-flop
(``-`` for the other cells). The gates' inputs are tied low and their outputs are open. The two ``sdfrbp_1`` of a
cluster are on their domain's reset and scan chain with D tied low, and take their clock from the cluster's
``slgcp_1``, which is on the domain's clock. The gate's enable is held low by the first flip-flop
(``spare_core_00_sdfrbp_1_0``), and ``scan_en`` opens it for shift, so the spare flip-flops shift with their chain
and stay still in function mode. A fix that uses a spare flip-flop rewires its D and Q and moves the gate's enable
onto the output of one of the cluster's inverters, whose input is tied low. In release 3.0.1 the partition's map holds 15 clusters
of 23 cells and the top's 33 of 22 (25 on ``clk_core``, 8 on ``clk_link``; 34 with 9 on ``clk_link`` in 3.0). The spares are part of the netlists and
the timing models (the logical netlist leaves out their diodes, as it does every diode), and the chip needs to do
nothing with them. ``make handoff`` writes the map only if ``check-spares`` passes on that level.

The corners are those of the layout and of sign-off:

======== ================================ ==================================
Corner   Standard cells                   SRAMs
======== ================================ ==================================
slow     ``slow_1p08V_125C``              ``slow_1p08V_125C``
typ      ``typ_1p20V_25C``                ``typ_1p20V_25C``
fast     ``fast_1p32V_m40C``              ``fast_1p32V_m55C``
======== ================================ ==================================

The netlist without physical cells drops the cells whose LEF class is a spacer, antenna cell, well tap or end cap,
and the session stops unless these are exactly the fill, decap and antenna cells of ``build/cells/physical.txt``.
Tie cells drive constants and stay in both netlists.

Parasitics
~~~~~~~~~~

The SPEF files are the sign-off run's own extraction of each level, with the kit's extraction rules and its via
resistances, which the block was timed with. The rules hold one nominal model, so the three files carry the same
values and differ in their capacitance unit: the slow file scales capacitance by 1.12 and the fast one by 0.88.
Resistance is not scaled.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own, which reads the routed database, propagates the clocks and
reads a copy of the functional constraints without their ``set_driving_cell`` lines, because a driving cell would be
counted into every arc of the model. ``write_timing_model`` then writes the cell. The partition's models come from
``flow/abstract.tcl`` and are the ones the top is built and signed off with. Their session reads sign-off's
parasitics of its corner, from a sign-off run of the partition, and the cell Liberty that sign-off reads. The
partition's delay tables stay at nominal values, because the top's constraints derate every instance, the
partitions included, and the model writer derates the setup and hold checks as it writes them.

The top's models come from ``flow/handoff_views.tcl`` and are timed as sign-off times the top. The session reads the
handed-off SPEF of its corner, the partition's model of that corner for the four instances, and the cell Liberty
that sign-off reads, which is the flow platform's copy (``flow/handoff_common.tcl``). That copy is revision 0.1.3
of the kit's library. The kit's own file, revision 0.1.4, gives each input pin a capacitance range whose upper end
the timer takes on max paths, so it makes the long port paths about 0.1 ns slower than sign-off sees them. The model
writer derates the setup and hold checks but writes the delays from a clock pin to an output, and the clock tree
delays, at nominal values. The session therefore scales every delay table of the written cell by the constraints'
derates, 0.95 in the groups that hold early times and 1.05 in the others. Transition tables and checks stay as
written, and the library's header records the scaling.

The top's hand-off models therefore carry the 5% derate in their delay tables. The chip must not derate them
again: a derate on the ``stub_finder`` instance would count it twice, and a 3 ns output arc would then read about
0.16 ns late.

In the top's model each clock pin has its own clock tree delay, pulse width and minimum period, and every data pin
is timed against exactly one clock:

================================================================ ===========================================
Pins                                                             Timed against
================================================================ ===========================================
``cluster_in[63:0]``, ``scan_in[7:0]``, ``scan_out[7:0]``         ``clk_core``
``rst_core_n``                                                   ``clk_core``, setup only
``stub0_*``, ``stub1_*``, ``scan_in[8]``, ``scan_out[8]``        ``clk_link``
``rst_link_n``                                                   ``clk_link``, setup only
``scan_en``, ``test_mode``                                       nothing
================================================================ ===========================================

================================ ============= ============= =============
Figure of the model (ns)         slow          typ           fast
================================ ============= ============= =============
``clk_core`` clock tree delay    3.754..4.509  2.329..2.770  1.551..1.842
``clk_core`` minimum period      5.253         3.356         2.270
``clk_link`` clock tree delay    1.353..1.549  0.848..0.976  0.570..0.666
``clk_link`` minimum period      8.040         4.920         3.163
Partition's minimum period       6.967         4.268         2.916
================================ ============= ============= =============

The tree delays are the first entries of the tables, at an input slew of 0, with the early derate on the shortest
and the late one on the longest. What the top's model leaves out:

* Timing inside the partitions. The top's minimum period of ``clk_core`` (5.253 ns at the slow corner) is shorter
  than the partition's own, so the limit of 6.967 ns is only in ``event_partition_<corner>.lib``.
* Any relation between ``clk_core`` and ``clk_link``. The crossings lie inside the block, and the model has no arc
  from one clock to the other and no arc from an input to an output.
* Path exceptions that name an end point or a point on the way. The model writer drops them and warns, so the
  crossing bounds and the hold exceptions between the clocks are not in the model, and a pin path that ran under
  one of them is timed as an ordinary path there, which may be tighter than sign-off.
* Removal at the reset pins, since the constraints take hold off them.
* Scan shift. ``scan_en`` and ``test_mode`` are held at 0 in the functional mode, so they have no arcs, and the
  shift mode has no model. It must be timed on the netlist with ``<level>_shift.sdc``.
* Power. The models carry no leakage or internal power.
* The reference registers of the port budgets. Each budget counts from a register inside the block (see Clocks),
  so a timing run on the model must move it to the clock pin by that register's arrival, as below.

The partition's models keep their delay tables at nominal values, and the top's sign-off derates them once with
every other instance. ``make check-partition-ports`` times them in a wrapper with the top's derates and the
partition's port budgets and holds each port group within 50 ps of the partition's own sign-off, and ``make
check-correlation`` compares flat timing through the partitions' netlists with the top's sign-off
(``doc/signoff.rst``).

Port timing through the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty-ports`` times the top's model in a wrapper that holds the one cell and has the block's own
port names (``scripts/liberty_port_timing.tcl``, one session a corner). The session sets both clocks with their
periods and uncertainties, drives them with ``sg13g2_buf_8``, drives every other input with ``sg13g2_buf_2``, loads
every output with 20 fF and holds ``scan_en`` and ``test_mode`` at 0. The port budgets are those of Clocks, below,
moved from the reference register to the clock pin. An input delay gains the register's late arrival for setup
and its early arrival for hold, and an output delay loses the same. For ``cluster_in`` at the slow corner the
input delay for setup is 3.3 + 4.403 = 7.703 ns after the edge at ``clk_core``, and at the fast corner the one for
hold is 0 + 1.618 = 1.618 ns. The arrivals come from the hand-off's clock report
(``build/stub_finder/handoff/func_clock.rpt``), on the handed-off parasitics. That report gives the arrival at each
corner's own reference register (Constraints, below). In release 2.0 one register served every corner:

============ ======================================= =============== =============== ===============
Clock        Reference register                      slow (ns)       typ (ns)        fast (ns)
============ ======================================= =============== =============== ===============
``clk_core`` ``u_fifo0.u_ram.u_macro/A_CLK``         3.983..4.403    2.448..2.706    1.618..1.788
``clk_link`` ``u_port0.u_data.q[20]$_DFF_PP0_/CLK``  1.403..1.551    0.881..0.974    0.599..0.662
============ ======================================= =============== =============== ===============

Setup is read at the slow corner and hold at the fast one. Sign-off lists only the worst path to each end point
(``timing/func/<corner>/sta.tsv`` of the release run, ``slack`` lines): an output by its end point and an input by
its start point, so an input's own worst path has no line wherever it ends at a register whose worst path starts
elsewhere. The check therefore also runs a timing session of sign-off's netlists and parasitics with the partitions
as models, as sign-off times the top (``scripts/flat_timing.tcl`` with ``PORT_SLACKS``), which gives each port's
own worst path. A port's reference is sign-off's line, or the session's figure where that is more than 5 ps worse
(the path is then another than the line's, marked ``*`` in the table); a session that reads a port more than
50 ps later than sign-off's line fails. A hidden path must be one that sign-off's list can hide, so the check also
fails on a session figure below an output's line, which is the output's own worst path, or below sign-off's line at
the end point where an input's path ends. A session that reads a port early then cannot carry a model fault
through. Each port is held to its reference within 50 ps, and each group's worst as well, and a port without a path
on either side fails. On release 1.0's layout (508005b, ``runs/liberty_ports.rst``),
before the session was added, the model gave:

================= ============ ============ ========= ============ ============ =========
Ports             Model setup  Sign-off     Diff.     Model hold   Sign-off     Diff.
                  slow (ns)    setup (ns)   (ps)      fast (ns)    hold (ns)    (ps)
================= ============ ============ ========= ============ ============ =========
``cluster_in``    2.9517       2.9532       -1        0.1461       0.1508       -5
``stub*_ready``   4.1924       4.1867       +6        0.1651       0.1643       +1
``stub*_data``    5.2674       5.2726       -5        0.1733       0.1735       0
``stub*_valid``   5.5905       5.5957       -5        0.1826       0.1829       0
``scan_in[7:0]``  3.8237       3.8264       -3        0.1722       0.1732       -1
``scan_in[8]``    8.6959       8.6892       +7        0.2860       0.2809       +5
``scan_out[7:0]`` 4.3034       4.3047       -1        0.3687       0.3644       +4
``scan_out[8]``   8.6394       8.6447       -5        0.4301       0.4303       0
================= ============ ============ ========= ============ ============ =========

Sign-off picks its own reference register at each corner, and in release 2.0 its arrival differed from the one
above by 6 ps at most. The hand-off now names sign-off's register of each corner, and on revision C's baseline the
model is within 4 ps of sign-off in every group and within 11.3 ps on every port (``runs/liberty_ports.rst``).
``make test-liberty-ports`` shows the check failing on a slow model whose setup check at ``stub0_ready`` is 0.3 ns
longer (not the group's worst port), on a fast model whose hold check at ``stub0_ready`` is 80 ps longer (a port
whose worst path sign-off hides), on a fast model without the arcs to ``stub0_valid``, and on two model faults that
the timing session reads early by the same amount (``tests/cases/liberty_ports_*.txt``, the last two also in
``make test-liberty-ports-early``). The check does not cover the resets, whose paths sign-off bounds by a maximum delay that ignores clock latency, the
typical corner, setup at the fast corner and hold at the slow one, or the shift mode. Before the session was added
the check held only each group's worst port to sign-off's lines. On the revision C baseline that failed by 57 ps on
``stub*_ready`` hold: the model's 0.1557 ns at ``stub0_ready`` is that port's path into the ``B_MEN`` pin of the
FIFO macro, where sign-off lists a worse path from ``u_fifo0.buffered[1]`` (0.1088 ns), so sign-off's own line for
``stub0_ready`` read 0.2486 ns and the group's 0.2128 ns at ``stub1_ready``. The session finds 0.1557 ns from that
port. The runs are recorded in ``runs/liberty_ports.rst``.

Abstracts
~~~~~~~~~

Both abstracts come from ``write_abstract_lef -bloat_occupied_layers``, the partition's in ``flow/abstract.tcl``
and the top's in the slow session of ``flow/handoff_views.tcl``. Each blocks Metal1 to TopMetal1 over its whole
outline, so only TopMetal2 is free over the block. The signal pins are Metal4 rectangles of 0.20 x 0.72 um on the
south edge. The supply pins of the top are its TopMetal1 straps over the whole height of the block. Over the
partitions they lie exactly on the partitions' own straps (see Power).

Constraints
~~~~~~~~~~~

``<level>_<mode>_<corner>.sdc`` holds the constraints of sign-off (``constraints/``) for one mode and corner, with
the ports file copied in where each mode sources it. The port budgets of the originals ask a helper of the sign-off
command for the register nearest the mean clock arrival at the level's own registers. Sign-off times each mode and
corner in a session of its own and picks a register for each corner. The handed-off files name that register in
place of the helper's call. The hand-off reads sign-off's picks from its timing facts
(``timing/<mode>/<corner>/sta.tsv`` of the level's run, ``reference`` lines), and its own session of all three
corners (``flow/handoff_sdc.tcl``) refuses a register that is not one of the level's own, or that lies more than
2 ps farther from the mean arrival there than that session's own nearest register. On the baseline they lie within
0.2 ps of the mean. A chip timer that reads several corners in one session takes each corner's file for its
scenario.

A second session reads each standalone file, and ``make handoff`` fails unless the constraints that the timer then
holds are the original's with every budget counting from sign-off's register of that mode and corner
(``scripts/resolve_sdc.py check``, ``build/<level>/handoff/<mode>_<corner>_standalone.txt``). ``make
test-handoff-sdc`` gives the top's fast file of the function mode the slow corner's registers, as the hand-off did
while it named one register for all corners, and the check names both clocks' budgets. The baseline's registers:

=================== ============ ====== ====================================
Level               Clock        Corner Reference register (clock pin)
=================== ============ ====== ====================================
``stub_finder``     ``clk_core`` slow   ``u_config.delay_stage[1][6]``
\                   \            typ    ``u_merge0.u_write_data.q[18]``
\                   \            fast   ``u_merge1.u_write_data.q[6]``
``stub_finder``     ``clk_link`` slow   ``u_reply_queue.read_pointer[0]``
\                   \            typ    ``u_port0.u_data.q[23]``
\                   \            fast   ``u_port1.u_data.q[11]``
``event_partition`` ``clk_core`` slow   ``u_cluster_store.u_voted.q[56]``
\                   \            typ    ``u_cluster_store.u_voted.q[88]``
\                   \            fast   ``u_cluster_store.u_voted.q[45]``
=================== ============ ====== ====================================

Both modes pick the same registers. The names carry the synthesis suffix (``$_DFF_PP0_``, ``$_DFFE_PP0P_``) in the
files.

Pin order
---------

The pins stand west to east in the readout core's order (``doc/plan.rst``, pin plan). Stub port 1 comes first
(data 31 down to 0, valid, ready), then ``clk_link`` and ``rst_link_n``, stub port 0, ``clk_core`` and
``rst_core_n``, ``cluster_in[63]`` down to ``cluster_in[0]`` and the test pins. The pitch is 19.20 um, with 38.40 um
between groups (``flow/stub_finder/settings.tcl``). ``make pin-table`` writes the table below from the routed DEF
and fails, naming the first pin out of order, if the order differs or a pin is off the south edge.
``make test-pin-table`` shows it failing on ``tests/cases/pin_order_swapped.def``.

.. include:: pin_table.rst

Clocks
------

================ ============================ ============ ================= ===============
Clock            Function mode                Shift mode   Setup uncertainty Hold uncertainty
================ ============================ ============ ================= ===============
``clk_core``     8.3167 ns (120.24 MHz)       40.0 ns      0.25 ns           0.05 ns
``clk_link``     12.475 ns (80.16 MHz)        40.0 ns      0.375 ns          0.05 ns
================ ============================ ============ ================= ===============

The two clocks are asynchronous in the function mode. In shift mode both pins carry the tester's scan clock. The
chip must supply each clock within these uncertainties, with a driver as strong as ``sg13g2_buf_8`` and a slew of
at most 0.75 ns, which are the constraints' assumptions.

The table gives the rising edge's insertion delay, early to late with the 5% derates, and the mean at the
registers. The figures come from the constraints session of ``make handoff`` on the handed-off parasitics of
release 2.0, with the cell Liberty that sign-off reads (``build/stub_finder/handoff/func_clock.rpt`` and
``build/event_partition/handoff/func_clock.rpt``). Release 2.1 changes no clock net, and its sign-off gives the same
mean arrivals.

=================================================== ========================== ==========================
Insertion delay (ns)                                slow                       fast
=================================================== ========================== ==========================
``clk_core`` at the top's 2,114 registers           3.611..4.312, mean 3.937   1.477..1.778, mean 1.642
``clk_core`` at the earliest partition clock pin    2.053                      0.855
``clk_core`` inside a partition, from its pin       1.470..1.915, mean 1.636   0.583..0.840, mean 0.658
``clk_link`` at the top's 332 registers             1.104..1.285, mean 1.195   0.467..0.542, mean 0.506
=================================================== ========================== ==========================

In revision C's baseline the means were 4.056 ns slow and 1.679 ns fast for ``clk_core`` and 1.907 and 0.791 ns
for ``clk_link``, up to 712 ps later than the table (``runs/revision_c_baseline.rst``). Release 3.0 builds the
top's trunks by script and places the delay that balances the top's registers against the partitions in one chain
of delay cells (``doc/plan.rst``, clock trunks of the top). Its sign-off means are:

============ ================== ================== ==================
Clock        slow (ns)          typ (ns)           fast (ns)
============ ================== ================== ==================
``clk_core`` 3.942 (+6 ps)      2.467 (+24 ps)     1.656 (+14 ps)
``clk_link`` 1.169 (-26 ps)     0.727 (-22 ps)     0.479 (-27 ps)
============ ================== ================== ==================

Release 3.0.1's top is laid out anew, with the same trunks and aims that carry sign-off's offset for both clocks.
Its sign-off means are:

============ ================== ================== ==================
Clock        slow (ns)          typ (ns)           fast (ns)
============ ================== ================== ==================
``clk_core`` 3.933 (-4 ps)      2.461 (+18 ps)     1.652 (+10 ps)
``clk_link`` 1.232 (+37 ps)     0.764 (+15 ps)     0.501 (-5 ps)
============ ================== ================== ==================

Each is within the 50 ps that ``check-clock-arrival`` holds, so nothing changes at the pins. Inside a partition the
tree now takes 1.87 ns from the pin on average at the slow corner (1.64 ns before), and the trunk reaches the
partitions' pins that much earlier.

The top's tree delivers each partition's clock pin early by the partition's own insertion delay. Timed flat
through the partitions' netlists, the registers of the whole block see ``clk_core`` at 3.587 to 4.560 ns at the
slow corner in release 3.0 (``check-targets``; 3.497 to 4.313 ns in releases 2.0 and 2.1, whose sign-off means were the
table's: 3.938 ns for ``clk_core`` and 1.195 ns for ``clk_link`` at the slow corner, 1.642 and 0.506 ns at the fast
corner).

The port budgets are not referenced to the clock pin. Each is referenced to the clock pin of the top's own register
nearest the mean arrival of its clock at each corner, which sign-off picks and each corner's standalone SDC names
(Constraints, above). In release 2.0 the files named one register for all corners (``clk_core`` at
``u_merge1.u_first_queue.u_entry.q[14]$_DFF_PP0_/CLK``, ``clk_link`` at
``u_fifo0.g_buffer[1].u_entry.q[18]$_DFF_PP0_/CLK``). An input delay of 3.3 ns on ``cluster_in`` therefore means that the data
must arrive no later than 3.3 ns and no earlier than 0 ns after the clock edge reaches the block's registers, which
at the slow corner is about 3.94 ns after it reaches the pin. The chip's clock tree must balance its interface
registers against that mean arrival. The clock report also gives the early and late arrival of each reference
register at every corner, which a timing run on the top's model adds to the budgets (Port timing through the
model, above).

An output budget counts from the reference register's arrival on the data path's side, late for setup and early
for hold, as sign-off reads it. A timer that keeps the reference pin of the standalone SDC reads it on the capture
side, early for setup and late for hold, and credits the clock path that the register shares with the launching
one, which reads up to 0.33 ns less slack at the slow corner. Both readings must meet every output's budget, and
``make check-correlation`` fails otherwise (``runs/correlation.rst``). On the baseline the tightest is the capture
side's hold on ``stub*_data`` at the fast corner, 0.0898 ns against 0.1577 ns on the data path's side.

=============================================== ============ ================= =====================
Pins                                            Clock        Outside, max (ns) Outside, min (ns)
=============================================== ============ ================= =====================
``cluster_in[63:0]``                            ``clk_core`` 3.3 (input)       0.0
``stub0_ready``, ``stub1_ready``                ``clk_link`` 5.0 (input)       0.0
``stub*_data``, ``stub*_valid``                 ``clk_link`` 5.6 (output)      0.0
``scan_in[7:0]``, ``scan_out[7:0]``             ``clk_core`` 2.0               0.0
``scan_in[8]``, ``scan_out[8]``                 ``clk_link`` 2.0               0.0
=============================================== ============ ================= =====================

Inputs are driven by ``sg13g2_buf_2`` and every output sees 20 fF in the constraints.

Resets
------

Each reset is active low, asserts asynchronously and is released through a two-stage synchronizer in its own
domain. Each domain's synchronized reset is synchronized again into the other domain, and the core reset enters
the link domain through a flip-flop that ``rst_core_n`` clears at once, so either pin, at any width, empties both
sides of the FIFOs and the reply queue (``rtl/stub_finder.sv``). The chip may release a reset at any time
relative to the clocks. In shift mode ``test_mode`` takes the pins straight to the registers, and the tester holds
them steady while it shifts.

============================== ==================================================================================
Event                          Behaviour
============================== ==================================================================================
``rst_core_n`` falls           The receiver ignores ``cluster_in``, registers and counters return to their reset
                               values and every crossing in flight is lost. Both FIFOs and the reply queue are
                               emptied, whatever the pulse's width. ``stub0_valid`` and ``stub1_valid`` fall at the
                               second or third link edge.
``rst_core_n`` rises           The core logic is released two core edges later, and each partition two edges after
                               that through its own two stages (``rtl/event_partition.sv``). The receiver looks for
                               the first start at once, and configuration packets are executed from slot 0 on. The
                               link side is released at the third or fourth link edge after the core logic.
Partitions ready               Each partition clears its vote memories and then raises ``ready``. Counting the
                               first rising edge of ``clk_core`` at which ``rst_core_n`` is high as edge 1, the
                               partitions are ready for every slot whose first word is sampled at edge 261 or later.
First admitted cluster slot    The first slot whose number is a multiple of 4 and whose first word is sampled at
                               edge 261 or later (``rtl/cluster_receiver.sv``). Good cluster slots before it count
                               in ``count_lost`` and produce no stubs.
``rst_link_n`` falls           Both ports hold valid low, and both FIFOs and the reply queue are emptied. The core
                               keeps running. Stubs that meet a held FIFO count in its drop counter, and replies
                               that meet the held queue count as overruns.
``rst_link_n`` rises           The ports are released two link edges later and the FIFO write sides two core edges
                               after that. A ready in the first link cycle after the release finds valid low.
First accepted stub word       A stub becomes valid at its port no earlier than five link periods after its FIFO
                               write, and is taken at the first rising ``clk_link`` edge with valid and ready high.
============================== ==================================================================================

The behaviour is specified in ``doc/interface.rst`` (resets, admission after reset, latency).

Power
-----

Both levels have one supply pair, ``VDD`` and ``VSS``. Metal1 rails of 0.44 um feed the rows, and TopMetal1 straps
of 2.20 um at a pitch of 70.28 um for each net carry the supply (``flow/power_grid.tcl``,
``flow/*/settings.tcl``). The pitch is a twelfth of the partition's pitch in the row, (823.20 + 20.16) / 12, so the
top's straps run on into those of every partition at the row's south edge. Seen from the top's west edge, the first
``VSS`` strap is centred at x = 27.17 um and the first ``VDD`` strap at x = 62.31 um (pin table above). Metal5
straps of 2.00 um at 20 um carry the supply over the SRAMs, whose pins run north-south on Metal4.

The top carries every partition strap as a strap and a pin of its own, drawn on the partition's strap, so the
straps are supply pins of the top's abstract over the whole height of the block (``flow/power_grid.tcl``). The chip
feeds them from TopMetal2 straps that run east-west across the whole block, with TopVia2 cuts wherever such a strap
crosses a strap of its own net. The drop analysis of both levels assumes this grid:

======================================= ============================================================
Chip TopMetal2 grid over the block      Requirement
======================================= ============================================================
Direction                               east-west, across the whole width of the block
Pitch of the straps of each net         at most 720 um
Width of a strap                        at least 6 um
Phase                                   any, for each net on its own
Vias                                    TopVia2 at every crossing with a strap of the same net, as
                                        many cuts as fit (three with a 6 um strap)
======================================= ============================================================

At this pitch every partition strap meets two chip straps of its net whatever the phase. At 6 um a chip strap loses
about 15 mV across the middle of the block when it is fed from both edges. That drop is the chip's, like the drop up
to the block's edges and in the TopVia2 cuts, and none of them is in the figures below. ``doc/plan.rst`` (power)
derives both values.

The power comes from sign-off's power check on the workload run (``test=workload``, function mode, typical
corner), with activity from a simulation without cell delays, so glitch power is left out. The top's figure counts
each partition with the power of the partition's own run. The currents are the power over the typical corner's
1.20 V. Release 2.0's release run (b756318, also 2.1's at d569250) took the whole run of 45,625.7 ns. Revision C's
baseline run (12538a0, and 1cc4712 with the same figures) and release 3.0 take the bench's sustained window,
36,002.0 to 48,376.3 ns, where both FIFOs are full. ``runs/power_analysis_c.rst`` gives the baseline's other
windows and ``runs/release_3_0.rst`` those of release 3.0:

==================================== ============= ============ ============= ============ ============= ============
Part                                 2.0 and 2.1,  Current (mA) Baseline,     Current (mA) 3.0,          Current (mA)
                                     whole run                  sustained                  sustained
                                     (mW)                       (mW)                       (mW)
==================================== ============= ============ ============= ============ ============= ============
one ``event_partition``              7.98          6.65         10.54         8.78         7.70          6.41
four partitions                      31.93         26.61        42.15         35.12        30.78         25.65
top logic and FIFOs                  18.74         15.61        24.87         20.72        25.26          21.05
of which the FIFO SRAMs              not published              10.49         8.74         10.49          8.74
whole block                          50.67         42.22        67.01         55.85        56.04          46.70
==================================== ============= ============ ============= ============ ============= ============

Release 3.0 draws 44.72 mW at half load, 28.59 mW at a quarter and 15.10 mW idle, a partition 4.91, 3.44
and 1.88 mW. Release 3.0.1's top, with the same partition runs, draws 55.49 mW for the block at full load (top logic
and FIFOs 24.71 mW, 20.59 mA), 44.21 mW at half load, 28.13 mW at a quarter and 14.67 mW idle.

The static drop of each level is analysed with its supplies fed only at the TopVia2 cuts of the grid above, at the
phase that leaves the longest strap end at the south edge fed from one side (``signoff/<level>.sources.toml``). At
the north edge it came out lower at both levels. A grid at twice the pitch shows the margin (``runs/ir_sources.rst``):

=================== ====== ===================== ===================== ==========
Level               Rail   720 um                1,440 um              Limit
=================== ====== ===================== ===================== ==========
``event_partition`` VDD    0.141% (1.69 mV)      0.438% (5.25 mV)      1.25%
``event_partition`` VSS    0.128% (1.54 mV)      0.391% (4.69 mV)      1.25%
``stub_finder``     VDD    0.187% (2.25 mV)      0.214% (2.57 mV)      1.25%
``stub_finder``     VSS    0.197% (2.36 mV)      0.219% (2.62 mV)      1.25%
=================== ====== ===================== ===================== ==========

The release runs fed every TopMetal1 strap over its whole length and read 0.038% and 0.039%. At 720 um no supply
segment or via carries more than 12% of the technology LEF's DC limit (``make check-current-density``). The worst is
a cell's own 0.26 um supply pin on Metal1, the TopMetal1 straps stay under 2% and every via under 3%. At 1,440 um
these become 12%, 3.1% and 4.2%.

Test
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq``, the spares ``sg13g2_sdfrbp_1``) on one of the chains below,
which the layout stitched by location (``build/<level>/scan_chains.txt``). No chain crosses a clock domain.

========= ============ ======================================== ==============
Chain     Clock        Path from ``scan_in`` to ``scan_out``    Flip-flops
========= ============ ======================================== ==============
0, 1      ``clk_core`` ``u_partition0`` chain 0 or 1, then top  946 + 264
2, 3      ``clk_core`` ``u_partition1`` chain 0 or 1, then top  946 + 263 or 264
4, 5      ``clk_core`` ``u_partition2`` chain 0 or 1, then top  946 + 264
6, 7      ``clk_core`` ``u_partition3`` chain 0 or 1, then top  946 + 264
8         ``clk_link`` top link domain                          345
========= ============ ======================================== ==============

The counts are those of release 3.0.1's release run (``runs/release_3_0_1.rst``), with the spare flip-flops in the
chains of their domain: 30 in each partition (15 a chain, from 15 clusters of 2), 50 in the top's core parts of
chains 0 to 7 and 16 in chain 8. Release 3.0 had 346 in chain 8, with 18 spare flip-flops and no catch flip-flop. Release 2.0 had 940 flip-flops a partition chain, 264 or 265 in the top's parts and 332 in chain 8, and releases 1.0
and 1.1 had 928 a partition chain and 251 to 275 in the top's parts.

``scan_en`` selects the scan data of every flip-flop and enables every clock gate (``sg13g2_slgcp_1``), so that
each register is clocked while it shifts. ``test_mode`` bypasses every reset synchronizer, the top's four and each
partition's own, so that the tester controls the resets directly. In shift mode both are 1 and both clock pins
carry the 25 MHz scan clock (``constraints/stub_finder_shift.sdc``). In the function mode both must be held at 0.
The shift mode is constrained and signed off. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 has no
constraints, and no test patterns have been generated.

Routing and keep-outs
---------------------

========================= ================================== ==================================
                          ``event_partition``                ``stub_finder``
========================= ================================== ==================================
Signal routing            Metal2 to Metal5                   Metal2 to TopMetal1
Clock routing             Metal3 to Metal5                   Metal3 to TopMetal1
Supply                    Metal1, Metal5, TopMetal1          Metal1, Metal5, TopMetal1
Signal wire on TopMetal1  0 um                               25,427 um
Blocked in the abstract   Metal1 to TopMetal1, whole outline Metal1 to TopMetal1, whole outline
========================= ================================== ==================================

The layer ranges are those of ``flow/<level>/settings.tcl`` and the wire lengths those of sign-off's routing check.
Neither level routes on TopMetal2, which the chip may use over the whole block. The chip must not route on
TopMetal1 or below inside the outline. Inside the top the partitions keep a halo of 10.08 um and the SRAMs one of
4.0 um, and the rows stop 4.80 um inside the east and west edges and 3.78 um inside the north and south edges. The
views define no halo around the block for the chip's placement.

Cell audit
----------

Both levels use only the approved cells of the installed slow-corner Liberty. ``scripts/approved_cells.py`` reads
the library at build time and excludes cells by what the Liberty says of them, not by name, and it fails if its
rules and its own table of excluded cell families disagree (``make test-cells`` shows this on a library with an
unlisted four-input cell). Of the 84 cells of ``sg13g2_stdcell_slow_1p08V_125C.lib``, 60 are approved:

=============================== ================================================================================
Rule                            Cells it excludes
=============================== ================================================================================
combinational, 4 inputs or more ``a221oi_1``, ``a22oi_1``, ``and4_1``, ``and4_2``, ``mux4_1``, ``nand4_1``,
                                ``nor4_1``, ``nor4_2``, ``or4_1``, ``or4_2``
drive strength 16               ``buf_16``, ``inv_16``
latch                           ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``
three-state driver              ``ebufn_2``, ``ebufn_4``, ``ebufn_8``, ``einvn_2``, ``einvn_4``, ``einvn_8``
bus holder                      ``sighold``
=============================== ================================================================================

The excluded cells are the don't-use list of synthesis and of every layout step. ``check-audit`` then holds each
level's final netlist and routed DEF to the approved list, with the design's macros and the fill, tap, decap and
antenna cells aside, and fails on any other instance (``make test-audit`` shows it naming excluded cells).
In the release run (``runs/release.rst``) the audit found no cell outside the list:

=================== =========================== ===============================================================
Level               File                        Instances
=================== =========================== ===============================================================
``event_partition`` routed DEF                  17,500 approved, 1,018 tie, 37,158 fill, 4 SRAMs
``stub_finder``     routed DEF                  12,218 approved, 515 tie, 112,869 fill, 994 antenna,
                                                2 SRAMs, 4 partitions
both                final netlists              the same cells without fill
=================== =========================== ===============================================================

What was checked and what was not
---------------------------------

=============================================== ==================================================================
Item                                            State
=============================================== ==================================================================
Sign-off of both levels                         SIGNOFF PASS in the release runs (``signoff run --release``) of
                                                both levels and of release 2.1's top at d569250
                                                (``runs/release_2_1.rst``), and of both levels of revision C's
                                                baseline at 1cc4712 (``runs/revision_c_baseline.rst``), each
                                                inside ``make signoff`` from a clean checkout. The release
                                                manifests confirm that the runs read the handed-off layouts.
Own checks                                      all twelve pass in the same runs: cell audit, scan shift,
                                                four-state outputs on RTL and netlists, flat timing, targets,
                                                strict antenna, current density, partition ports, correlation,
                                                spares and views (``doc/signoff.rst``)
Top's DRC with the kit's extra rules            clean, in a run of its own on the same top GDS
                                                (``runs/release.rst``); the release runs use the main rules;
                                                clean on both levels of the baseline at 1cc4712
                                                (``runs/revision_c_baseline.rst``)
Cell audit                                      no cell outside the approved list in either level's final
                                                netlist and routed DEF
Standalone constraints                          each corner's file read back into the constraints of the
                                                original with every budget at sign-off's register of that
                                                mode and corner, both levels and modes
Netlists                                        physical cells counted in and out against the database
Pin order                                       checked against the plan (``make pin-table``)
Top's timing model                              release 2.1: ports timed through it at the slow and fast corners
                                                within 11 ps of sign-off's port paths (``make
                                                check-liberty-ports``, ``runs/release_2_1.rst``); baseline at
                                                1cc4712: every port within 10 ps of its own worst path, the 16
                                                groups within 4 ps (``runs/liberty_ports.rst``); the typical
                                                corner and the paths inside were not compared
Top's abstract                                  written, not used in any run here
Shift mode timing                               signed off at each level, no timing model
Capture mode, test patterns                     not constrained, not generated
IR drop with the chip's grid                    each level fed at the crossings of the assumed TopMetal2 grid,
                                                at 720 and 1,440 um and both edge phases, in ``power`` and
                                                ``ir`` runs on the release layouts (``runs/ir_sources.rst``);
                                                at 720 um in every whole run since
Current density of the supply                   every segment and via of both levels' drop analyses under its
                                                DC limit (``check-current-density``); the chip's straps and
                                                TopVia2 cuts are not in the analysis
Block in the chip                               TopMetal2 connection, DRC, LVS and antennas at the pins are the
                                                chip's, and were not run here
=============================================== ==================================================================
