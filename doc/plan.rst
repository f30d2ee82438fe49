Stub finder plan
================

The stub finder is built as four placements of one hardened event partition (``event_partition``, instances
``u_partition0`` to ``u_partition3``) under the top ``stub_finder``. The top receives the cluster bus, checks
framing, masks and truncates clusters, decodes configuration packets and hands crossing n to partition n mod 4.
Each partition votes, finds peaks and classifies the stubs of its crossings within a fixed schedule, and two stub
merges collect them in crossing order into two dual-clock FIFOs that feed the stub ports. What is seen at the
ports is in ``doc/interface.rst``.

Hierarchy
---------

================================ ============================== ==============================================
Instance                         Module                         Contents
================================ ============================== ==============================================
``stub_finder``                  ``stub_finder``                top level
``u_partition0`` .. ``3``        ``event_partition``            hardened partition, crossing n mod 4
``u_partitionN/u_bank_E_P``      ``sram_2p_256x32``             vote memory of event E (0, 1), parity P (0, 1)
``u_fifoK/u_ram``                ``sram_2p_512x32``             stub FIFO of port K (0, 1)
================================ ============================== ==============================================

Each SRAM wrapper holds one macro as ``u_macro`` (``RM_IHPSG13_2P_256x32_c2_bm_bist`` or
``RM_IHPSG13_2P_512x32_c2_bm_bist``). Clock gates sit behind ``clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``) and synchronizers behind ``sync_cell``. The floorplan scripts find the macros by master and the bank
by the instance name.

Partition interface
-------------------

======================== ========= ===================================================================
Port                     Direction Description
======================== ========= ===================================================================
``clk_core``             in        core clock
``rst_core_n``           in        core reset from the top's synchronizer (asynchronous assertion)
``cluster_select``       in        the word on the bus belongs to this partition
``cluster_start``        in        first word of a slot (with select)
``cluster_data[59:0]``   in        bottom 0, bottom 1, top 0, top 1, top 2 of the word, masked and
                                   truncated by the top, in the bus layout of bits 59:0
``cluster_valid``        in        with the third word: 1 for a cluster crossing, 0 for an empty one
``cluster_tag[11:0]``    in        crossing tag, valid with ``cluster_start``
``vote_threshold[1:0]``  in        working copy of the vote threshold
``region_offset[39:0]``  in        working copies, region r in bits 5r+4:5r
``region_limit[79:0]``   in        working copies, region r in bits 10r+9:10r (loose 9:5, tight 4:0)
``stub_data[31:0]``      out       stub word as at the stub ports
``stub_valid``           out       a stub in this cycle
``stub_end``             out       one pulse per crossing, in the last cycle of its stub window
``stub_dropped[5:0]``    out       stubs of the crossing dropped over the cap, valid with ``stub_end``
``ready``                out       memory clear after reset is done
``scan_en``              in        scan shift enable
``test_mode``            in        test mode
``scan_in[1:0]``         in        scan chain inputs
``scan_out[1:0]``        out       scan chain outputs (tied low in RTL, stitched in the layout)
======================== ========= ===================================================================

A slot is three consecutive selected words, the first with ``cluster_start``. The top guarantees at least 12
cycles between two starts to one partition. Let T be the edge at which the partition registers the third word of a
slot. Every slot, empty or not, produces exactly one ``stub_end``, and its stubs appear in a window of six cycles
that starts at a fixed number of cycles after T, packed from the window's first cycle.

The partition samples ``vote_threshold``, ``region_offset`` and ``region_limit`` once per crossing, at edge T+15,
and uses only those values for that crossing. The top changes its working copies for a write executed in slot n so
that the new value is first seen at edge T_n + 15, where T_n belongs to slot n. Crossings n-1 and n+1 sample at
T_n + 12 and T_n + 18, so the write falls exactly between them in crossing order.

Schedule and latency
--------------------

Every slot runs the same fixed schedule, sized for the worst crossing (six bottom clusters of one parity and six
stubs), so a crossing's stubs always leave in the same window. Cycles are counted in core edges from the edge that
samples the slot's first word at ``cluster_in`` (edge 1).

=========================================================== ===========
Step                                                        Edge
=========================================================== ===========
first word in the receiver's input register                 1
third word in the input register                            3
slot judged, masks and truncation applied (bus register)    4
tap register in front of the partition                      5
third word in the partition's input register (T)            6
crossing complete in the cluster store                      T+1 = 7
increment vectors registered, dispatch one bottom per edge  T+2 to T+7
last write of the accumulate                                T+10 = 16
drain reads, clears one edge behind                         T+11 to T+17
working configuration sampled                               T+15 = 21
windows and suppression complete                            T+19 = 25
stub window at the partition output, ``stub_end`` at T+26   T+21 to T+26
merge queue, merge register, FIFO write of the last stub    33 to 35
=========================================================== ===========

The last stub of a crossing is written into its FIFO at edge 35, 34 edges after its first word is sampled, against
the limit of 40. The five spare cycles are kept for register stages that the top's long wires may ask for, added to
all four partition paths alike. An event's
banks are accumulated from T+5 to T+10 and drained until T+17. The partition's next crossing writes the other
event, so the banks are written again only by the crossing after that, from T+24+5 = T+29, well after the drain.

The working configuration is sampled at T+15 and used until the last stub is classified at T+26. The next crossing
of the same partition samples at T+27, so each crossing sees exactly one set of values.

The limit is checked where it is defined. ``latency_check`` stamps each admitted slot when its first word enters
the receiver's input register and asserts, at every FIFO write, that the stub's crossing began at most 40 edges
earlier. It drives nothing, so synthesis removes it, and it prints the run's worst write latency.

Seen from the ports the latency is longer, because the write pointer passes a three-stage synchronizer and the word
a read register and the port register (five link periods, 7.5 core cycles), and a port sends one word per link
cycle. The testbench measures at the ports and subtracts those 7.5 cycles, which gives an upper bound of the FIFO
latency that holds in netlist runs too.

Stub merge
----------

Port 0 takes partitions 0 and 2, port 1 partitions 1 and 3. The two partitions of a port handle slots two apart, so
their stub windows (T+21 to T+26) follow each other with no gap and no overlap, and their ``stub_end`` markers
alternate. Each partition output is captured by a one-entry queue, and the merge reads the queue of the partition
whose crossing is next until it passes that crossing's end marker. A stub pushed at edge k is therefore popped at
edge k+1, the partner's first stub arrives one edge after the marker, and the merge never stalls. An assertion in
the queue holds the bound of one entry in every run, and the testbench's ``fifo`` run reaches it in every cycle of
400 consecutive six-stub crossings, where all four queues are pushed and popped at every edge of their windows.

Partition ports and budgets
---------------------------

Every partition input leaves a top register (the tap in front of the partition, the reset synchronizer or the
configuration working copies), and every output is captured by a merge queue register in the strip. The farthest
source is the working copies, about 1.8 mm away: 0.40 ns clock-to-output, 1.40 ns of wire repeated every 400 um,
the 5% derate and up to 0.30 ns of clock offset make 2.2 ns, and we give the outside 3.0 ns. That leaves
8.3167 - 0.25 - 3.0 = 5.07 ns from a pin to the first register inside. The outputs run up to about 2.8 mm to the
merges at the west end of the strip, and we give the outside 5.0 ns, which leaves the partition 3.07 ns for a
register and its wire to the pin.

