Top's ports through its own timing model
=========================================

Chip integration times the block against the top's Liberty model, ``stub_finder_<corner>.lib``, and until this run
no timing run had read it. ``make check-liberty-ports`` now times the model of the slow and fast corners in a
one-cell wrapper with the specification's port budgets (``doc/integration.rst``, port timing through the model) and
compares the worst slack of each port group with sign-off's port paths in the release run of the top at 508005b.
Sign-off's figures come from the ``slack`` lines of its timing session, ``timing/func/slow_1p08V_125C/sta.tsv``
for setup and ``timing/func/fast_1p32V_m40C/sta.tsv`` for hold, which list the worst path to each end point. An
output takes the line of its own end point and an input the worst line that starts at it.

The layout, the handed-off SPEF files and the partition's views are those of the release, and every run below
reads sign-off's files from the release build. The release models were timed from a copy, with the reference
arrivals of a constraints session on the kit's Liberty, as the hand-off sessions then read it::

    make check-liberty-ports LIBERTY_PORT_SIGNOFF=<release build>/signoff/stub_finder/timing/func \
        LIBERTY_PORT_VIEWS=<copy of the release models> LIBERTY_PORT_CLOCKS=<clock report on the kit's Liberty>

and the new ones after the fix with::

    make handoff
    make check-liberty-ports LIBERTY_PORT_SIGNOFF=<release build>/signoff/stub_finder/timing/func
    make test-liberty-ports LIBERTY_PORT_SIGNOFF=<release build>/signoff/stub_finder/timing/func

Release models
--------------

The models of the release hand-off missed sign-off in 8 of the 16 group checks::

    FAIL stub*_ready setup: view 4.0630 ns at stub1_ready, sign-off 4.1867 ns at stub1_ready, -124 ps
    FAIL stub*_data setup: view 5.4349 ns at stub0_data[31], sign-off 5.2726 ns at stub0_data[31], +162 ps
    FAIL scan_out_core setup: view 4.7209 ns at scan_out[2], sign-off 4.3047 ns at scan_out[2], +416 ps
    FAIL liberty ports: 8 of 16 group checks differ by more than 50 ps or lack a path

To find out why, we timed the routed top flat with the partition's views in sessions of our own (not committed),
once with sign-off's cell Liberty and SPEF and once with the kit's Liberty. The first reproduced sign-off's port
slacks to 0.1 ps (4.1867 ns at ``stub1_ready``, 5.2726 ns at ``stub0_data[31]``, 4.3047 ns at ``scan_out[2]``).
The second gave 4.0708 ns at ``stub1_ready``, and a model written on sign-off's SPEF with the kit's Liberty gave
4.0704 ns. The models follow the timer, and the difference lies in what the view session read. Three
things in ``flow/handoff_views.tcl`` were at fault:

* The model writer derates the setup and hold checks at the inputs, but writes the delays from a clock pin to an
  output, and the clock tree delays, at nominal values. A model written without the derate lines had the same
  clock-to-output tables, and the outputs came out 5% fast at the slow corner: +131 ps on ``stub*_data`` and
  +288 ps on ``scan_out[7:0]``, whose worst path takes 6.2 ns from the clock pin, 4.4 ns of it in the clock tree.
* The session read the kit's cell Liberty, revision 0.1.4, which the layout steps read. Sign-off reads the flow
  platform's copy, revision 0.1.3. The kit's revision gives each input pin a capacitance range, and the timer takes
  its upper end on max paths, so the long input paths came out up to 0.12 ns slow.
* The session extracted the wires with the flow's rules at nominal values, where sign-off's SPEF of the slow corner
  carries 12% more capacitance and that of the fast corner 12% less. This moved the output groups by up to 0.14 ns.

The reference arrivals that move the budgets to the clock pin come from the hand-off's constraints session, which
also read the kit's Liberty. With it the late arrival at the reference register of ``clk_core`` is 4.427 ns at the
slow corner, against 4.403 ns with sign-off's Liberty.

