Partition models and flat timing against sign-off
=================================================

Release 1.0's partition models were written from the flow's own extraction at nominal values and with the kit's
cell Liberty (revision 0.1.4), while sign-off times with the flow platform's copy (revision 0.1.3) and its own
extraction, whose slow and fast SPEF files carry 12% more and 12% less capacitance. Flat timing read the flow's
extraction too, with the capacitance scaled by 1.12 or 0.88. The delay tables of the partition's models are nominal,
and the top's constraints derate them once with every other instance, which is right. Derating them in the tables
as well, as the top's hand-off models are, would count the 5% twice.

All runs below read release 1.0's layout (the build of 23d0e45) and the whole sign-off runs of both levels made
from it on this machine (``event_partition`` and ``stub_finder``, both SIGNOFF PASS), copied to
``build/signoff/<level>``. The top's run read release 1.0's partition views, kept for these runs as
``build/event_partition/views_release10`` (the same SHA-256 as the views that the run names).

Partition models
----------------

``flow/abstract.tcl`` now reads sign-off's SPEF of its corner and the cell Liberty that sign-off reads
(``flow/handoff_common.tcl``). The views take a parasitics run of the partition (``signoff run
signoff/event_partition.toml --only parasitics``, 34 s, whose SPEF files differ from the whole run's only in their
date line), or in ``make signoff`` the partition's whole run. Each corner's session took about a second. The
session also writes the reference register of the port budgets and its arrival with the drivers in place::

    reference clk_core slow: g_parity[0].u_bank_update.sum_valid$_DFF_PP0_/CLK, early 1.5168, late 1.6765 ns

Sign-off names the same register at the slow corner, at a mean arrival of 1.5963 ns.

``make check-partition-ports`` on both sets of views, against the partition's sign-off run (ps):

================= ====== ================== ===============
Ports             Check  Release 1.0 views  New views
================= ====== ================== ===============
``cluster_*``     setup  -81                +3
configuration     setup  -45                +5
``rst_core_n``    setup  -63                +3
``scan_in``       setup  -30                +5
stub outputs      setup  +51                -6
``ready``         setup  +87                -6
``scan_out``      setup  +45                -6
``cluster_*``     hold   +1                 -3
configuration     hold   +6                 -3
``rst_core_n``    hold   +1                 -2
``scan_in``       hold   +10                -3
stub outputs      hold   -12                +2
``ready``         hold   -6                 +2
``scan_out``      hold   -19                +2
================= ====== ================== ===============

The release views fail 4 of the 14 group checks; the new ones pass all 14 within 6 ps. Both runs use the new
session's reference arrivals. ``make test-partition-ports`` fails on its case as it should (``FAIL ready setup:
view 1.7762 ns at ready, sign-off 1.8664 ns at ready, -90 ps``). Each check takes under a second.

Flat timing
-----------

``check-flat-timing`` now reads sign-off's final netlists and SPEF files of both runs and sign-off's cell Liberty.
Worst slacks (ns):

============ ========================= ========================= =========================
Session      Flow's extraction         Sign-off's files          Top's sign-off
============ ========================= ========================= =========================
func slow    setup 1.323, hold 0.264   setup 1.319, hold 0.269   setup 2.953, hold 0.269
func fast    setup 4.044, hold 0.086   setup 4.054, hold 0.089   setup 4.050, hold 0.089
shift slow   setup 1.105, hold 0.264   setup 1.150, hold 0.270   setup 3.887, hold 0.269
shift fast   setup 5.438, hold 0.086   setup 5.410, hold 0.089   setup 6.553, hold 0.089
============ ========================= ========================= =========================

The worst flat setup paths lie inside the partitions (``rst_core_n`` through both reset trees in shift), which the
top's sign-off does not see. The four sessions take 11 s together on 3 threads, and ``test-flat-timing`` still
fails (hold -2.320 ns).

Correlation on release 1.0
--------------------------