The reset takes another path in test mode. ``test_mode`` bypasses the synchronizers at both levels, so
``rst_core_n`` runs from the top's pin along the top's reset trunk to the partition pin, and inside through the
partition's bypass and its own reset tree to every register. The top bounds that whole path to one core period
(8.3167 ns) with no clock latency, and it must keep 1.5 ns of that in hand, as release 2.1 did. The partition's
shift constraints therefore give the pin the trunk's latest arrival plus those 1.5 ns, counted from the clock's
edge, and bound the path as the top does, so that the partition's own timing fails before the flat path loses its
margin. On the trial build that set the budget the trunk reached the partitions at 0.91 to 1.62 ns at the slow
corner (``u_partition2`` last), and 1.62 + 1.5 = 3.12 ns was rounded up to 3.2 ns. On release 3.0.1's layout it
reaches them at 1.00 to 1.52 ns (``u_partition1`` last, table below), within the budget. The path inside to the last register takes 3.80 ns and
that register's recovery time is 0.32 ns, so the partition keeps 8.3167 - 0.32 - 3.2 - 3.80 = 1.0 ns and the flat
path 2.58 ns. As at the top's reset pins, shift mode has no hold relation on this pin, because the tester holds the
reset steady while it shifts, and function mode keeps the removal check through the partition's synchronizer.

Clocks, resets and test
-----------------------

The core tree starts at the ``clk_core`` pin, runs along the strip and feeds the four partition clock pins, the top's
registers and the FIFOs' write ports. Inside a partition a tree of its own feeds about 1,850 flip-flops, 28 clock
gates and the eight macro clock pins. The library limits every pin to a fanout of 8 and drive-16 cells are excluded,
so the trees are built of ``sg13g2_buf_2`` to ``sg13g2_buf_8`` in clusters of 8. About 1,900 sinks therefore need
four levels of buffers below the root (8^4 = 4,096), and the top's 3,000 core sinks the same four. The top's tree
delivers each partition's clock pin early by the partition's own insertion delay, which its timing view gives. The
link tree is small (about 330 registers and the FIFOs' read ports) and stays at the west end of the strip.

The routed trees (runs ``partition_to_gds`` and ``top_to_gds``, layout commit fe72fa7) came out as follows. The
figures are sign-off's partial runs at the slow corner, where skew is the spread of the registers' arrivals.

================================= ================ ===========================================
Tree                              Buffers          Insertion delay, skew
================================= ================ ===========================================
partition, ``clk_core``           539              1.59 ns mean (1.39 to 1.72 ns), 0.20 ns
top, ``clk_core``                 1,003            4.28 ns mean at the top's registers, 0.23 ns,
                                                   partition pins reached at 2.45 ns
top, ``clk_link``                 199              included in the top's figures
================================= ================ ===========================================

Flat timing through the partitions' netlists (``make check-flat-timing``) puts the partitions' registers at 3.92 to
4.71 ns at the slow corner, so the top's tree and the partitions' trees end within 0.79 ns of each other. The top's
tree is deep (up to 20 levels) because the fanout limit of 8 and the missing drive-16 buffers leave no strong root
driver, and it still passes the clock checks.

After the merge queue change the top's tree reaches its 2,010 core registers at 4.19 ns mean with 0.26 ns of skew
and its link registers at 1.48 ns, and flat timing puts all core registers at 3.84 to 4.61 ns (sign-off and
``make check-flat-timing`` in the clean run at commit 882b84c, ``runs/release.rst``).

Clock trunks of the top
~~~~~~~~~~~~~~~~~~~~~~~

From revision C the top's trees are no longer the tree builder's alone. The tree builder gave the top a different
tree for every small move of the placement (``clk_core`` insertion 4.05 to 4.58 ns and ``clk_link`` 1.71 to 2.48 ns
over moved placements, ``runs/power_analysis_c.rst``), and the chip balances its interface registers against the
mean clock arrival that the integration notes publish. That arrival is the trunk's aim at every corner:

============ ========== ========== ==========
Clock        slow (ns)  typ (ns)   fast (ns)
============ ========== ========== ==========
``clk_core`` 3.937      2.443      1.642
``clk_link`` 1.195      0.749      0.506
============ ========== ========== ==========

A script in the tree stage (``flow/clock_trunk.tcl``, settings under "Clock tree" in
``flow/stub_finder/settings.tcl``) builds a trunk of ``sg13g2_buf_8`` from each clock pin, with a repeater at least
every 400 um and the same number of cells on every branch of a level. The tree builder then builds only the leaves
below the trunk's taps and below the clock gates that hang from them. It balances a tree against the trees that
already stand behind its gates, but not against those that it builds in the same call, so the gates' own nets are
built first, the deepest first, and the taps last. Its buffers may stand 600 um apart there. At the flow's 160 um the
link tree below a single tap came out eight levels deep on the baseline's placement, and at 320 um it came out ten
levels deep on revision C's (1.50 ns at the slow corner in the estimate, 1.407 ns in sign-off, 212 ps over the
published figure). At 600 um the same placement gave 1.17 ns in the estimate.

The trunk aims at the published figures on the placement estimate's scale. On that run sign-off's extraction read
the ``clk_link`` tree 94 ps (slow) and 88 ps (fast) earlier than the estimate, and the ``clk_core`` tree 13 and
36 ps earlier. The link's aim therefore carries 90, 80 and 88 ps more (1.285, 0.829 and 0.594 ns), and the core's,
whose offset lies well inside the 50 ps, is the published figure itself.

The ``clk_core`` trunk starts with a common delay chain at the pin and then splits. One branch runs north to a
buffer under the middle of the partition row and on to the four partition clock pins, which lie 843 um apart, as a
balanced binary tree (nodes at 918 and 2,605 um, one buffer 15 um below each pin). The other branch runs to the
centroid of the top's sinks and feeds the register groups. The sinks (registers, FIFO write ports and clock gates,
each gate weighed by the registers behind it, 2,112 in all) are split by weighted bisection along the longer side
into groups of at most 150, which gives two levels of four and 16 taps of about 130 sinks. ``clk_link`` has 344 sinks
and no partitions, so its root buffer stands at the centroid of its registers and is the one tap, and the pin's
own driver takes the wire there.

The delay stands in three places on the trunk, each a chain of delay cells that ends on a trunk buffer, so the
trunk beyond it sees a sharp edge:

* the balance chain ahead of the register groups, which brings the registers' mean arrival to that of the
  partitions' own registers. These are the partition pins' arrival plus the partition's insertion delay, the mean of
  the shortest and longest clock tree path of its timing view (``BLOCK_VIEWS``) at the pin's slew, 1.66 ns at the
  slow corner and 0.71 ns at the fast one today. The view is read at run time, so the trunk follows the partition's
  tree when it changes. A negative balance puts the chain on the partition branch instead;