Fix
---

The top's view session now reads the handed-off SPEF of its corner in place of its own extraction, and after
``write_timing_model`` it scales every delay table of the written cell by the constraints' derates: 0.95 in the
groups that hold early times, 1.05 in the others. It refuses a derate that is not the same on cells and nets,
since one factor could not stand for both. Both timing sessions of the hand-off, the views and the constraints,
now load their libraries from ``flow/handoff_common.tcl``, which reads the cell Liberty from ``CELL_LIB_DIR``, and
``flow/handoff.mk`` points it at the platform's copy that sign-off reads. ``flow/common.tcl`` is unchanged, so no
layout stage is redone. The constraints session also writes each reference register's early and late arrival at
every corner into the clock report, which the wrapper reads.

Each cause alone does not close the gap. The differences from sign-off (ps) with the release models, with the
derated tables alone, the derated tables on sign-off's SPEF, the derated tables with sign-off's Liberty, and all
three:

================= ====== ======= ======== ======== ============ =====
Ports             Check  Release Derated  and SPEF and Liberty  All
================= ====== ======= ======== ======== ============ =====
``cluster_in``    setup  -62     -62      -62      -3           -1
``stub*_ready``   setup  -124    -124     -116     -2           +6
``stub*_data``    setup  +162    +31      -11      +36          -5
``stub*_valid``   setup  +144    +28      -7       +29          -5
``scan_in[7:0]``  setup  -42     -42      -51      +13          -3
``scan_in[8]``    setup  +10     +10      -28      +44          +7
``scan_out[7:0]`` setup  +416    +128     -14      +139         -1
``scan_out[8]``   setup  +215    +75      -23      +97          -5
``cluster_in``    hold   -44     -44      -37      -14          -5
``stub*_ready``   hold   -10     -10      -19      +8           +1
``stub*_data``    hold   +44     +1       -2       +2           0
``stub*_valid``   hold   +44     +1       +1       -2           0
``scan_in[7:0]``  hold   -39     -39      -29      -13          -1
``scan_in[8]``    hold   +2      +2       -15      +21          +5
``scan_out[7:0]`` hold   +149    +41      -2       +47          +4
``scan_out[8]``   hold   +72     +16      -7       +21          0
================= ====== ======= ======== ======== ============ =====

The first three columns use the reference arrivals on the kit's Liberty, the last two those on sign-off's.

Result
------

``make handoff`` rewrote the three models of the top and nothing else. Every other file of the hand-off, the
partition's models, the top's LEF, netlists, SPEF files and both levels' constraints among them, has the SHA-256 of
the release manifest, and the reference registers and both standalone checks are unchanged. The check now
passes::

    PASS liberty ports: 16 group checks within 50 ps of sign-off

================= =========== =========== =========== =========== =========== ===========
Ports             Setup, slow                         Hold, fast
----------------- ----------------------------------- -----------------------------------
\                 sign-off    release     now         sign-off    release     now
================= =========== =========== =========== =========== =========== ===========
``cluster_in``    2.9532      2.8911      2.9517      0.1508      0.1065      0.1461
``stub*_ready``   4.1867      4.0630      4.1924      0.1643      0.1538      0.1651
``stub*_data``    5.2726      5.4349      5.2674      0.1735      0.2171      0.1733
``stub*_valid``   5.5957      5.7394      5.5905      0.1829      0.2270      0.1826
``scan_in[7:0]``  3.8264      3.7844      3.8237      0.1732      0.1337      0.1722
``scan_in[8]``    8.6892      8.6991      8.6959      0.2809      0.2827      0.2860
``scan_out[7:0]`` 4.3047      4.7209      4.3034      0.3644      0.5135      0.3687
``scan_out[8]``   8.6447      8.8596      8.6394      0.4303      0.5026      0.4301
================= =========== =========== =========== =========== =========== ===========

