Design review
=============

The plan was reviewed before any design work by reading it against the requirements and working concrete cases
through it. A second reading of the plan and the requirements added cases S1 to S5, and a hand-off review of the
signed-off block added H1 to H7. The review of release 1.0 added H8 to H11, and the review of the stub class filter
of release 1.1, read against the released RTL, added E1. The review of the plan for revision B (release 2.0) added
B1 to B5, and the review of release 1.1 added H12 to H16. The review of the plan for release 2.1 added C1 to C5, and
the review of release 2.0 added H17 to H20. The review of the plan for revision C (release 3.0) added D1 to D5, and
the review of release 2.1 added H21 and H22. The review of the plan for release 3.0 added F1 to F3, and the
review of revision C's baseline added H23 to H26. Each row gives the failing
case, its severity, what changed, and the test, assertion or flow run that covers it. Runs of the testbench are
named by their plusargs (``test=workload``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full load a crossing can yield 6 stubs while a port sends 4 words per crossing it serves, so a FIFO fills
       after about 256 crossings and an 8-bit tag would wrap while a stub waits.
     - high
     - Port rate stated as 4 stubs per crossing, FIFOs absorb bursts and count drops, tag widened to 12 bits.
     - ``test=workload`` compares FIFO drops with the model, ``test=fifo`` checks the oldest stub's tag and
       that no tag repeats across crossings.
   * - R2
     - A widened flat footprint with ties to the lower bin reports wide clusters one bin low.
     - high
     - Each pair adds one vote to its own bin, and widths only mark empty fields, so a lone pair always peaks at its
       own bend.
     - ``test=votes``: an isolated pair for every bend and several widths, bend checked against the model.
   * - R3
     - A configuration write reaches the classifier at once and changes crossings still in flight.
     - medium
     - Configuration takes effect in crossing order. Each partition samples its working copy at a fixed point of
       its crossing, and the top updates the copy at the same point of the write's slot.
     - ``test=config``: offsets, limits, vote threshold and masks written during traffic, crossings before and after
       the write checked against the model.
   * - R4
     - One extra register on one partition's path makes crossings n and n+2 overlap at the merge.
     - medium
     - A 6-entry queue per merge input, the merge follows ``stub_end``, and all taps and stub buses have equal depth.
     - Tag order assertions in the stub merges and at the ports in every run; equal register depth (3 on every
       tap, 2 on every stub bus) held by ``make check-floorplan`` on the placed top.
   * - R5
     - A stray start re-locked the receiver and gave a partition two crossings too close together.
     - high
     - Superseded by S2: the phase is fixed after lock and a misplaced start voids only its own slot.
     - ``test=framing`` with stray starts at offsets 1 and 2, a start held high and a missing start; spacing
       assertions at each partition.
   * - R6
     - Reads in consecutive slots dropped the second reply with a single reply register.
     - medium
     - 8-entry dual-clock reply queue, one read per slot sustained.
     - ``test=config`` reads every register back to back, with and without link backpressure.
   * - R7
     - A reset of one domain alone left stale replies or lost stubs uncounted.
     - medium
     - Reply queue and FIFOs are emptied by either reset, stubs into a held FIFO are dropped and counted.
     - ``test=core_reset`` and ``test=link_reset``, each with a read just before the reset.
   * - R8
     - A core reset cleared stub valid between link edges.
     - medium
     - The core reset reaches the link domain only through a synchronizer on ``clk_link``.
     - Bench assertion that stub valid and data change only at link edges, in ``test=core_reset``.
   * - R9
     - Configuration packets after a core reset were dropped with the clusters while the memories cleared.
     - medium
     - Configuration packets are executed from slot 0 on.
     - ``test=core_reset``: a write and a read-back in the first slot after reset.
   * - R10
     - Cluster traffic and pipeline traffic crossing a macro row overflowed the macro ends.
     - high
     - Both macro pairs stand north of all other logic, and the plan derives the track count per row.
     - Global route of the partition with no overflow (``runs/partition_to_gds.rst``, with its congestion map), and
       the routed partition's sign-off routing check.
   * - R11
     - A larger partition pushes ``TOP_SLOTS`` below the 8 top clusters of the throughput line.
     - medium
     - None to the rule, because the requirements accept 6 to 9. The README states the sustained count.
     - Cell counts at first synthesis in the plan, and ``test=workload`` at ``TOP_SLOTS`` top clusters.
   * - R12
     - The locked cell ceilings would pass a partition at three times its estimate.
     - medium
     - None to the ceilings. The project's own counts are held against 15,000 and 11,000.
     - Cell counts of every synthesis in the run table, with the difference explained.
   * - R13
     - The 512x32 read is too slow to drive a stub port, and the macro inputs need about 1 ns of hold.
     - medium
     - Stub ports are driven from link registers only, and hold padding is planned in the channels.
     - Sign-off timing of both modes at both corners (whole runs of both levels), with the FIFO read paths in
       ``runs/top_to_gds.rst``, and hold repaired to 0.1 ns at the macro inputs.
   * - S1
     - After a core reset in running traffic the first admitted crossing could go to partition 2, so the merges
       waited for partition 0 and sent crossings out of order.
     - high
     - Admission starts at a slot whose number is a multiple of 4, and every slot of any type reaches its partition
       and returns ``stub_end``.
     - ``test=reset_traffic``: reset released while the bus runs, port order checked.
   * - S2
     - One stray start shifted every later crossing tag by one until the next reset.
     - high
     - After lock a slot begins every third cycle and the number advances every slot, a misplaced or missing start
       voids only that slot.
     - ``test=framing``: tags after each error checked against the model.
   * - S3
     - A read soon after a write returned the old value for registers applied late and the new one for masks.
     - medium
     - A read returns the latest earlier write. Programmed registers are written in packet order, and the partitions
       run on working copies updated at the delayed time.
     - ``test=config``: write then read in the next slot, for every register kind.
   * - S4
     - A configuration packet interrupted by an early start had no defined effect.
     - medium
     - A packet is executed only when its slot is judged good. Otherwise it is discarded and counted as voided.
     - ``test=framing``: a configuration packet in a voided slot.
   * - S5
     - A one-bit ``stub_dropped`` could not carry the count of a crossing with 39 stubs, of which 33 are dropped.
     - medium
     - ``stub_dropped`` is a 6-bit count valid with ``stub_end``, added to the over-cap counter.
     - ``test=votes``: a crossing with 39 stubs at vote threshold 1, counter checked.
   * - H1
     - A merge queue held six entries where the schedule never fills more than one, so some 600 flip-flops with
       their multiplexers served no case (seen as a surviving mutant on a queue entry).
     - medium
     - Queues cut to one entry, an assertion at that bound, the top rebuilt from synthesis (9,488 to 7,512 cells).
     - Queue assertion in every run; ``test=fifo`` keeps all four queues at the bound for 400 six-stub crossings.
   * - H2
     - The latency figure was taken at the stub ports less an assumed FIFO-to-port delay, away from its definition.
     - medium
     - ``latency_check`` asserts the limit at every FIFO write and prints the worst (34 edges). The port bound stays
       as ``port_latency_cycles`` and is held to 40 by the bench.
     - Every RTL run; the top's goal ``bench_latency_cycles``; netlist runs carry the port bound.
   * - H3
     - The approved-cell audit of the routed databases was not part of ``make signoff``.
     - low
     - ``check-audit`` runs the audit on each level's final netlist and routed DEF inside ``make signoff``.
     - ``check-audit``, failing case ``test-audit``.
   * - H4
     - The partition's LEF has no gate areas and the kit's antenna deck lets a driver on a higher metal protect a
       net, so a net into a partition could break the antenna ratio in the top's GDS unseen.
     - high
     - A strict copy of the kit's deck, built at run time, in which only diodes protect, runs on the merged top GDS
       in ``make signoff``. The flow's diodes at the partitions' inputs and at the loads of their outputs suffice:
       no marker, while without the 44 diodes at partition 2's outputs the gate on ``stub_dropped[5]`` reaches 205.4.
     - ``check-antenna`` on the merged top GDS, failing case ``test-antenna``.
   * - H5
     - The four-state check ran on the RTL only, where unknowns from unreset flip-flops and SRAM outputs can hide.
     - medium
     - The same bench and rule run on the routed netlists of both levels with the kit's models at zero delay.
     - ``check-xcheck-netlist``, failing case ``test-xcheck-netlist``.
   * - H6
     - The top's DRC ran the kit's main rules only.
     - low
     - The main rules stay the release bar. The extra rule groups ran once on the final top GDS, in a run of their
       own (862 rules, 48 minutes), and found no marker.
     - ``signoff run --only drc`` with the extra rules, ``runs/closure.rst``.
   * - H7
     - ``runs/runs.csv`` clipped setup slack at zero and mixed four kinds of area in one column.
     - low
     - Signed worst setup (slow) and hold (fast) slack in every row, one column for each kind of area.
     - ``runs/runs.csv``.
   * - H8
     - Static IR drop was judged with ideal supplies on every TopMetal1 pin shape, the whole length of every strap,
       so the drop along the straps and from the straps into the rows was never seen (0.038% at both levels).
     - medium
     - The chip's TopMetal2 grid is stated in the plan: east-west straps of each net at most 720 um apart and at
       least 6 um wide, at any phase. Each level is fed only where those straps cross its own, at the phase that
       leaves the longest strap end fed from one side. Worst drop 0.197% (top VSS), 0.438% at twice the pitch. The
       supply wires and vias are held to the technology LEF's DC current limits (worst 11.8%, Metal1).
     - ``power`` and ``ir`` of both levels at 720 and 1,440 um (``runs/ir_sources.rst``) and in every whole run,
       ``check-current-density`` with its failing case ``test-current-density``.
   * - H9
     - The planned size was still stated as a miss (66,400 against about 71,000) while ``TOP_SLOTS`` is at the top of
       its range and nothing may be added to reach a size.
     - low
     - The plan corrects the planned size to 66,400 cells and explains the top's own count against its estimate of
       11,000 (merge queues sized to the schedule, registers behind clock gates). The README shows the estimate, the
       corrected plan and the measured count.
     - ``doc/plan.rst`` (size), synthesis counts of every level.
   * - H10
     - The README named a release tag that a clone of the repository does not show.
     - low
     - Releases are named by their commit in the README and in their run records.
     - ``README.rst``, ``runs/release.rst``.
   * - H11
     - The top's timing models, which chip integration times against, had never been read by a timing run. Timed at
       their ports with the budgets they missed sign-off in 8 of 16 port groups, by up to 416 ps, because the delays
       from the clock pin were written without the 5% derates and the sessions read another revision of the cell
       Liberty and the flow's nominal extraction.
     - high
     - The view sessions read sign-off's cell Liberty and the corner's handed-off SPEF and scale every delay table by
       the derates. Every port group is now within 7 ps of sign-off. The partition's views, which the released top
       was built and signed off with, keep the same fault (clock-to-output about 5% fast at the slow corner). They
       stay as released, because new views would rebuild the top, and the flat timing check through the
       partitions' netlists, which derates every delay, covers those paths.
     - ``check-liberty-ports`` with its failing cases ``test-liberty-ports`` (``runs/liberty_ports.rst``),
       ``check-flat-timing``.
   * - E1
     - The released FIFO write enable, the drop counter steps and the reply read multiplexer all need a new term.
       Deriving the ECO by copying the changed registers' fan-in cones from the resynthesized netlist leaves the
       released gates of those cones dead. Removing them fails ``[frozen]`` placement, and keeping them leaves cells
       that serve no function.
     - medium
     - The netlist change is a script of insertions: an AND of the pass flag into each merge output valid ahead of
       both its loads, a 2:1 multiplexer ahead of the reply register's data, and the decode formed from the
       receiver's registers, all synthesized as one wrapper and copied into the routed top. The resynthesized
       patched RTL is the equivalence reference only. ``[frozen]`` keeps pins, pin order, outline and placement and
       leaves ``clock_tree`` out. No released cell was removed, so ``except`` is empty.
     - ``equiv`` and ``frozen`` in the ECO's whole run, ``runs/eco1.rst`` (cells added, removed and nets rerouted).
   * - B1
     - The top's constraints derate every instance by 5%, the partitions included. Partition models with derated
       delay tables, as the top's hand-off models are written, would be derated twice in the top's sign-off (a 3 ns
       output arc about 0.16 ns late, the partition's 1.59 ns tree about 0.08 ns).
     - high
     - The partition's delay tables stay nominal and its checks as the writer derates them. The models are written
       from sign-off's cell Liberty and each corner's sign-off parasitics, one session a corner. Flat timing reads
       sign-off's final netlists and corner parasitics.
     - ``check-partition-ports`` (each port group through the models in a wrapper with the top's derates, within
       50 ps of the partition's sign-off) and ``check-correlation`` (``runs/correlation.rst``).
   * - B2
     - ``[frozen] base_layers`` forbids new cells in a metal-only change. A new driver of an SRAM input needs about
       1 ns of hold at the slow corner, nine ``buf_4`` in series, and a spare gate tied to a long top wire needs a
       diode.
     - high
     - Each spare cluster holds 2 ``dlygate4sd3_1`` and 2 ``antennanp``.
     - ``check-spares`` (every cluster holds the whole mix). The rehearsal metal-only ECO belongs to release 2.1.
   * - B3
     - With every spare flip-flop on the core tree, reset and chains, a fix in the link domain would put a link
       flop on a core chain with the raw core reset.
     - medium
     - The top's west clusters have their flip-flops on ``clk_link``, the synchronized link reset and the link
       chain.
     - ``check-floorplan`` (chain domains) and ``check-scan`` (shift of the link chain with the spares in it).
   * - B4
     - The top's strip is 3,363 by 643 um with registers at both edges. A count from 2% of the cells leaves the
       partition taps and the FIFO end out of reach.
     - medium
     - The reach is 300 um as Manhattan distance. Clusters are laid on a lattice sized from it, then by density,
       and the count follows from the reach (``doc/plan.rst``, spare cells).
     - ``check-spares`` on each level's final DEF, with its failing case in ``test-spares``.
   * - B5
     - A split filter counter with a registered carry reads 0x0000 for a cycle when 0x00FF steps, keeps 0x0100
       after a clear during a pending carry, and needs look-ahead to saturate with a step of 2.
     - medium
     - ``count_filtered`` is one 16-bit counter that reads, clears and saturates as in release 1.1 at every edge.
     - ``test=filter_wrap`` (read and clear at each edge around 0x00FF on both ports) and ``test=filter_saturation``
       (0xFFFE with a step of 2 from both ports at one edge, read at each edge around it), and the 1.1 cases
       unchanged. Both failed on a split counter planted in a copy of ``rtl/stub_filter.sv``.
   * - H12
     - The top's two timing views disagree on its thinnest path. Flat timing left +0.028 ns of setup on
       ``u_merge1.u_write_data.q[19]`` to ``u_filter.filtered_count[6]`` and sign-off +0.375 ns on the same path
       between two top registers, so the partition models were not the cause. Flat timing read the flow's
       extraction with its capacitance scaled by 1.12, sign-off its own extraction per corner.
     - high
     - Flat timing reads sign-off's final netlists, its cell Liberty and its SPEF of each corner (a partition's
       with ``-path`` for each instance). In revision B the filter is placed with the rest of the top, and its
       counter path is no longer the top's thinnest.
     - ``check-flat-timing`` and ``check-correlation``, whose table (``runs/correlation_stub_finder.txt``) holds the
       filter's counter path with the 20 worst top-internal and 20 worst partition paths of each mode and corner.
   * - H13
     - The README called the partition's models about 5% fast at the slow corner. The top derates every instance by
       5%, the partitions included, so their nominal tables are derated once in the top's sign-off, as they should
       be. Their real differences from sign-off were the nominal extraction and another revision of the cell
       Liberty, which read the partition's port paths up to 89 ps apart from flat timing.
     - medium
     - The README is corrected. The partition's models are written from sign-off's cell Liberty and each corner's
       sign-off parasitics (case B1). ``doc/integration.rst`` says that the top's hand-off models carry the derate
       in their tables and must not be derated again at the chip.
     - ``check-partition-ports`` and ``check-correlation`` (``runs/correlation.rst``).
   * - H14
     - Antenna repair left no margin. The strict deck's worst ratio on the 1.0 top was 199.8 of 200, because the
       router's own cure at the end of detailed routing works to the limit, and the ECO's rerouted nets were cured
       the same way. The ECO top of 1.1 was not probed.
     - medium
     - Antenna repair runs again on the detailed routes and after the ECO stage's routing, with a margin of 15%.
       The strict antenna check marks every net from half its limit, reports each level's worst ratio, and the
       targets check holds it at 90% of the limit.
     - ``check-antenna`` and ``check-targets`` with ``test-antenna`` and ``test-targets-antenna``
       (``runs/antenna_margin.rst``).
   * - H15
     - No level has spare cells, so any later fix costs every mask.
     - high
     - Spare clusters in both levels (cases B2 to B4, ``doc/plan.rst``, spare cells).
     - ``check-spares``, ``check-scan``, ``check-floorplan`` and both levels' release runs.
   * - H16
     - Not run at the 1.1 release commit: the kit's extra DRC rule groups on the ECO top, and ``make test-checks``
       in one piece.
     - medium
     - Release 2.0 runs both at its release commit: ``make extra-drc`` on both final GDS files and ``make
       test-checks``.
     - ``runs/release_2_0.rst``.
   * - C1
     - A patch of the RTL alone fails the bench's configuration case, which reads every address up to 0x4F after
       reset and expects 0 at 0x4E, and whose random writes below 0x50 now clear all nine counters at 0x4F.
     - high
     - The RTL, model and bench changes are patches in ``eco/`` that make applies to a copy. The patched model knows
       both registers, the old cases stay with the new expectations, and new cases clear at an event on each
       counter, read in the next slot, clear at 0xFFFF and read the revision into a full reply queue.
     - ``stub_finder_eco2``'s bench, coverage and mutants on the patched copy, its gate simulation of the
       change's netlist (``runs/release_2_1.rst``), and ``make test-eco-bench`` with eight planted faults
       (``doc/verification.rst``).
   * - C2
     - Judged by ``stub_finder``, the change's netlist would be compared with 2.0's RTL and synthesis and fail at
       0x4E and 0x4F.
     - high
     - ``stub_finder_eco2`` reads the patched copy's design and synthesis, the change's DEF and GDS, with the same
       locked limits and a ``[frozen]`` table started from the rebuilt 2.0 top. Its goals are 0 cells added,
       removed, moved and resized and at most the 58 nets that the table names routed again. ``stub_finder`` keeps
       judging the rebuilt 2.0 top.
     - Both top configurations in the release run.
   * - C3
     - The write strobe is ``slot_judged & slot_good & (packet_type == 1)`` of about ten receiver registers, so a
       register stage on the whole clear would land it one edge late, and a drop at that edge would count.
     - high
     - The strobe survived synthesis (``_00727_``, active low, and its buffered copies) and is tapped. Setup on
       the new paths had 2.96 ns to spare, so nothing is registered and the clear lands in the judging cycle.
     - The bench case with a FIFO held by a link reset and a drop at every edge, on the patched RTL and in gate
       simulation of the change's netlist.
   * - C4
     - Every insertion moves a released pin: a counter's clear loads to the new gate, the reply register's D pins
       of bits 9 and 0 to the read-data gates.
     - high
     - A released input pin moves only where the reconnection table (``eco/reconnect.tsv``) lists it, 44 in all.
       Released output pins stay on their nets. The stage stops on any other move.
     - ``frozen`` with ``base_layers`` and ``clock_tree``, the goals, and ``check-eco-pins`` with its two failing
       cases.
   * - C5
     - The counters are clock gated by ``reset, clear or step``, so a clear that reaches only the zeroing leaves a
       counter unchanged in a slot without an event. The all-clear net has more loads than the fanout limit of 8.
     - medium
     - Each counter's clear is taken at the one net that feeds both its clock gate's enable and its zeroing (checked
       on the netlist for all nine), and the all-clear net is split by two ``buf_4`` cells into nets of three,
       four and two loads. Drive-1 cells drive the short nets only.
     - The bench case that clears ``count_framing`` in a slot without a framing error, ``electrical`` on the change's
       top, and ``equiv`` against the patched RTL's synthesis.
   * - H17
     - The spare check held a register to a whole cluster of any clock domain. Measured by domain, 2.0's top leaves
       93 link registers (up to 715.6 um) and four core registers (up to 318.3 um) out of reach.
     - high
     - ``check-spares`` measures reach within each domain, traced from each flip-flop's clock pin. The misses are
       listed in ``runs/spare_misses_stub_finder.txt`` and only a new one fails. A revision in all layers must mend
       them.
     - ``test-spares`` (a link cluster moved away) and the release run's ``check-spares``.
   * - H18
     - The correlation left out the top's port paths, because flat timing picked the budgets' reference register
       among the partitions' registers too.
     - medium
     - Flat timing picks each corner's reference as sign-off does and states output budgets as sign-off reads them.
       The 20 worst paths from and to the ports join the table in each mode and corner.
     - ``check-correlation`` on both tops, ``test-correlation`` with moved port budgets.
   * - H19
     - An own check run alone writes the partition's views again from a parasitics-only run, and nothing checked
       that the top's layout and sign-off read the same views.
     - medium
     - ``check-views`` compares the views' SHA-256 with every stage stamp of the top and with the sign-off run's
       inputs. Views written both ways were byte-identical on the 2.0 build.
     - ``test-views`` (a slow view with one output 5 ps later).
   * - H20
     - The partition's clock tree went from 539 buffers (368 ``buf_8``) to 434 (86) with 1% more sinks, and its
       power fell by 8%, for no known reason.
     - medium
     - Analysed, not changed. Without the spare step the 2.0 flow builds 1.0's tree byte for byte. The clusters move
       registers by 12.8 um at the median, and the tree builder settles on a shallower tree, which gives up 0.07 ns
       of register spread, 0.03 ns of hold at sign-off and 0.83 mW of clock power.
     - ``runs/clock_tree_2_0.rst``.
   * - D1
     - The top counts each partition with the power of the partition's own run, which reads the sustained workload.
       A top run on an idle window would add 4 x 7.98 mW of full-load partitions, and a partial load that
       alternates full and empty crossings loads ``u_partition0`` unlike the other three.
     - high
     - Every power figure comes from a pair of runs on the same window, the partition's first, and the top's run
       names the partition run that it counted (``partition_report``). Each window loads every four consecutive
       crossings alike.
     - The power analysis record (``runs/power_analysis_c.rst``), with the pair of runs named for each figure.
   * - D2
     - A clock tree changed for power moves the mean arrival at the top's reference registers, which the chip
       balances its interface registers against, and block sign-off cannot see it, since the reference moves with
       the tree.
     - high
     - The mean arrival at each clock's reference registers stays within 50 ps of the published figures at each
       corner, or the integration notes announce the move as a change at the pins.
     - The baseline's arrivals against the published ones (``runs/revision_c_baseline.rst``); release 3.0's
       hand-off clock report.
   * - D3
     - A lock of ``tb/`` alone leaves the bench's runs (the plusargs in both design files), the power windows (the
       sign-off settings) and the latency monitor (``rtl/latency_check.sv``) free to change.
     - medium-high
     - The lock also holds ``rtl/latency_check.sv``. The runs and the windows are recorded in ``tb/bench_runs.toml``,
       and ``check-bench-record`` fails where a design file or a setting differs from it.
     - ``check-bench-record`` in ``make ci`` and ``test-bench-record`` with its planted changes.
   * - D4
     - The tree builder scatters: the spare clusters alone moved the partition's clock network from 2.75 to
       1.92 mW, more than any clock gate saves, so a saving judged against the baseline's total can be false.
     - medium-high
     - The scatter is measured group by group on moved placements, each lever is judged on its own group, and a
       saving counts only beyond the band.
     - ``make tree-scatter-<level>`` (``runs/tree_scatter.rst``) and the bands in ``runs/power_analysis_c.rst``.
   * - D5
     - Both design files already hold twelve runs, a run with no clusters fails the bench's end rule, and
       ``TOP_SLOTS`` cannot be overridden by the bench.
     - medium
     - The power loads are windows inside the workload run, marked by printed FIGURE times, with traffic around the
       idle window. Truncation at 6 is a project run on an RTL copy.
     - The workload run's windows in ``tb/bench_runs.toml`` and the ``TOP_SLOTS`` = 6 run
       (``doc/verification.rst``).
   * - H21
     - The integration notes gave release 1.0's power (8.69 mW a partition, 51.73 mW for the block, FIFO macros
       6.18 mW) and described release 1.1's checks (eight own checks, ports within 7 ps) in a document that hands
       off 2.0 and 2.1.
     - medium
     - Every figure in ``doc/integration.rst`` names the run that gave it, and the notes carry the figures of
       revision C's baseline run.
     - The baseline run (``runs/revision_c_baseline.rst``), its hand-off and ``check-liberty-ports``.
   * - H22
     - The layout tool's limit report listed a fanout of 9 on ``rebuffer722`` in 2.0 and 2.1, while sign-off counts
       no pin over 8.
     - low
     - The tools count different pins: the layout tool counts partition input pins and antenna diodes as loads,
       sign-off's verdict neither, and the net of ``rebuffer722`` is a ``scan_en`` branch, checked only once the case
       analysis is removed. On revision C's top the report lists only two partition outputs (12 and 10), whose
       extra loads are the diodes at the partitions.
     - ``runs/fanout_report.rst`` and ``electrical`` in the baseline run.
   * - F1
     - The peak finder's result store was enabled by the shift or the extract phase, which together cover all 12
       cycles of a crossing, so it loaded in every cycle at full load. An enable limited to "cycles that load a
       result" would have saved about nothing, not the 1.1 mW a partition of the first plan, and the phase register
       moves in every cycle, so the first targets (9.2 and 61.0 mW) were out of reach.
     - high
     - The store is written by index: entry j loads only in its own load cycle and only when a word is present, an
       extract opens only the entry that it takes, and a registered present bit marks an entry that got no word.
       The phase register stays ungated, and the targets are 9.4 and 62.0 mW sustained, 3.2 and 20.5 mW idle.
     - The paired power runs of the four windows and ``check-power-targets`` (``runs/release_3_0.rst``).
   * - F2
     - A gate enable formed from a bank's read data in the cycle it is read joins the partition's worst path, and
       with the gate's early clock and a 32-bit test it would miss setup by about 0.6 ns.
     - medium
     - No new enable uses SRAM read data. The result store's enables come from the load phase and the registered
       ``current_valid`` bit, and an extract's from the stored entries.
     - Sign-off setup at the slow corner in function mode, held at 0.42 ns or more (``runs/release_3_0.rst``).
   * - F3
     - The flat shift-mode recovery path into ``u_partition3`` had +0.367 ns, because the top's reset reached it
       through a chain of ``buf_2`` cells and the partition timed its own part against a 3.0 ns budget. Sizing
       recovery in the partition could have used up the rest unseen.
     - medium
     - The top's resets are distributed by a script (``flow/reset_tree.tcl``), the partition's ``rst_core_n`` has
       its real shift-mode arrival as a budget, and reset nets are kept out of sizing recovery.
     - ``check-flat-timing`` in shift mode, which must read at least +1.5 ns (+3.302 ns in release 3.0's run).
   * - H23
     - Both levels' clock trees were left to the tree builder, which gave a different tree for every small move of
       the placement, and the top's arrivals moved 712 ps (``clk_link``) and 119 ps (``clk_core``) from the
       published figures.
     - high
     - The top's trunks are built by script with the balancing delay in one chain of delay cells
       (``flow/clock_trunk.tcl``), and the partition's tree comes from settings derived from its sinks
       (``doc/plan.rst``, clocking).
     - ``check-clock-arrival`` (within 27 ps in release 3.0's run) and ``make tree-scatter-<level>`` on the
       release's layouts (``runs/release_3_0.rst``).
   * - H24
     - The reset to the east end of the strip ran through 3.74 ns of ``buf_2`` cells, which left the flat shift
       recovery margin at +0.367 ns, against +1.522 ns in 2.1.
     - medium
     - As F3.
     - ``check-flat-timing``.
   * - H25
     - Sign-off's exceptions covered 5,042 end points against 2.1's 5,030, and the 12 more were not traced.
     - low
     - They are six more spare flip-flops' clear pins, each under both shift-mode reset exceptions, since the spare
       plan by clock domain has 32 clusters against 29. Spares share their domain's reset, so the exceptions
       should cover them. Release 3.0 covers 16 more again (5,058): the clear pins of the four flip-flops of two
       new link spare clusters and of the receiver's ``bus_loaded`` register, and the enables of the receiver's
       three new clock gates, which open during reset as the other 94 gates do; each counts under both exceptions.
     - ``runs/exceptions_c.rst``, with ``make reset-endpoints`` on the baseline's and the release's runs.
   * - H26
     - ``check-liberty-ports`` could mask a model fault where its timing session read a port too early, and two
       further weak points stand while the bench is locked: ``filter_resets`` depends on the link phase, and the
       receiver's counters and overrun are cleared in the slots around the event.
     - medium
     - The check refuses a session figure below sign-off's own line for an output, or below sign-off's line at the
       end point of an input's path. Two planted cases (an 80 ps early read with a model fault) passed before and
       fail now. The two bench weak points stay listed in the README.
     - ``test-liberty-ports-early`` (``runs/liberty_ports.rst``).

The review of release 1.1 also worked these cases through the plan and found them sound: the crossing-order rule (a
write executed in slot n misses slot n - 1's entry and reaches slot n + 1's, also for writes in consecutive slots),
the 16-entry table's lifetime (written at edge 2 of its crossing, last read by edge 40, next written at edge 50),
tag wrap at 4096, both ports filtering at one edge, each reset alone, admission after reset, voided and idle slots,
read-back at 0x31 and 0x48, scan of the new flip-flops, latency, setup at the FIFO write enable, and pins, pin order
and outline unchanged. Clock leaf fanout for the new flip-flops and antenna repair on the rerouted nets were left to
the layout; ``runs/eco1.rst`` gives both.