* the common chain at the pin, which brings the registers' mean arrival to the aim;
* a trim ahead of each tap whose leaves came out shorter than the latest group's, by as much as the difference.

The chains are built of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_2``. Each cell's delay is measured in the chain on the placed layout, at the slow and the fast corner,
and the cells are picked for the least miss at both corners, in three rounds of placing and timing and then single
cells added, removed or swapped while the larger miss of the two corners shrinks. On the first trial placement (the
baseline's partition and top RTL with the trunk) the cells gave:

=========================== ============ ============
Cell                        slow (ns)    fast (ns)
=========================== ============ ============
``sg13g2_dlygate4sd3_1``    0.548        0.240
``sg13g2_dlygate4sd2_1``    0.282        0.120
``sg13g2_dlygate4sd1_1``    0.201        0.083
``sg13g2_buf_2``            0.115        0.049
=========================== ============ ============

The cells' fast to slow ratios lie between 0.41 and 0.44, and the whole tree's is 0.43 in the estimate, against
0.417 in the published figures, so the choice of cells can centre the two corners but not move one far against the
other. On that placement the chains came out
as ``dlygate4sd2``, ``dlygate4sd1``, ``dlygate4sd1`` and ``buf_2`` at the pin and ``dlygate4sd3``, ``dlygate4sd2``
and ``buf_2`` ahead of the registers, and 15 of the 16 taps have a trim of one to three cells (up to 0.56 ns, since
the latest group holds the long gated branches in the east of the strip). The estimate puts the partitions' pins at
2.26 ns, and ``clk_link`` needs no delay cell: its tree alone lands 25 ps over the aim in the estimate, and the
smallest cell would add 0.115 ns.

The trunk holds 105 cells (66 ``buf_8``, 20 ``buf_2`` and 19 delay cells), all dont_touch so that the repairs
leave them. Its nets stay free, since the route stage puts antenna diodes on the partitions' clock pins. The tree
stage's report ``4_cts_trunk.rpt`` gives each cell's measured delay, each group's arrival and trim, the rounds and
the chains. The estimate on placement parasitics reads later than sign-off's extraction: by 16 ps (slow) and 35 ps
(fast) for ``clk_core`` and by 66 and 61 ps for ``clk_link``. Sign-off's timing of that trial layout, routed, gave:

============ ============== ============== ============== ==============================
Clock        slow (ns)      typ (ns)       fast (ns)      Skew at port registers, slow
============ ============== ============== ============== ==============================
``clk_core`` 3.907 (-30 ps) 2.445 (+2 ps)  1.645 (+3 ps)  0.068 ns
``clk_link`` 1.154 (-41 ps) 0.719 (-30 ps) 0.480 (-26 ps) 0.023 ns
============ ============== ============== ============== ==============================

Setup slack is 3.03 ns and hold slack 0.096 ns there, and the clock slew at typical is 55 ps. The moves are
against the published figures, and ``make check-clock-arrival`` holds each within 50 ps.

Each reset is synchronized in its own domain and also into the other one. The link reset reaches the core side
through two core stages, and it is low there for at least a link period, which is longer than a core period. The
core reset reaches the link side through a flip-flop on ``clk_link`` (``u_core_reset_catch``) that ``rst_core_n``
clears at once and that reloads the core domain's synchronized reset, ahead of two link stages. That flip-flop
stays low until the first link edge after the core logic's release, so even a pulse whose synchronized copy falls
between two link edges holds the link side. The core logic is released two core edges after ``rst_core_n`` rises.
The link side is released two link edges after ``rst_link_n`` rises, and at the third or fourth link edge after the
core logic. The FIFO and reply queue write sides are released two core edges after the link domain's own reset
synchronizer. The write-pointer synchronizers into the link domain have three stages, as many as the core
reset's path there, whose first flip-flop is cleared at once, so the link side is held no later than the edge at
which a pointer cleared by a core reset can reach it. Each partition passes the reset from the top through two local stages of its own,
because the buffer tree to its 1,900 flip-flops took 3.3 ns at placement and, behind the 3.0 ns input budget,
missed the recovery check by 2.7 ns. The local stages give that tree a whole cycle and delay the partition's
release by two cycles. ``test_mode`` bypasses every reset synchronizer.

At the top the resets are distributed by trees that the place stage builds (``flow/reset_tree.tcl``), not by the
layout tool's repairs, whose chains of ``sg13g2_buf_2`` took 3.75 ns to reach ``u_partition3`` at the slow corner.
There is a tree for each reset pin and one for each bypass multiplexer that the pin reaches. The four partition
pins hang on a trunk of their own, which carries nothing else: ``sg13g2_buf_8`` repeaters along the strip, and a
driver below each partition's halo. The registers are gathered in groups of up to 8 within 300 um under
``sg13g2_buf_4`` leaves, the groups again under ``sg13g2_buf_8`` while a level still halves the count, and a second
trunk joins the top groups. A buffer is repeated after 600 um of wire, which a ``sg13g2_buf_8`` drives in about
0.2 ns at the slow corner, and the distances to a buffer's loads add up to at most 1,200 um. With 800 um hops, or
with no bound on a buffer's wire, the layout tool's crosstalk check found reset nets that switching neighbours could
flip, and with these it finds none. The
trees' cells and nets are marked dont_touch, so the later repairs and sizing recovery leave them as they are. Only
the four nets from a pin driver to its partition stay free, because the route stage puts an antenna diode on each.
On release 3.0.1's layout the trees are these (the place stage's log, buffers counted in its DEF):

================================= ======== ======= ==========================================
Tree                              Loads    Buffers Loads in detail
================================= ======== ======= ==========================================
``rst_core_n`` pin                7        2       four synchronizer stages, the catch flip-flop, two
                                                   bypass muxes
core reset (``u_core_reset``)     1,901    337     four partition pins, 1,897 top loads
core queue reset                  96       19      FIFO write sides
``rst_link_n`` pin                5        2       four synchronizer stages, one bypass mux
link queue reset                  346      84      link registers
================================= ======== ======= ==========================================

The reset reaches the partition pins in test mode as follows on release 3.0.1's layout, the later of the rising and
falling arrival (``make reset-arrival``: sign-off's netlist, constraints and extraction of the top, partitions as
their timing views). Before the trees it took 2.48 to 3.75 ns at the slow corner.

================ ======== ======== ========
Pin              Slow     Typical  Fast
================ ======== ======== ========
``u_partition1`` 1.52 ns  0.95 ns  0.62 ns
``u_partition3`` 1.00 ns  0.63 ns  0.41 ns
``u_partition0`` 1.22 ns  0.76 ns  0.49 ns
``u_partition2`` 1.40 ns  0.88 ns  0.58 ns
================ ======== ======== ========

Scan is full scan with ``sg13g2_sdfrbpq`` flip-flops, swapped in after the floorplan and stitched by location after
the first global placement. Each partition has two chains of about 930 flip-flops. The top has nine: chains 0 to 7
each run through one partition chain and then about 380 top core registers, and chain 8 holds the link domain. No
chain crosses a clock domain and none ends on a synchronizer's first stage. Register banks with a common enable
are clock gated with ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, whose test enable is ``scan_en``.