``make check-correlation CORRELATION_VIEWS=build/event_partition/views_release10`` compared 320 paths (13 s). The
hierarchical sessions reproduced sign-off's slack on every path within 1.8 ps (the check allows 5 ps), and the check failed on 74 paths, all
into or out of a partition at the slow corner. The table is ``runs/correlation_stub_finder.txt``:

====== ====== ====== ========= ============ ========== ==========
Mode   Corner Check  Kind      Largest (ps) Mean (ps)  Over 50 ps
====== ====== ====== ========= ============ ========== ==========
both   slow   setup  top       -1           0          0
both   slow   hold   top       0            0          0
both   fast   either top       +2           0          0
func   slow   setup  partition +66          +59        19
func   slow   hold   partition +89          +67        18
shift  slow   setup  partition +63          +58        19
shift  slow   hold   partition +89          +67        18
both   fast   setup  partition +25          +22        0
both   fast   hold   partition +13          +5         0
====== ====== ====== ========= ============ ========== ==========

A positive difference is flat timing reading more slack than sign-off. Between top registers the two agree within
2 ps, as they must now that both read the same netlist, parasitics and Liberty. The largest differences, split into
launch clock, capture clock, cell and wire delay, derate and check (ps):

============================================================ ===== ====== ======= ===== ===== ====== =====
Path (func, slow)                                            Diff  Launch Capture Cell  Wire  Derate Check
============================================================ ===== ====== ======= ===== ===== ====== =====
hold, ``u_partition1/stub_data[4]`` to ``u_merge1`` queue    +89   -180   0       +263  +9    -5     0
setup, ``u_core_reset`` to ``u_partition0/rst_core_n``        +66   0      +1570   -501  -3    -104   -896
============================================================ ===== ====== ======= ===== ===== ====== =====

On a path through a partition the model's arc is one cell delay, while flat timing puts the partition's own clock
tree into the launch or capture clock and its logic into cells and wires, so those parts move against each other
and only their sum means something. What is left is the model's error, and it has the sign and size that the port
check found on the release views: the clock-to-output arcs about 90 ps late and the input checks 60 to 80 ps
pessimistic at the slow corner. That is a modelling fault, from the nominal extraction and the other Liberty
revision, so nothing was listed in ``runs/correlation_explained.csv``. It is fixed by the new views.

With the new views the top has not been signed off yet, so the same paths were timed with flat timing held to the
hierarchical session on the new views (``CORRELATION_AGAINST=hierarchical``). All 320 paths then agree within 4 ps
(largest -4 ps on the slow setup paths into the partitions, +4 ps on the slow hold paths out of them).
``make test-correlation`` fails on its case, with ``u_partition1/stub_data[4]`` 108 ps apart in both modes.

Port paths on release 2.0
-------------------------

The check now also compares the paths from the top's input ports and to its output ports, 20 of each for setup and
20 for hold in every mode and corner, so 640 paths in all. Before, flat timing read the port budgets from the
register that the constraints' helper found nearest the mean clock arrival over every register it saw, and linked
flat it sees the partitions' registers too. At the slow corner it picked
``u_partition0/g_parity[1].u_bank_update.u_sum_stage.q[64]$_DFF_PP0_/CLK`` for ``clk_core``, from a mean of 3.813
ns, where sign-off's mean over the top's own registers is 3.937 ns.

Sign-off's timing facts (``timing/<mode>/<corner>/sta.tsv``) give the register it picked for each clock and the
arrival at every register that it averaged. The average is over the top's own registers only (2,114 on ``clk_core``
and 332 on ``clk_link``), without the clock pins of the partitions and SRAMs, it is taken at each corner, and the
reference is the register nearest it. Both sessions of the check now pick the same way, with the nominal arrival
(the middle of early and late), and point every budget at that register. The table lists sign-off's register and
each session's, and the check fails when a session averages a different number of registers. The sessions' means
lie within 0.8 ps of sign-off's, and many registers lie closer than that to the mean (72 on ``clk_core`` at the
slow corner), so a session may pick a neighbour of sign-off's register (``u_tap3.u_word.q[23]`` against ``q[1]``).

