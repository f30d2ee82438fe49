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

Not covered
-----------

* The paths are those that were worst in release 1.0's sign-off. Once the top is rebuilt and signed off on the new
  views, the check picks its paths from that run.
* Paths from or to a top port are left out, since flat timing picks the budgets' reference register among the
  partitions' registers as well.
* The release 1.1 filter path (flat +0.028 ns against sign-off +0.375 ns) is not in release 1.0 and was not rerun.
  Top-internal paths now agree within 2 ps, so the next correlation run on a top with the filter will show whether
  that gap came from the flow's extraction alone.
* The derate column assumes 0.95 and 1.05 on every delay of a path, the clock's driver at the port included.
* The top's hand-off models were rebuilt on release 1.0's data in scratch folders only, to check that
  ``check-liberty-ports`` and ``test-liberty-ports`` still give their release figures after the session was
  shared with the partition (16 group checks within 7 ps, both cases fail). ``make handoff`` was not run.