Approved cells
--------------

``scripts/approved_cells.py`` reads the installed slow-corner Liberty at build time and excludes, by the Liberty's
contents: combinational cells with four or more inputs (``and4``, ``nand4``, ``nor4``, ``or4``, ``a22oi``, ``mux4``),
the 2-2-1 AOI, latches other than the clock gates, three-state drivers, the bus holder and every drive-16 cell. It
then checks the result against those names and stops if the rule and the names disagree. The list feeds the
don't-use setting of synthesis and of every layout step, and ``scripts/audit_cells.py`` holds each netlist and
placed database to it, macros, fill and tie cells aside.

Size
----

``TOP_SLOTS`` is the sizing parameter. The first syntheses (approved cells, slow corner, functional SDC) gave:

============================ ============= ============= ===========================
Netlist                      TOP_SLOTS = 8 TOP_SLOTS = 9 Estimate
============================ ============= ============= ===========================
``event_partition``          13,937        14,588        15,000
``stub_finder`` own cells    9,464         9,488         11,000
four partitions and the top  65,212        67,840        71,000
============================ ============= ============= ===========================

``TOP_SLOTS`` = 9 comes nearest 71,000 and is the setting. The design is still 3,160 cells (4.5%) short at its
largest slot count. The vote generator, about 45% of a partition, is what the parameter moves. The rest of the gap
is that the registers behind the clock gates need no enable multiplexers and that the top's masks and working
copies map to fewer cells than estimated. The layout adds the clock trees, repair and hold buffers. No logic was
added to reach a size. The block sustains 6 bottom and 9 top clusters per crossing.

The netlists at RTL freeze had 14,722 cells a partition (port buffers and the partition's reset synchronizer were
added after the first synthesis) and 9,488 in the top. Sizing the four merge queues from six entries to the one that
the schedule uses (see Stub merge) took 696 flip-flops and their multiplexers out of the top, which now has 7,512
cells.

The estimate of about 71,000 cells is therefore corrected to the size of the design as built, since ``TOP_SLOTS`` is
already at the top of its range and no logic is added to reach a size:

===================== ========= ================ =====================================================
Netlist               Estimate  Corrected plan   Why it differs
===================== ========= ================ =====================================================
``event_partition``   15,000    14,722           within 2% of the estimate, at the largest ``TOP_SLOTS``
``stub_finder`` own   11,000    7,512            see below
four partitions, top  71,000    66,400           4 x 14,722 + 7,512
===================== ========= ================ =====================================================

The top's own logic is 3,488 cells under its estimate for two reasons. The estimate sized the merge queues at six
entries each, and the schedule needs one, which took 1,976 cells out (the difference between the 9,488 and 7,512
netlists). And 1,954 of the top's 2,338 flip-flops (masks, programmed and working copies, counters, the broadcast
and reply registers) sit behind the RTL's 102 clock gates, so they need no enable multiplexer each.

The stub class filter (see the section on it below) adds 254 cells to the top's synthesized netlist.

Floorplan
---------

The partition macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.8 x 137.0 um) have every pin on one long edge. They
stand in two face-to-face pairs north of the logic:

=========================================== ==============================================
From north to south                         Contents
=========================================== ==============================================
``u_bank_1_0`` R0, 68 um channel,           even update pipeline and its read registers
``u_bank_0_0`` MX                           in the channel
``u_bank_1_1`` R0, 68 um channel,           odd update pipeline in the channel
``u_bank_0_1`` MX
logic region                                cluster store, vote generator, touched lists,
                                            peak finder, classifier, stub output, every pin
=========================================== ==============================================

The macros block Metal1 to Metal4 and Metal5 runs east-west, so north-south wires pass a macro row only beside its
two ends, on Metal2 and Metal4. The row next to the logic carries both update pipelines (per parity 32 increment
bits, two 8-bit addresses, 32 drain bits and about 5 controls), about 170 signals, and with clock, reset and scan
about 185. The global router keeps 35% of Metal2 and 85% of Metal4, so an end w um wide offers w / 0.48 x 1.2 = 2.5w
tracks, and both ends 5w. At 70% use this asks for w >= 185 / (0.7 x 5) = 53 um, and we take 55.2 um on each side.
The core is therefore 702.8 + 2 x 55.2 = 813.6 um wide (the macro width fixes it, not the area).

The core height follows from the required 53% starting utilization. With the synthesized cells counted as their
scan twins (236,618 um2 at ``TOP_SLOTS`` = 9) and the four macros (385,067 um2), the core is
(236,618 + 385,067) / 0.53 / 813.6 = 1,442 um high, rounded to 1,443.96 um of whole rows, and the partition die
823.2 x 1,451.5 um with its margins. The floorplan stage reports 52.9%. That outline was frozen with the RTL, so
revision C keeps the core height (``core_height_frozen``) and its smaller netlist (233,847 um2 as scan twins) fills
the core to 52.7%, within the half point that ``check-floorplan`` allows around 53%. Each channel holds one
parity's pipeline and the hold buffers of about 100 macro inputs, about 25,000 um2, which fills the 15 rows inside
the halos to about 65%.

The top is a rectangle of 1.6:1 with the long side south. The four partitions stand in one row with 20.16 um
channels (at most 25 are allowed), so the row is 4 x 823.2 + 3 x 20.16 plus the margins, and the die
3,362.9 x 2,101.7 um. The strip under the row is then 642.6 um high, more than the top's own logic needs
(about 210,000 um2 of cells and two 685.5 x 219.8 um FIFO macros), because the ratio and the partition's width fix
the height. From west to east the strip holds FIFO 1 and FIFO 0 (both MX, pins facing the merges), the merges,
the configuration registers and masks, and the receiver and taps under the cluster bus pins. The partition order in
the row, west to east ``u_partition1``, ``u_partition3``, ``u_partition0``, ``u_partition2``, gives the shortest
stub buses to the FIFOs.

Pin plan
--------

Every top pin is on the south edge, west to east in the readout core's order: stub port 1 (data 31 down to 0, valid,
ready), ``clk_link`` and ``rst_link_n``, stub port 0, ``clk_core`` and ``rst_core_n``, ``cluster_in[63]`` down to
``cluster_in[0]``, and the test pins. The partition pins are all on its south edge, facing the strip, west to east:
stub outputs, configuration, clock and reset, the cluster bus, ``ready`` and the test pins.

Power
-----

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps across the macros (whose
supply pins run upright on Metal4) and TopMetal1 straps, which are the partition's supply pins. The TopMetal1 pitch is
a twelfth of the partition's pitch in the row, (823.2 + 20.16) / 12 = 70.28 um, so the top's straps meet those of
every copy. Over the row the top draws each partition strap again as a strap and supply pin of its own, so that the
top's abstract offers the chip supply pins over the whole block. The top uses the same layers, adds TopMetal1
signals in the strip only, and leaves TopMetal2 to the chip.
The static drop limit of 2.5% per rail is shared equally, 1.25% inside a partition and 1.25% in the top, because the
two add.