All slacks are in ns. Port by port, every output of the new models lies within 6 ps of sign-off's line for it,
and every input within 7 ps of its own worst path in the flat session above. Each session of the check takes under
a second.

``make test-liberty-ports`` plants two faults in copies of the new models, and the check names both::

    FAIL stub*_ready setup: view 4.0350 ns at stub0_ready, sign-off 4.1867 ns at stub1_ready, -152 ps
    FAIL stub*_valid hold: no path at stub0_valid in the view

Not covered
-----------

* The typical corner, setup at the fast corner and hold at the slow one, and the shift mode were not compared.
* The resets are left out, because sign-off bounds their paths by a maximum delay that ignores clock latency,
  which the model cannot hold.
* Sign-off lists an input's path only where no other path to the same end point is worse. At the fast corner its
  line for ``stub0_ready`` reads 0.479 ns, while the flat session finds 0.228 ns from that port (0.229 ns in the
  model). The group's worst port, ``stub1_ready``, agrees.
* The partition's models are written by ``flow/abstract.tcl`` as before. Written again with and without the derate
  lines, they have the same clock-to-output tables, so these delays are nominal there too. The top's sign-off read
  them so, and neither the partition's models nor the top's sign-off were redone.
* The top's typical model was rewritten the same way and not timed.

Revision C baseline: ports whose worst path sign-off hides
----------------------------------------------------------

On the revision C baseline's top (GDS ``a7d8d4a8d73c``) the check as it stood failed on one of its 16 group checks,
run at 2ca5786::

    FAIL stub*_ready hold: view 0.1557 ns at stub0_ready, sign-off 0.2128 ns at stub1_ready, -57 ps

A timing session of sign-off's netlists and fast-corner parasitics found the path behind the model's figure: from
``stub0_ready`` through seven cells into ``u_fifo0.u_ram.u_macro/B_MEN``, slack 0.1557 ns, the model's figure to the
picosecond. Sign-off lists that end point with a worse path from ``u_fifo0.buffered[1]`` (0.1088 ns), so its lines
starting at ``stub0_ready`` are only those into ``u_port0.stub_valid`` (0.2486 ns) and ``u_fifo0.buffered[1]``. The
model was right and the check's reference was short. The check had also held only each group's worst port to
sign-off, so ``test-liberty-ports``' setup case at ``stub0_ready`` passed on the baseline, where ``stub1_ready`` stays
the group's worst port after the planted 0.3 ns.

The check now runs a second pair of sessions, ``scripts/flat_timing.tcl`` with ``PORT_SLACKS`` on sign-off's
netlists and parasitics with the partitions as models, as sign-off times the top, and writes each port's own worst
slack (setup at slow, hold at fast). A port's reference is sign-off's line, or the session's figure where that is
more than 5 ps worse (marked ``*``); a session that reads a port more than 50 ps later than sign-off fails. Every
port is held to its reference within 50 ps, as well as each group's worst. A third planted case moves the hold
check of ``stub0_ready`` in the fast model by 80 ps.

In the clean run at 1cc4712 (``runs/revision_c_baseline.rst``)::

    stub*_ready    hold       2     0.1557         0.1557        +0  stub0_ready, stub0_ready*
    * the port's own worst path from the timing session, hidden in sign-off's list
    note: stub*_ready hold: stub0_ready's own worst path, 0.1557 ns, is hidden in sign-off's list (its line 0.2486 ns); the session's figure is used
    PASS liberty ports: 16 group checks within 50 ps of sign-off

Every other group is within 4 ps of sign-off, and port by port the model is within 10 ps of the session (the
largest: ``scan_out[5]`` setup -9.4 ps, ``cluster_in[3]`` hold +9.3 ps). ``make test-liberty-ports`` named all
three planted faults::

    FAIL stub*_ready hold: view 0.0757 ns, sign-off 0.1557 ns at stub0_ready*, -80 ps
    FAIL stub*_ready setup: view 3.8958 ns, sign-off 4.1940 ns at stub0_ready, -298 ps
    FAIL stub*_valid hold: no path at stub0_valid in the view