With the register fixed the inputs agreed, but the outputs still missed sign-off by up to 335 ps in both sessions.
The layout tool reads a reference pin on an output budget on the capture side (early arrival for setup, late for
hold) and credits the clock path that the register shares with the launching one. Sign-off's timer takes the
arrival on the data path's side and credits nothing, as ``doc/integration.rst`` reads the budgets too. OpenSTA on
the hierarchical netlist, with the constraints as the hierarchical session held them, gave 0.4710 ns for the hold
path to ``stub1_data[14]`` and 4.7742 ns for the setup path to ``scan_out[0]`` at the slow corner, against 0.3639
and 4.4386 ns in the layout tool and 0.4709 and 4.7741 ns in sign-off. The sessions therefore set each output
budget against the clock's edge, less the reference register's late arrival for setup and its early one for hold.
Input budgets keep their reference pin.

Largest difference of flat timing from sign-off on the port paths (ps), each group of 20 paths. Before is the old
flat session on the same paths, and the middle column has the register picked as sign-off picks it but the output
budgets still read by the layout tool:

====== ====== ====== ====== ======== ================ =====
Mode   Corner Check  Ports  Before   Register alone   Now
====== ====== ====== ====== ======== ================ =====
func   slow   setup  input  +130     -1               -1
func   slow   setup  output -453     -335             -1
func   slow   hold   input  -118     +5               +5
func   slow   hold   output -107     -107             0
func   fast   setup  input  +70      0                0
func   fast   setup  output -204     -140             0
func   fast   hold   input  -64      +3               +3
func   fast   hold   output -45      -46              0
shift  slow   setup  input  -1       -1               -1
shift  slow   setup  output -107     -107             -1
shift  slow   hold   input  -118     +5               +5
shift  slow   hold   output -107     -107             0
shift  fast   setup  input  0        0                0
shift  fast   setup  output -46      -46              0
shift  fast   hold   input  -64      +3               +3
shift  fast   hold   output -45      -46              0
====== ====== ====== ====== ======== ================ =====

``make check-correlation PARTITION_SIGNOFF=build/signoff/event_partition`` on the release 2.0 build passes with all
640 paths within 5 ps of sign-off, the hierarchical sessions within 1.1 ps of it, and nothing listed in
``runs/correlation_explained.csv`` (16 s on 4 threads). The largest port difference, +5 ps, is the hold path from
``scan_in[5]`` into ``u_partition2``, about as large as on the other paths into the partitions. The
eight sessions pick the registers below, and ``check-flat-timing`` still gives setup +0.967 ns and hold +0.088 ns:

====== ============ ===================================================== ======= ======
Corner Clock        Reference register (sign-off, then both sessions)     Mean    Flat
====== ============ ===================================================== ======= ======
slow   ``clk_core`` ``u_tap3.u_word.q[1]``, ``q[23]``                     3.9365  +0.8
slow   ``clk_link`` ``u_fifo0.g_buffer[1].u_entry.q[15]``, ``q[29]``      1.1948  +0.3
fast   ``clk_core`` ``u_config.g_working[1].u_offset.q[4]``, the same     1.6416  +0.1
fast   ``clk_link`` ``u_fifo0.u_write_pointer_sync.stage[0][8]``,         0.5062  -0.1
                    ``u_fifo0.g_buffer[1].u_entry.q[6]``
====== ============ ===================================================== ======= ======

The mean is sign-off's (ns) and the last column is the flat sessions' mean less sign-off's (ps); both modes give the
same. ``make test-correlation`` now plants a second case, ``tests/cases/correlation_port_budgets_moved.tcl``, in
the flat sessions: the setup budget of ``cluster_in[27]`` and the hold budget of ``stub1_data[14]`` 60 ps tighter,
written as the constraints write them. The check fails with both paths at -60 ps in every session where they are
among the 20 worst (six lines) beside the late partition output (-99 ps in both modes).