The chip feeds the block from its TopMetal2 grid, whose east-west straps meet our TopMetal1 straps only where they
cross them. We assume one chip strap of each net at least every 720 um, each at least 6 um wide, at any phase
relative to the block. The drop of each level is analysed with its supplies fed at those crossings alone
(``power.sources`` in ``signoff/<level>.sources.toml``).

The pitch follows from the partition's straps, which are 1,451.52 um long. A chip strap feeds one of them where a
TopVia2 cut (0.9 um, with 0.5 um of enclosure in both metals) fits into their overlap inside the outline, so a 6 um
strap feeds if its centre lies between -1.1 um and 1,452.62 um, a range of 1,453.72 um. Whatever the phase, that
range holds two chip straps if the pitch is at most 726.86 um, and still one at twice the pitch. We take 720 um. The
drop does not bind the pitch. Each strap of a net serves a band 70.28 um wide, which at the block's mean current
density (43.11 mA over 7.07 mm2, 6.1 mA/mm2) draws i = 0.43 uA per um of strap, and TopMetal1 of 2.2 um has
r = 0.021 / 2.2 = 9.5 mohm per um. A strap end of length L that is fed from one side drops r i L^2 / 2, which is
1.0 mV for 717 um and 4.2 mV for 1,437 um, against the 15 mV of a level.

The width is set by the chip strap itself. It carries the current of a band one pitch high across the block, 43.11 mA
x 720 / 2,101.68 = 14.8 mA, half of it to each edge of the block. Any strap of the minimum 2 um carries that
(16 mA per um), and a crossing takes 0.3 mA inside the block and up to 0.5 mA at a strap end, where one cut may carry
10 mA. Fed from both edges, the strap loses 0.0145 / w x 6.1 mA/mm2 x 720 um x 3,362.88^2 / 8 = 90 mV um / w in the
middle of the block. We ask it to lose no more than a level may, 15 mV, so w >= 6.0 um. A 6 um strap holds three
TopVia2 cuts over each 2.2 um strap.

The chip may choose the phase, and each net's straps may have a phase of their own. An end of length L fed from one
side drops four times as much as a span of the same length fed at both ends, so the worst phase is the one that
leaves the longest strap end fed from one side: the chip strap next to an edge of the level just fails to hold a cut
inside the outline, and the next one lies almost a pitch further in. ``scripts/feed_points.py`` reads the routed DEF,
finds this phase for the south or the north edge in steps of 5 nm and writes a feed point for every cut, on the
centre line of the TopMetal1 strap. At 720 um the south phase puts a chip strap 718.9 um above the level's south
edge, so 716.9 um of every strap is fed from the north only. Both edges were run at both levels, and the south one,
where the partition's logic and the top's FIFOs lie, gave the larger drop in every case (``runs/ir_sources.rst``):

=================== ====== =============== =============== =============== ===============
Level               Rail   Every strap     720 um, south   720 um, north   1,440 um, south
                           fed (release)
=================== ====== =============== =============== =============== ===============
``event_partition`` VDD    0.031%          0.141%          0.069%          0.438%
``event_partition`` VSS    0.038%          0.128%          0.077%          0.391%
``stub_finder``     VDD    0.039%          0.187%          0.165%          0.214%
``stub_finder``     VSS    0.036%          0.197%          0.176%          0.219%
=================== ====== =============== =============== =============== ===============

Every rail stays under a sixth of its 1.25% at the assumed pitch and under two fifths at twice the pitch. The runs read
somewhat more than the estimate above, because the partition draws most of its current in its southern half. The
top's figure moves little with the pitch, since its worst point lies in the strip beside FIFO 1, which the phase
feeds from the north in every case. None of the figures includes the drop in the chip's straps and cuts.

Spare cells
-----------

Each level carries clusters of spare cells, so that a later fix can be made in the metal layers alone. A cluster
holds 2 ``inv_2``, 2 ``nand2_2``, 2 ``nor2_2``, one each of ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``mux2_1`` and
``buf_4``, 2 ``dlygate4sd3_1`` for hold, 2 ``antennanp`` diodes, 2 ``sdfrbp_1`` flip-flops and the ``slgcp_1``
clock gate that clocks them, all on the approved list (``sg13g2_`` prefix). Their 28 inputs (the flip-flops' D
included) go to ``tielo`` cells, at most 8 on each because the Liberty limits every output to a fanout of 8, and the
gates' outputs stay open. The logic gates and ties are don't-touch. The clock gate and the flip-flops are not,
because the tree builder must hang the clock gate on the clock tree and may buffer the gated clock. The clock gate
takes an ungated leaf of its domain's clock and ``scan_en`` on its test enable (SCE). The flip-flops take the gated
clock (GCLK), the reset that most registers of the domain take (the output of the domain's reset multiplexer, so
that ``test_mode`` bypasses it as for every other register), ``scan_en`` and a place in that domain's chains.

The clock gate stays closed in function mode, so the flip-flops' clock pins draw no power until a fix needs them.
Its enable (GATE) is held low by the cluster's first flip-flop (``spare_core_03_sdfrbp_1_0`` in
``spare_core_03``), whose Q drives the net ``spare_core_03_enable`` and whose D is tied low. A tie on the enable
would be simpler, but the timer takes a tied enable with ``scan_en`` at 0 for a constant clock and leaves the
flip-flops behind it unclocked in function mode, which the flow's check after global placement and sign-off's
``constrained`` check both refuse. The first flip-flop resets low, and when the gate opens it loads its tied-low D,
so the gate closes again within a cycle, also after a scan load that left a one in it. In shift the test enable
opens the gate and both flip-flops shift as before.

A fix that uses a spare flip-flop rewires its D, hangs its loads on the net of its Q, and must also open its gate.
The gate's enable moves onto a constant one, the output of one of the cluster's inverters, whose input stays tied
low. The chain stays whole. These rows of a reconnection table (``flow/metal_eco.mk``) take the second flip-flop
of ``spare_core_03`` into use::

    spare_core_03_sdfrbp_1_1  D     <data net>       spare_core_03_tielo_1_net
    <load cell>               A     <net of its Q>   <load's net before>
    spare_core_03_inv_2_0     Y     eco_open_03      -
    spare_core_03_slgcp_1_0   GATE  eco_open_03      spare_core_03_enable

The metal-change stage (``flow/eco_metal.tcl``) stops if a spare flip-flop that the table uses still has its
gate's enable on a flip-flop or a tie-low cell, and ``check-eco-pins`` and ``check-spares-metal-eco`` fail on the
same change (planted cases ``tests/eco_pins/gate_closed`` and ``tests/cases/spares_stub_finder_eco_closed.txt``).
Note that the open gate also clocks the other flip-flop of the cluster, which then loads its tied-low D in every
cycle and stays a spare.

