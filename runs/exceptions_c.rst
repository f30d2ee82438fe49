Exceptions of the revision C top against release 2.1
====================================================

The top carries ten exceptions: the two case settings of each mode and six path exceptions in
``constraints/stub_finder_ports.sdc``, each with its written reason. Sign-off records how many end points each path
exception covers, summed over the modes, as ``excepted_endpoints``. The baseline's top at 1cc4712 reads 5,042 there
and release 2.1's run of the top reads 5,030 (the 2.0 layout, which 2.1 rebuilds byte for byte, and the metal-only
change ``stub_finder_eco2`` on it gives the same), with the same exceptions and reasons. This note traces the 12 end
points between them.

Where the count comes from
--------------------------

Each timing session of sign-off lists the end points that every exception covers in its timing facts
(``timing/<mode>/slow_1p08V_125C/audit.tsv``, the ``covers`` lines). The two runs differ in one pair of exceptions,
in the shift mode:

============================================================ ==== ========== ========== ========== ==========
Exception in ``stub_finder_ports.sdc``                       Line func, 2.1  func,      shift, 2.1 shift,
                                                                             baseline              baseline
============================================================ ==== ========== ========== ========== ==========
``set_max_delay``, ``clk_core`` to ``clk_link``              54   49         49         49         49
``set_false_path -hold``, ``clk_core`` to ``clk_link``       56   49         49         49         49
``set_max_delay``, ``clk_link`` to ``clk_core``              58   25         25         25         25
``set_false_path -hold``, ``clk_link`` to ``clk_core``       60   25         25         25         25
``set_max_delay`` from ``rst_core_n`` and ``rst_link_n``     69   11         11         2,356      2,362
``set_false_path -hold`` from ``rst_core_n`` and             71   11         11         2,356      2,362
``rst_link_n``
Sum                                                               170        170        4,860      4,872
============================================================ ==== ========== ========== ========== ==========

So 6 end points more are covered by both reset exceptions, and each counts twice.

The 12 end points
-----------------

We timed each top's final netlist in the shift mode with the partitions as their slow views and listed the end
points of every path from the two reset pins (a session of our own, not committed, without parasitics, since only
the paths matter). It found 2,356 end points on release 2.1's top and 2,362 on the baseline's, sign-off's counts.
Both lists hold the same 2,294 end points (the clear pins of 2,196 registers, the enables of 94 clock gates and
the ``rst_core_n`` pins of the four partitions) and four antenna diodes on the partitions' reset nets, three of
them renamed by the new placement. The rest are the clear pins (``RESET_B``) of the spare flip-flops:

=================================== ============================== ==================================
Spare flip-flops                    Release 2.1                    Baseline
=================================== ============================== ==================================
on ``clk_core``, reset by           27 clusters, 54 flip-flops     25 clusters, 50 flip-flops
``rst_core_n``                      (``spare_core_01`` to ``16``,  (``spare_core_00`` to ``24``)
                                    ``18`` to ``28``)
on ``clk_link``, reset by           2 clusters, 4 flip-flops       7 clusters, 14 flip-flops
``rst_link_n``                      (``spare_link_00``, ``17``)    (``spare_link_25`` to ``31``)
clear pins covered                  58                             64
=================================== ============================== ==================================

The baseline lays the top's spare clusters by clock domain (``runs/revision_c_baseline.rst``), which gives two core
clusters fewer and five link clusters more, and numbers the clusters afresh. By domain the baseline's reset
exceptions cover 10 link clear pins more and 4 core clear pins fewer. The 12 end points are therefore the clear
pins of the six spare flip-flops that the baseline has beyond release 2.1's count, each counted once under the
``set_max_delay`` of line 69 and once under the ``set_false_path -hold`` of line 71. Since every cluster was
renumbered, no six pins are new by name: the lists above are the whole of the difference.

Why the exceptions should cover them
------------------------------------