Output budgets read on both sides, revision C baseline
------------------------------------------------------

An output budget counts from the clock's arrival at a reference register inside the block. Sign-off reads that
arrival on the data path's side (late for setup, early for hold) and credits nothing, and the sessions above set
the budgets that way. A timer that keeps the reference pin, as the layout tool does, reads it on the capture side
(early for setup, late for hold) and credits the clock path that the reference register shares with the launching
one. The chip's timer may read the hand-off's constraints either way, so every output of the top must meet its
budget in both readings.

The hierarchical session of ``check-correlation`` (``scripts/flat_timing.tcl`` with ``OUTPUT_READINGS``) now times
each output with a budget twice, once as above and once with its budgets set again as the constraints write them,
and writes the worst setup and hold slack of each. The second reading puts the reference pin at sign-off's register
of that mode and corner, which the hand-off's file of that corner names, because the credit depends on where the
register sits in the tree and the session's own pick may be a neighbour of sign-off's elsewhere in it. The check
fails where either reading is negative, where an output has no path in either, and (against sign-off) where the data
side's figure is more than 5 ps from sign-off's line for that output. An output is an end point, so sign-off lists
its worst path, and every one of the 75 outputs is held to it, not only the 20 worst output paths of the table
above. The readings go to ``runs/correlation_stub_finder.txt``, one line an output, mode, corner and check, with a
summary by group.

On the baseline's layout and sign-off run at 1cc4712 the check passed with all 640 paths and all 600 output readings
(75 outputs, setup and hold, four sessions), and the data side within 0.8 ps of sign-off on every output. The
worst readings in the function mode (ns), with the capture side less the data side (ps):

============================ ====== ====== ============ ============ ================
Outputs                      Corner Check  Data side    Capture side Capture - data
============================ ====== ====== ============ ============ ================
``scan_out[7:0]``            slow   setup  4.3570       4.0993       -330 to -94
``scan_out[8]``              slow   setup  8.8243       8.7141       -110
``stub*_data``               slow   setup  5.5246       5.3896       -163 to -110
``stub*_valid``              slow   setup  5.4724       5.3915       -163 to -81
``scan_out[7:0]``            fast   hold   0.3316       0.2017       -137 to -116
``scan_out[8]``              fast   hold   0.3365       0.2685       -68
``stub*_data``               fast   hold   0.1577       0.0898       -68 to 0
``stub*_valid``              fast   hold   0.2659       0.2238       -68 to -24
============================ ====== ====== ============ ============ ================

The difference is the same for setup and hold at one corner: the reference register's spread of early to late
arrival, less the credit. At the slow corner that spread is 406 ps on ``clk_core`` (3.8536 to 4.2592 ns at
``u_config.delay_stage[1][6]``) and 191 ps on ``clk_link``, so a ``scan_out`` path launched from the receiver's
words gets 76 ps of credit and one from the reply queue 312 ps. At the fast corner some stub data registers share
the whole ``clk_link`` path with the reference register and read the same either way. The tightest capture-side
figure is 0.0898 ns of hold on ``stub*_data`` at the fast corner, and the shift mode's are the same at hold and
larger at setup (40 ns period).

On release 3.0's layout and release run at 4c44990 the check passed in the run's own checks with all 640 paths
(within 5 ps of sign-off) and all 600 output readings, and ``runs/correlation_stub_finder.txt`` held that run's
table. The capture side read at most 157 ps below the data side (330 ps on the baseline):