The clusters are laid out by ``flow/spare_cells.tcl`` after the first global placement and before the scan stitch,
with the settings in ``flow/<level>/settings.tcl``. Every cell of a cluster must lie within 300 um (Manhattan
distance, between cell centres) of every register of the level. A cluster is a block of whole rows, and its
extent e is the distance from its middle to its farthest cell centre. We keep a margin m = 20 um for the moves of
the registers in the placements that follow, so a register must lie within r = 300 - m - e of a cluster's middle.
A lattice cell of w by h keeps every point within w/2 + h/2 of its centre, so over the registers' bounding box
W by H we take the fewest nx x ny cells with W / (2 nx) + H / (2 ny) <= r. Each cluster then moves from its lattice
point towards the centre of the logic in its lattice cell (area-weighted), in steps of a quarter, as far as every
register of the cell stays within 300 - m of its farthest cell, onto the nearest free rows. A lattice cell without
registers gets no cluster, and a register that still has no cluster within 300 - m gets one of its own. The
figures below are those of the run in ``runs/spare_cells.rst``, made before the stub class filter joined the top's
RTL. In release 2.0 the top holds 2,388 registers, its lattice and cluster count are the same, and the worst routed
register stands 273.6 um from a whole cluster (``runs/release_2_0.rst``).

=================================== ========================== ==========================
Figure                              ``event_partition``        ``stub_finder``
=================================== ========================== ==========================
Registers at global placement       1,856 over 604.2 x 1,286.1 2,338 over 2,989.1 x 622.0
                                    um                         um
Cluster block and extent e          5 rows, 20.16 x 18.90 um,  4 rows, 23.04 x 15.12 um,
                                    e = 16.7 um, 22 cells      e = 15.3 um, 21 cells
Limit r = 300 - 20 - e              263.3 um                   264.7 um
Lattice, pitch, W/(2nx) + H/(2ny)   2 x 6, 302.1 x 214.4 um,   14 x 2, 213.5 x 311.0 um,
                                    258.2 um                   262.2 um
Clusters                            12                         29: 27 of the 28 lattice
                                                               cells, and 2 added
Spare cells, area                   264, 4,093 um2             609, 9,682 um2
Worst register to whole cluster,    291.5 um                   264.8 um
routed (``make check-spares``)
=================================== ========================== ==========================

In the top's strip of 643 um the registers span 622 um in height, so one row of clusters would leave points 311 um
away in y alone, and two rows leave 155.5 um, which allows a pitch of 2 x (264.7 - 155.5) = 218 um in x, so 14
columns. One lattice cell of the south row, at the east end, holds no register. The FIFO macros fill the south row's
cells at the west end, so the clusters of those cells stand beside them, all but one to the north. The stub port
registers in the band under the FIFOs (``u_port0`` at x = 1,232 um and ``u_port1`` at x = 367 um, both at y = 19 um)
were then out of reach and got a cluster each beside the south edge. In the partition the four lattice cells over
the macro stack put their clusters into the two bank channels, two in each, since those hold the channel registers.
There a block of four rows left two gcell edges in the east part of the lower channel one track over capacity at
global route, and five rows routed clean.

Release 2.0 laid one lattice over all registers and gave the link domain the clusters of the two lattice cells
that held most of its registers. Measured by clock domain, that left 93 of the 328 link registers between 300.4 and
715.6 um from a link cluster (worst ``u_port0.u_data.q[1]``) and four core registers up to 318.3 um from a core
cluster. Revision C therefore lays one lattice for each clock domain over that domain's registers, the largest
domain first, and a register counts only clusters of its own clock (``flow/spare_cells.tcl``). The core clusters
move towards the logic of their lattice cell as before, the link clusters towards their own registers. At the top
the link registers (stub ports, FIFO read sides, reply queue and the link reset synchronizers) span 1,141 x 442 um,
which a lattice of 4 x 2 cells of 285.3 x 221.2 um covers within 253.2 um, so seven link clusters stand along the
stub ports, FIFO 1's read side and FIFO 0 with the reply queue. The core lattice keeps 14 x 2 cells and gives 25
clusters. In all the top holds 32 clusters, 672 spare cells and 10,683 um2 (29, 609 and 9,682 um2 in 2.0), and chain
8 grows from 332 to 342 flip-flops. The partition has one domain, so its plan and layout are unchanged.

The clock gate adds one cell to each cluster, 23 in the partition and 22 at the top. The partition's block keeps its
5 rows of 20.16 x 18.90 um. The top's block grows to 24.48 x 15.12 um with e = 17.2 um, so r = 262.8 um, and the core
lattice of 14 x 2 cells (262.3 um) still holds with 0.5 um to spare, so another cell in the top's mix would need a
larger lattice.

Revision C's netlist moved the partition's registers. With the margin at 20 um, its first layout left a bank
pipeline register (``g_parity[1].u_bank_update.u_sum_stage.q[65]``) 309.2 um from the nearest whole cluster, since
the registers moved up to 29 um past the 280 um that the clusters' placement had kept. The partition's margin is
therefore 40 um, which asks for a lattice of 3 x 5 cells of 210.9 x 255.8 um (half-diagonal 233.4 of 243.3 um) and
15 clusters. The table gives the routed reach of release 3.0's layouts, from ``make check-spares``.

================================ ============ ====================== ==========================================
Level and domain                 Registers    Lattice and clusters   Worst register to a whole cluster, routed
================================ ============ ====================== ==========================================
``event_partition``, clk_core    1,862        3 x 5, 15              254.0 um
``stub_finder``, clk_core        2,061        14 x 2, 25             274.1 um
``stub_finder``, clk_link        328          9 clusters             209.0 um
================================ ============ ====================== ==========================================

Clusters are named ``spare_<domain>_<number>``, each cell after its cluster, cell and index
(``spare_core_03_nand2_2_1``), and the clock gate's nets after its cluster (``spare_core_03_gclk``,
``spare_core_03_enable``).

RTL freeze and outline
----------------------

The RTL is frozen at commit cbe32c5. Both levels were routed from it to GDS, and whole sign-off runs of both
(commits be99a94 and 5125a3c) gave SIGNOFF PASS, the testbench, coverage and mutant checks included. Later RTL
changes need a reason from a report, a review or a failing test.

One change followed. A surviving mutant (an entry of a merge queue loading whenever the write pointer selects it)
showed that the queues never held more than one entry, so five of their six entries were dead logic. The queues
were cut to one entry with an assertion at that bound, and the design gained ``latency_check``, which drives
nothing. The partition's RTL is unchanged, its netlist is the same, and the top was rebuilt from synthesis.

The outline proposed for the lock follows from the routed results:

=================== ======================= ================================================================
Level               Die (um)                Derivation
=================== ======================= ================================================================
``event_partition`` 823.20 x 1,451.52       width: macro 702.8 um and two 55.2 um end columns for the
                                            north-south wires, plus 4.8 um margins; height: 53% starting
                                            utilization of the nine-slot netlist and the four macros, plus
                                            3.78 um margins
``stub_finder``     3,362.88 x 2,101.68     width: four partitions and three 20.16 um channels, plus 4.8 um
                                            margins; height: the width over 1.6, in whole rows, long side
                                            south
=================== ======================= ================================================================

The partition's outline leaves no room in width, because the end columns carry the pipelines' wires past the
macros. If the partition's logic grows, the partition grows in height. The top's width, and with it the top's
height, then stay as they are, and the strip under the row becomes lower by the same amount.

Stub class filter
-----------------

The stub class filter of ``doc/interface.rst`` was added in release 1.1 and is part of the top's RTL. It is
synthesized, placed and routed with the rest of the top, and the partitions are not touched by it.

