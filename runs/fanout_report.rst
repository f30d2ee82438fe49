Top: fanout in the layout tool's limit report and in sign-off
==============================================================

The layout tool's limit report has listed pins of the top over the Liberty's fanout limit of 8 since release 2.0,
and the record of release 2.1 names ``rebuffer722`` among them, while sign-off's electrical check finds no pin over
8 on any top. We read the 2.0 top (``6_final.odb`` and ``6_final.def`` of release 2.0's build, kept aside before the
top was laid out again) and the new top with the layout tool's ``report_check_types -max_fanout`` and ``report_net``,
counted the input pins of each net from the database, and ran sign-off's electrical check on the 2.0 top (``--only
electrical`` on a copy of ``signoff/stub_finder.toml`` that names the 2.0 files). The new top's figures come from its
whole sign-off run.

What each counts
----------------

The three counts differ in which input pins of a net they take as loads. None counts the driver or a top-level
port, since no net over 8 has an output port on it.

============================= ====================== ======================= ==================================
Load on the net               layout tool            sign-off's timer        sign-off's verdict
============================= ====================== ======================= ==================================
standard cell input           1                      1                       1
antenna diode (``antennanp``) 1                      1                       not counted
partition input pin           1                      not counted             not counted
net held constant by the SDC  not checked            not checked             not checked
============================= ====================== ======================= ==================================

The partition's timing views carry no ``fanout_load`` and no ``default_fanout_load``. The layout tool counts each of
their input pins as one load, while sign-off's timer gives them none, so a net with a partition pin reads one
higher in the layout tool. Sign-off's timer does count the diodes (``u_partition0/stub_end`` at 12 in its own fanout
report), and its verdict then judges the flagged pins by their loads without the diodes. The diodes are those that
the routing stage places at the partitions, one beside every top gate that a partition output drives and one at
every partition input (``flow/route.tcl``, antenna diodes at the partitions).

``scan_en`` and ``test_mode`` are constant in both modes (0 in func, 1 in shift), and neither tool checks a limit on
a constant net. The net of ``rebuffer722`` is a branch of the ``scan_en`` tree, so it appears only in a report made
after ``unset_case_analysis [get_ports {scan_en test_mode}]``, as the metal-only change of release 2.1 does before
its final report (``flow/eco_metal.tcl``). Under either mode's SDC the 2.0 top's report does not list it::

    func or shift SDC as read                     case analysis removed
    u_partition0/stub_end   8   12   -4           u_partition0/stub_end   8   12   -4
    rebuffer3305/X          8    9   -1           rebuffer722/X           8    9   -1
    rebuffer3664/X          8    9   -1           rebuffer3305/X          8    9   -1
    fanout4880/X            8    9   -1           rebuffer3664/X          8    9   -1
                                                  fanout4880/X            8    9   -1

Release 2.0's top
-----------------

``report_net net722`` gives one driver, ``rebuffer722/X`` (``sg13g2_buf_2``), and nine loads: the ``SCE`` pins of
seven configuration flip-flops (``u_config.g_working[*].limit[*]``), ``u_partition3/scan_en`` and
``partition_antenna_944/A``. The three reset nets that the report lists at 9 have the same make-up, a partition's
``rst_core_n``, a diode and seven cell inputs.

========================== ============= =========== =============== ==============================================
Driver (net)               layout tool   sign-off's  sign-off's      loads
                                         timer       verdict
========================== ============= =========== =============== ==============================================
``u_partition0/stub_end``  12            12          6               6 gates, 6 diodes
``rebuffer722/X``          9 (scan_en    constant    constant        7 ``SCE``, ``u_partition3/scan_en``, 1 diode
                           free only)
``rebuffer3305/X``         9             8, not      not judged      ``rebuffer3613/A``, 6 ``RESET_B``,
                                         listed                      ``u_partition0/rst_core_n``, 1 diode
``rebuffer3664/X``         9             8, not      not judged      2 buffers, 5 ``RESET_B``,
                                         listed                      ``u_partition2/rst_core_n``, 1 diode
``fanout4880/X``           9             8, not      not judged      7 ``RESET_B``, ``u_partition3/rst_core_n``,
                                         listed                      1 diode
========================== ============= =========== =============== ==============================================

Sign-off's electrical check on the 2.0 top reads ``0 pins over; worst u_partition0/stub_end 6 (at most 8)`` in every
mode and corner. Its timer's own fanout report lists ``u_partition0/stub_end`` alone, so the three reset nets stay
at 8 there, one partition pin fewer than in the layout tool. The figures of 8 in the timer column are inferred from
that absence and the loads listed, not printed by sign-off.

The new top
-----------

The new top's limit report lists two pins, and the same two with the same counts under the shift SDC and with the
case analysis removed. No net of the new top has more than 8 input pins by any of the three counts other than
these two, and ``rebuffer722`` is not in the new netlist.

========================== ============= =========== =============== ==============================================
Driver (net)               layout tool   sign-off's  sign-off's      loads
                                         timer       verdict
========================== ============= =========== =============== ==============================================
``u_partition3/stub_end``  12            12          6               5 gates, ``rebuffer1140/A``, 6 diodes
``u_partition2/stub_end``  10            10          5               4 gates, ``rebuffer1137/A``, 5 diodes
========================== ============= =========== =============== ==============================================

Sign-off reads ``0 pins over; worst u_partition3/stub_end 6 (at most 8), u_partition2/stub_end 5 (at most 8)`` in
all six mode and corner items. Both differences are the diodes. Each diode's input sits beside its gate's, on the
same short branch, and its capacitance (1.1 fF) is inside the capacitance check that both tools pass.

What stays open
---------------

The layout tool's report is not clean on the new top, and its two pins are explained above rather than removed. The
partition pins count nothing in sign-off's timer, so a top net that drives a partition and eight cells would pass
sign-off at a count the layout tool fails. None does on either top. The counts of sign-off's timer for the reset
nets of the 2.0 top are inferred, as stated above.