The session's choice of a hidden path rests on its agreement with sign-off, which ``check-correlation`` holds
within 5 ps on the paths it compares. A session that read a port too early would be taken as a hidden path and
could mask a model fault of the same size; the check does not catch that.

Revision C baseline: a session that reads a port early
------------------------------------------------------

The check takes a port's reference from its timing session wherever the session reads the port more than 5 ps
below sign-off's line. A fault in the session that read a port early would pass for such a hidden path, and a
model fault of the same size at that port would then match it. Two planted cases test whether that can happen. Each
plants a model fault and, in the timing sessions alone, the same port's budget 80 ps tighter, written as the
constraints write it (a ``session`` line of the case names the script, which ``scripts/flat_timing.tcl`` sources
as it sources its own cases):

=================================== ================================================ =============================
Case                                Model fault                                      Session's early read
=================================== ================================================ =============================
``liberty_ports_valid_early_read``  slow view, arcs to ``stub0_valid`` 80 ps late    setup budget 5.68 ns
``liberty_ports_ready_early_read``  fast view, hold check of ``stub0_ready`` 80 ps   hold budget -0.08 ns
                                    longer
=================================== ================================================ =============================

With the check as it stood at 1cc4712 both passed, and each fault was carried through::

    stub*_valid    setup      2     5.3912         5.3924        -1  stub0_valid, stub0_valid*
    note: stub*_valid setup: stub0_valid's own worst path, 5.3924 ns, is hidden in sign-off's list (its line 5.4726 ns); the session's figure is used
    PASS liberty ports: 16 group checks within 50 ps of sign-off

    stub*_ready    hold       2     0.0754         0.0757        -0  stub0_ready, stub0_ready*
    PASS liberty ports: 16 group checks within 50 ps of sign-off

So it can happen, and it did for an output and for an input. Two facts of sign-off's list close it. An output is an
end point, and sign-off lists the worst path to every end point, so an output's line is its own worst path and
can never hide it. An input's path is hidden only behind a path to the same end point that is at least as bad, so
the session's figure can never be earlier than sign-off's line at the end point where the session's path ends.
The timing session now writes that end point beside each port's slack, and the check refuses a session figure that
breaks either fact, keeps sign-off's line as the reference and fails. Both cases now fail on the session and on
the view::

    FAIL stub*_valid setup: the timing session reads stub0_valid at 5.3924 ns, earlier than sign-off's line for this output (5.4726 ns), which is its own worst path
    FAIL stub*_valid setup: view 5.3912 ns at stub0_valid, sign-off 5.4726 ns at stub0_valid, -81 ps

    FAIL stub*_ready hold: the timing session reads stub0_ready at 0.0757 ns into u_fifo0.u_ram.u_macro/B_MEN, earlier than sign-off's worst path to that end point (0.1088 ns)
    FAIL stub*_ready hold: view 0.0754 ns at stub0_ready, sign-off 0.2128 ns at stub1_ready, -137 ps

``make test-liberty-ports-early`` runs the two cases, and ``make test-liberty-ports`` runs them with its three
older cases, which fail as before. What is left is an early read of an input's hidden path by less than the
distance to sign-off's line at its end point. On the baseline only ``stub0_ready`` at hold takes the session's
figure, 0.1557 ns against 0.1088 ns at ``B_MEN``, so an early read of up to 47 ps there would still pass, and with
it a model fault of the same size, which is within the check's own 50 ps.

The hand-off's clock report now gives sign-off's reference register of each corner (``doc/integration.rst``,
constraints), so the wrapper moves the budgets by the arrival at that register. On the baseline ``make handoff``
and ``make check-liberty-ports`` then give every group within 4 ps of sign-off and every port within 11.3 ps of its
reference (``scan_out[5]`` setup -11.3 ps, ``cluster_in[3]`` hold +8.2 ps), against 10 ps with one register for
every corner.