The filter sits between the merges and the FIFO writes. A register holds the minimum class, and a table of 16
two-bit entries, indexed by the crossing tag modulo 16, holds the minimum that each crossing in flight was
dispatched with. With a crossing's first word sampled at edge 0, the broadcast register starts it at edge 1 and the
table entry is written at edge 2. A write executes at the judge edge of its slot, edge 3, so the next slot's entry
(written at edge 5) holds the new value and the write's own slot and every earlier one keep the old value. Each
stub reads the entry of its own tag at the FIFO write, which was edge 34 at the latest in every run and is held to
40 by ``latency_check``. Crossing m + 16 overwrites the entry at edge 2 + 48 = 50, so an entry outlives its
crossing by at least 10 cycles. Stub writes never wait for the link, because a full FIFO drops.

The compare is combinational in the FIFO write cycle. Its path runs from the merge output register through a 16:1
two-bit multiplexer and a two-bit compare into the FIFO write enable, the drop counters and the count of filtered
stubs. Synthesis meets the core clock on it with little margin (``build/stub_finder/synth_estimate.txt`` puts the
top there, from ``u_merge0`` into a drop counter), so the compare takes no register stage of its own and the
latency stays at 34 cycles. A register stage would add one cycle, and the table entry would still outlive its
crossing. The count of filtered stubs steps by 0, 1 or 2 in one 16-bit register and saturates like the other
counters, so every read and clear sees it exactly as in release 1.1. The table, the register and the counter have
no clock gate, as in release 1.1.

The RTL is ``rtl/stub_filter.sv``, a read-back input of ``config_registers`` and the AND of each merge output
valid with its pass flag in ``stub_finder``. Release 1.1 (commit 32bde64) held the same RTL and bench changes as
patches and inserted the synthesized filter into release 1.0's routed top by a script (``runs/eco1.rst``). That
flow stays at its commit.

Power plan (revision C)
-----------------------

Revision C recovers power with the function unchanged. The baseline draws 67.01 mW in the sustained window of the
workload run and 24.12 mW in the idle window, 10.54 and 4.06 mW a partition (``runs/power_analysis_c.rst``). In a
partition 4.90 mW of the 10.54 mW is the flip-flops' clock pins and 2.26 mW the clock tree, and at idle those two
still take 3.83 of 4.06 mW, so the levers below act mainly on the clock. Each is judged on its own power group,
against the scatter band of that group: a clock-tree saving must exceed 1.25 mW a partition or 0.94 mW at the
top to count. Sequential and combinational savings need no such margin, since those groups moved by under
0.08 mW over the moved placements.

The candidates, ranked by their saving in the block at full load and at idle:

==== ========================================= =============== =============== ============================================
Rank Change                                    Saving, block   Saving, block   Cost and risk
                                               sustained (mW)  idle (mW)
==== ========================================= =============== =============== ============================================
1    Enable ``u_peak_finder.u_results`` only   about 4.4       about 4.4       Partition change. Its gate is open in every
     in the cycles that load a result (its     (1.1 a          (1.1 a          cycle while a flip-flop changes in 8% of
     246 flip-flops change in 8% of cycles     partition)      partition)      them. The enable joins the partition's worst
     on average)                                                               path (bank read data into the peak finder,
                                                                               0.968 ns of slack). The flip-flops stay on
                                                                               their chains through the gate's test enable.
                                                                               The partition's insertion delay and so the
                                                                               top's arrival can move.
2    Split ``u_vote_generator.u_entries``      about 1.6       about 0.2       Partition change. 246 flip-flops behind one
     into per-entry gates (enabled 58%,        (0.4 a                          gate that is open in 58% of cycles, with 11%
     changing 11%)                             partition)                      of them changing. Area of 8 to 16 gates,
                                                                               more clock sinks for the tree.
3    Gate the spare flip-flops' clock behind   0.8             0.8             Both levels. Every spare flip-flop (88 at
     a clock gate whose enable is tied, and                                    the top and in the partitions) takes its
     opened by the metal change that uses it                                   clock now. A change that uses a spare must
                                                                               then also rewire the gate's enable, and the
                                                                               spares must still shift in scan through the
                                                                               test enable.
4    Gate the ungated registers that change    about 1.0       about 0.8       Both levels. ``u_drain_sequencer`` (35
     rarely: the drain sequencer and phase                                     flip-flops, 10% change) and the phase
     register in each partition, the                                           register (25) in a partition, the receiver's
     receiver's registers and bus gate at                                      103 ungated registers and its bus gate that
     the top                                                                   is never closed. Top change for the latter.
5    A clock tree built for power: fewer       0 to 1.2 a      the same        Counts only beyond the bands. The baseline's
     levels and larger leaves in the           partition, 0 to                 trees lie at the low end of both, so a
     partitions, delay cells for the top's     1 at the top                    setting must give the same tree power on
     long ``clk_core`` chain                                                   every moved placement. The top's chain sets
                                                                               the arrival that the chip balances against
                                                                               (50 ps).
6    Sizing recovery within the slack          about 0.5       under 0.1       Both levels. Combinational power is 1.69 mW
                                                                               a partition and 2.88 mW at the top at full
                                                                               load; the partition has 0.968 ns of slack,
                                                                               the top 2.73 ns.
7    SRAM enables only on the accesses that    none found      none            The banks take one read and one write a vote
     the function needs                                                        word, the FIFOs one write a stub accepted
                                                                               and one read a stub sent, and every enable
                                                                               is low at idle. The FIFOs' 10.5 mW is access
                                                                               energy that the function needs.
==== ========================================= =============== =============== ============================================

The savings of ranks 1, 2 and 4 are the flip-flops' clock power behind the gate less a gate's own (about 0.004 mW),
estimated from the measured enable and change rates. None of the changes moves a port, a latency or a counter,
which the locked bench holds. Ranks 1, 2, 3 and 4 change the partition, so its layout, views and GDS change, and its
spare plan must keep every register within 300 um of a whole cluster. The clock arrival at the top's reference
registers already stands 119 ps (``clk_core``) and 712 ps (``clk_link``) later than the published figures at the
slow corner in the baseline (``runs/revision_c_baseline.rst``), and step 2 must bring it back within 50 ps or
announce it as a change at the pins.

The first estimate of rank 1 was wrong: its gate is open in every cycle because the shift and the extract phases
together cover the crossing, so a plain enable saves nothing at full load. Release 3.0 therefore writes the result
store by index (each entry in its own load phase, only when a word is present), and loads the vote generator's
dispatch entries once a crossing instead of gating each. It makes ranks 1 to 6, with rank 5 as the designed clock
structure below and sizing recovery in the partition only, and ``runs/release_3_0.rst`` gives each lever's saving
on its own group.

Partition clock tree
--------------------