A spare flip-flop sits on its domain's clock, reset and scan chain like any register (``doc/integration.rst``), so
that a metal-only change can use it without rewiring its clear. In the shift mode ``test_mode`` takes both reset
pins straight to every clear pin, the spares' included, and the tester holds them steady while it shifts. The two
reasons in the constraints then hold for these pins as for the other 2,196 clear pins: assertion is asynchronous
and is bounded to one core period to every clear pin (line 69), and the raw pins have no hold relation to either
clock (line 71). In the function mode the reset reaches the spares through the synchronizers, as it reaches the
other registers, so they are timed there for recovery and removal without any exception. That is why the function
mode's 11 end points did not change: the clear pins of both stages of the four reset synchronizers and three gates
on the way to them.

The bound holds with room. In the baseline's shift session at the slow corner the link spares' clear pins meet it by
5.383 ns at the least (``spare_link_30``), against 4.918 ns for 2.1's link spares, and the core spares by 3.637 ns
(``spare_core_21``), which is also the top's worst shift setup figure.

Release 3.0: 16 more end points
-------------------------------

Release 3.0's top reads 5,058 excepted end points, 16 more than the baseline. The function mode is unchanged
(11 under each reset exception), and in the shift mode each reset exception covers 2,370 end points against the
baseline's 2,362. ``make reset-endpoints`` (``scripts/reset_endpoints.tcl``) lists the end points of every path from
``rst_core_n`` and ``rst_link_n`` on a top's sign-off netlist and effective constraints, with the partitions as
their slow view. On release 3.0's run it gives 2,370 in the shift mode and 11 in the function mode, and on the
baseline's run at 1cc4712, rebuilt in a clean clone, 2,362 in the shift mode: sign-off's counts in each case.

The two shift-mode lists differ in 22 names on the baseline's side and 30 on the release's. Of these, 21 are the
same registers of the receiver under new names, since their flip-flops are now gated and synthesis names them by
the kind of register (``removed_pending``, ``slot_number``, ``top_count`` and ``top_room``), and one is the antenna
diode on a partition's reset net that the new placement numbers afresh (``partition_antenna_690`` is now ``_692``).
The eight end points that the release has more are all reached from the core reset, but for the link spares:

=============================================================== ========== =====================================
End point                                                       Reset pin  What it is
=============================================================== ========== =====================================
``u_receiver.bus_loaded`` ``RESET_B``                           rst_core_n the receiver's new bus-loaded flag
                                                                           (lever 4)
``u_receiver.u_number_gate.u_cell`` ``GATE``                    rst_core_n enable of the slot number's new gate
``u_receiver.u_tag_gate.u_cell`` ``GATE``                       rst_core_n enable of the bus register's new gate
``u_receiver.u_truncation_gate.u_cell`` ``GATE``                rst_core_n enable of the truncation register's new
                                                                           gate
``spare_link_32_sdfrbp_1_0``, ``_1_1`` ``RESET_B``              rst_link_n clear pins of the link spare cluster L32
``spare_link_33_sdfrbp_1_0``, ``_1_1`` ``RESET_B``              rst_link_n clear pins of the link spare cluster L33
=============================================================== ========== =====================================

Each counts once under the ``set_max_delay`` of line 69 and once under the ``set_false_path -hold`` of line 71,
which gives the 16. The clear pins are covered for the reason given above for every clear pin. The three gate
enables are like the 94 that the baseline already had: each of the receiver's gates opens while its domain is in
reset (``in_reset | ...`` in ``rtl/cluster_receiver.sv``), so the reset net reaches the enable through one gate
(a ``nand2``, an ``or2`` after two inverters and a ``nand3b`` in the release's netlist). In the shift mode that
net is the raw pin through the test-mode multiplexer, which the tester holds steady while it shifts, so the enable
has no hold relation to the pin (line 71), and the bound of one core period holds with 6.78 ns to spare at the
least (``u_tag_gate``, slow corner, no parasitics). In the function mode the same enables are reached from the
reset synchronizers and are timed as any register path.