============================ ====== ====== ============ ============ ================
Outputs                      Corner Check  Data side    Capture side Capture - data
============================ ====== ====== ============ ============ ================
``scan_out[7:0]``            slow   setup  4.4396       4.3131       -157 to -126
``scan_out[8]``              slow   setup  8.9066       8.8551       -52
``stub*_data``               slow   setup  5.5166       5.4451       -71
``stub*_valid``              slow   setup  5.6305       5.5596       -71
``scan_out[7:0]``            fast   hold   0.2548       0.1894       -66 to -54
``scan_out[8]``              fast   hold   0.3329       0.3029       -30
``stub*_data``               fast   hold   0.1346       0.1047       -30
``stub*_valid``              fast   hold   0.2079       0.1780       -30 to -6
============================ ====== ====== ============ ============ ================

The tightest capture-side figure is 0.1047 ns of hold on ``stub*_data`` at the fast corner.

On release 3.0.1's layout and release run at b371aad the check passed again with all 640 paths within 5 ps of
sign-off and all 600 output readings, and ``runs/correlation_stub_finder.txt`` now holds that run's table. The
capture side reads at most 148 ps below the data side. In the function mode:

============================ ====== ====== ============ ============ ================
Outputs                      Corner Check  Data side    Capture side Capture - data
============================ ====== ====== ============ ============ ================
``scan_out[7:0]``            slow   setup  4.6136       4.4928       -147 to -121
``scan_out[8]``              slow   setup  8.8869       8.8253       -62
``stub*_data``               slow   setup  5.3367       5.2555       -81
``stub*_valid``              slow   setup  5.4044       5.3866       -81 to -18
``scan_out[7:0]``            fast   hold   0.2668       0.2057       -61 to -49
``scan_out[8]``              fast   hold   0.3432       0.3179       -25
``stub*_data``               fast   hold   0.1384       0.1051       -33
``stub*_valid``              fast   hold   0.1723       0.1389       -33 to -8
============================ ====== ====== ============ ============ ================

The tightest capture-side figure is 0.1051 ns of hold on ``stub*_data`` at the fast corner.

``make test-correlation-outputs`` plants ``tests/cases/correlation_output_capture_side.tcl`` in both sessions: the
setup budget of ``scan_out[0]`` 4.6 ns tighter. Flat timing is held to the hierarchical session, which carries the
same budget, so the reading is the only thing that can fail. At the slow corner in the function mode the output then
meets it on the data path's side and misses it on the capture side, and the check names that alone::

    func  slow  setup  scan_out[0]  clk_core  4.7595  0.1594  -0.1700  -329  capture side misses
    FAIL func slow setup scan_out[0]: -0.1700 ns with the reference on the capture side, the budget is not met
    FAIL correlation: 1 failure among 640 paths and 600 output budgets

``make check-correlation`` took 26 s on 2 threads, and ``make test-correlation`` still fails on its two cases as
before. The whole of ``make test-checks``, with this case and the hand-off's new one, passed in 12 min 37 s on 2
threads.

Not covered
-----------

* The paths are those that were worst in release 1.0's sign-off. Once the top is rebuilt and signed off on the new
  views, the check picks its paths from that run.
* In shift the 20 worst setup paths from the inputs are all recovery paths from ``rst_core_n``, which are bounded by
  a maximum delay that ignores clock latency and have no reference register. The input budgets are compared at
  setup in func only.
* The partition's output budgets are read on the data path's side alone. The two readings are taken for the top's
  outputs, which the chip times.
* The typical corner is not compared, and the ECO top of release 2.1 (``TOP=stub_finder_eco2``) has not been run.
* The release 1.1 filter path (flat +0.028 ns against sign-off +0.375 ns) is not in release 1.0 and was not rerun.
  Top-internal paths now agree within 2 ps, so the next correlation run on a top with the filter will show whether
  that gap came from the flow's extraction alone.
* The derate column assumes 0.95 and 1.05 on every delay of a path, the clock's driver at the port included.
* The top's hand-off models were rebuilt on release 1.0's data in scratch folders only, to check that
  ``check-liberty-ports`` and ``test-liberty-ports`` still give their release figures after the session was
  shared with the partition (16 group checks within 7 ps, both cases fail). ``make handoff`` was not run.