In the baseline the tree builder chose the partition's tree afresh for every placement. Cells moved by a few
microns gave another tree each time: over five slightly moved placements (``make tree-scatter-event_partition``)
the tree had 434 to 581 buffers, its mix of ``buf_2``, ``buf_4`` and ``buf_8`` went from 141/207/86 to 147/99/335,
and the estimated clock group spread from 2.41 to 3.65 mW. Revision C derives the settings of the tree from the
sinks, so that every placement of the same netlist gives a tree of the same make. They stand under "Clock tree" in
``flow/event_partition/settings.tcl``, and ``flow/cts.tcl`` appends the level's ``clock_tree_options`` to its
call of the builder. The top sets none and builds its tree as before.

The sinks are 1,888 clock pins: 1,880 flip-flops (24 of them spare) and the eight SRAM clock pins. 1,749 of the
flip-flops sit behind the 28 clock gates, and each gate's output is a net of its own, so its registers form their
own group of leaves. The groups run from 6 registers (``u_peak_finder.u_total``) to 246
(``u_peak_finder.u_results`` and ``u_vote_generator.u_entries``). The root net carries the 131 ungated flip-flops,
the macro pins and the gates.

==================== ======================= ======================================================================
Setting              Value                   Derivation
==================== ======================= ======================================================================
cluster size         8                       The Liberty limits every output to a fanout of 8, clock buffers too.
                                             A group of n sinks needs at least n / 8 leaves, rounded up, which
                                             makes 246 leaves for the 28 gate groups and the root group.
leaf slew            154 ps at the slow      A full cluster loads its leaf with 8 x 2.94 fF of clock pins and
                     corner (load ratio      about 10 fF of wire (leaf nets span 63 um on average, half
                     1.0)                    perimeter, at 0.15 fF/um), so 34 fF. ``buf_2`` adds about 3.0 ps/fF
                                             to its slew at the slow corner and ``buf_4`` 1.45 ps/fF. At the
                                             builder's own aim of 92.5 ps ``buf_2`` drives only 24 fF, so full
                                             clusters sat at the edge between ``buf_2``, ``buf_4`` and a split in
                                             two, and a move of a few microns changed the choice. At 154 ps
                                             ``buf_2`` drives 44 fF, a full cluster with about 100 um of wire.
skew limit           0.30 ns                 Sign-off holds the port registers within 0.5 ns of the mean arrival
                                             (3% of the period or 500 ps with macros), and routing adds about
                                             0.15 ns to the estimated skew. At 0.15 ns the builder kept back 210 to
                                             230 ps for legalizing and routing, more than the limit itself, and
                                             found a different compromise on every placement (paths of 7 to 15
                                             levels).
buffers              ``buf_2`` to ``buf_8``, As before: drive-16 cells are barred, and the root needs the
                     root ``buf_8``          strongest buffer left for the trunk from the pin on the south edge.
==================== ======================= ======================================================================

The slower leaves stay well inside sign-off's clock slew limit of 150 ps at the typical corner. Over nine moved
placements the estimate put the worst register clock pin at 100 to 135 ps at typical (an SRAM clock pin in the
worst cases), and sign-off read 93 ps on the routed partition. A slower aim gives still fewer buffers, but at a
load ratio of 1.2 the estimate reached 153 ps. Fixing the leaf cell instead (``buf_2`` or ``buf_4`` for every
leaf) split the clusters that a fixed cell could not drive and gave wider bands. The builder finds the levels
above the leaves itself, and it has no setting for them.

The settings were judged by the scatter stage on the baseline's netlist, on the five placements of
``make tree-scatter-event_partition`` and four more moved the same way (seeds 5 to 8), with the activity of the
sustained window:

======================= ===================== ===================== ===================== =====================
Figure                  Baseline, 5 placed    Revision C, 5 placed  Baseline, 9 placed    Revision C, 9 placed
======================= ===================== ===================== ===================== =====================
clock group (mW)        2.405 to 3.653        2.073 to 2.154        2.356 to 3.653        1.977 to 2.276
clock buffers           434 to 581            409 to 443            434 to 581            392 to 458
``buf_2`` in the tree   90 to 155             281 to 318            90 to 162             259 to 325
insertion (ns)          1.755 to 2.194        1.506 to 2.393        1.692 to 2.508        1.506 to 2.393
======================= ===================== ===================== ===================== =====================

The clock group's band is 0.08 mW wide on the five placements (1.25 mW in the baseline) and 0.30 mW on nine, and
its upper edge lies 1.4 to 1.5 mW below the baseline's. The insertion delay still moves, by up to 0.89 ns, because
the builder still chooses the depth above the leaves for each placement: paths of 6 to 9 levels on one placement
and 9 to 12 on another, with the gates reached 0.96 to 1.51 ns before their last register. Buffer distances of 100
and 300 um, a tree built without timing and a ban on skew on purpose did not narrow it. On the routed partition sign-off reads the mean arrival at 1.951 ns at the
slow corner (1.635 ns in the baseline). The top takes the partition's insertion from the views of the released
layout, so only a new layout of the partition moves it.

Sizing recovery
---------------

After setup repair, the layout spends the setup slack above a margin on smaller cells and fewer buffers
(``power_recovery_margin`` in each level's settings, 0.55 ns), and hold is repaired after it, as before. Sign-off
must still read at least 0.42 ns (5% of the period) at the slow corner in function mode, so that a metal-only change
has room. The recovery aims about 0.1 ns past the margin on a placement, and extracted wires read the worst paths
faster than the placement's estimate, so the margin leaves more than that at sign-off.

The reset trees stay out of the recovery. The partition's ``rst_core_n`` reaches its flip-flops in shift mode
through the test-mode bypass and 3.48 ns of buffers, after 3.74 ns of the top's, and only flat timing sees the whole
path. Before the recovery the flow walks back from every reset and set pin, and from the partitions' reset pins at
the top, through buffers and gates to a port or a flip-flop (the synchronizers), and marks those nets and their
drivers don't-touch for that step alone. Nets and cells that were don't-touch before stay so. A reset pin takes
4.8 fF in both sizes of the scan flip-flops, so sizing the flip-flops leaves the reset trees' load as it is. On the
partition the walk holds 363 nets and 361 cells, and the reset tree's cells came out of the stage with the same
masters as without the recovery.

Each pair below is without and with the recovery on the same tree, or the baseline's sign-off run and that of
revision C, whose tree also changed. The estimates are the scatter stage's on the unmoved placement.

======================================================= ================ ================
Figure                                                  Partition        Top
======================================================= ================ ================
worst setup at placement, without and with (ns)         0.95, 0.77       2.35, 1.49
combinational group, estimate, without and with (mW)    1.715, 1.679     2.939, 2.926
worst setup at sign-off, baseline and revision C (ns)   0.968, 1.057     2.728, 1.797
combinational at sign-off, baseline and revision C (mW) 1.692, 1.642     not measured
======================================================= ================ ================

The recovery is modest, 2% of the partition's combinational group and under 1% of the top's. A margin of 0.40 ns
gave the partition the same power as 0.55 ns, so the margin is not what limits it. At the top it gave 0.013 mW for
0.86 ns of setup slack at placement, so the top leaves it out (``power_recovery_paths`` 0) and keeps the slack for
metal-only changes. The partition keeps it. Hold stays where it was
(0.096 ns at the fast corner against the baseline's 0.088 ns in the partition, 0.095 against 0.086 ns at the top).
