Verification
============

The stub finder is verified at its ports by one self-checking testbench, ``tb/stub_finder_tb.sv``. It drives the
cluster bus one word per core cycle, applies both resets and link backpressure, and judges every word that leaves
the two stub ports against a reference model written from the specification (``doc/interface.rst``). The bench
never looks inside the design, overrides no parameter and writes no file, so the same bench runs around the RTL,
the netlists and every mutant. The partitions are tested through the top: the partition's sign-off configuration
runs this bench with ``dut.u_partition0`` to ``dut.u_partition3`` as its instances.

Testbench
---------

The bench has three parts.

* The driver (``tb/stub_finder_tb.sv``) queues one entry per core cycle, holding the bus word and the level of
  ``rst_core_n``, so a reset can be placed on an exact word of the stream. The core clock runs at the period that
  sign-off passes in (``+period_ns``), the link clock at 12.475 ns with a phase drawn from the seed, and each
  port's ready is drawn every link cycle at a set percentage.
* The model (``tb/stub_model.sv``) samples ``cluster_in`` from the second core edge after each release, as the core
  logic does. It locks on the first valid start, judges every slot and records what the slot must produce: the
  stubs in port order with their tag, the reply of a read, its counter events and the configuration in crossing
  order.
* The scoreboard (``tb/stub_scoreboard.sv``) keeps the expected words in three queues (port 0 stubs, port 1 stubs
  and replies), matches every word taken at a port, and at the end of a run holds every counter read against the
  events that must and may have counted by then.

Where the specification leaves a choice, the model accepts every allowed outcome and the scoreboard decides from
what the ports show. The first admitted slot after a core reset may be any multiple of 4 in a window of 30 cycles
after the memory clear. A counter read must lie between the events that certainly counted before it (six cycles
after a slot's third word at the receiver, 40 cycles after its first word at a partition) and those that possibly
did. A word missing at a port counts toward its drop counter only in runs that allow drops (backpressure and
resets), and is an error everywhere else.

Runs
----

All twelve runs are listed in ``design.json``. Seven of them go on with a test of the stub class filter in the same
simulation (see the section on the filter below), and the table gives the first test of each. Its core cycles and
times are those of release 1.0's tests alone, from the sign-off bench check of that release
(``build/signoff/bench_try``, Verilator 5.046), where the twelve runs took 8.5 s together against the 40 s allowed.
The four-state simulator takes 0.5 to 1.9 s for each of them.

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - Plusargs
     - Stimulus and what it checks
     - Core cycles
     - Time (s)
   * - ``+test=workload``
     - Two worst-case crossings in every four slots (six bottom clusters of one parity, ``TOP_SLOTS`` tops) for the
       latency, then 1,100 dense crossings at one per slot. Both FIFOs fill and drop, no port idles while its FIFO
       is backlogged, and the run prints the figures below.
     - 5,486
     - 0.50
   * - ``+test=votes``
     - Bottom clusters at one position and at 2a and 2a+1, saturation, one word in consecutive crossings of every
       partition, every bend from -9 to 8 at five width pairs, range and region edges, plateaus and ties, bottoms of
       one parity in descending and shuffled bus order on both events of every partition, dense crossings, more
       than six stubs, every vote threshold, and review case S5 (39 stubs, six sent, ``count_over_cap`` read as 33).
     - 1,727
     - 0.14
   * - ``+test=config``
     - Reset values, every register and unused addresses written and read back to back, a read in the slot after a
       write, block reads with port 0 held off (overrun) and with random backpressure, configuration writes during
       traffic in crossing order, counters cleared when quiet and during traffic.
     - 4,383
     - 0.32
   * - ``+test=truncation``
     - Nine top clusters per slot, masked tops that let a later top in, empty fields first, every top field in use,
       seven to twelve stubs per crossing, truncation and over-cap counters read and cleared.
     - 1,151
     - 0.08
   * - ``+test=fifo``
     - Port 1 held off through 400 crossings of six stubs: 512 to 516 stubs kept in order before the first drop,
       drop counters read. Random backpressure on both ports under full load, then replies sent ahead of waiting
       stubs on port 0.
     - 5,391
     - 0.45
   * - ``+test=core_reset``
     - Core reset in traffic with a read just before it, a write and read-back in the first slot after release,
       lost crossings through the memory clear, a reset while port 0 holds a word, a short reset in a block read,
       two resets that land while four partitions hold votes of a crossing not yet drained, and test mode with both
       resets high.
     - 3,328
     - 0.18
   * - ``+test=link_reset``
     - Four link resets in traffic: right after a read, with port 1 held off, a long one of 90 link cycles and one
       while port 0 holds replies. Drops and overruns are counted, and the reply queue still holds eight replies
       after the resets.
     - 2,372
     - 0.25
   * - ``+test=framing``
     - Valid words before the first start, stray starts at offsets 1 and 2, missing starts, partly valid slots,
       starts on words without valid, a start held high, configuration packets in voided slots, the reserved packet
       type, random framing errors, and the framing counter taken to saturation and cleared.
     - 66,952
     - 3.75
   * - ``+test=reset_traffic``
     - Power-up and a core reset released while the bus runs, then the first start at each of twelve phases after
       the release, so that the partitions become ready in every word of a slot. Only a slot whose number is a
       multiple of 4 may open admission.
     - 5,328
     - 0.37
   * - ``+test=random +seed=1``
     - 4,000 slots mixing crossings, idle slots, writes, reads, framing errors and reserved packets under changing
       backpressure, with a core or link reset every 600 slots.
     - 12,466
     - 0.94
   * - ``+test=random +seed=2``
     - The same with another seed.
     - 13,068
     - 0.84
   * - ``+test=random +seed=3``
     - The same with another seed.
     - 13,102
     - 0.94

Every run ends the same way: ready goes high on both ports, every counter is read, and the run fails if no stub
was expected, no stub was received or a final read went unanswered. A watchdog ends a run at 2 ms of simulated time.

Reference model
---------------

The model takes framing, masking, truncation, admission, the stub cap and order, the stub word, the registers and
both resets from the specification. Three steps come from the reference documents, cited where they stand in
``tb/stub_model.sv``.

================================================ ==========================================================================
Step in ``find_stubs`` and ``classify``          Source
================================================ ==========================================================================
Every bottom/top pair in the bend window adds    Hough Transform FPGA solution for High Energy Physics online fast
one vote to its cell, saturating at 3            tracking (Alfonsi et al.), section 2, the accumulator
Threshold and comparison with the eight          The same document, section 2, threshold and neighbouring-bin comparison
neighbours, ties to the lower position and bin
Momentum class from the corrected bend           L1 Track Finding for a Time Multiplexed Trigger (Cieri et al.), section
                                                 The Time Multiplexed Trigger
================================================ ==========================================================================

Checks at the ports
-------------------

The bench checks the ports at every link edge and every transfer, and the scoreboard adds the checks at the end of a
run.

================ ==============================================================================================
Check            Fails when
================ ==============================================================================================
Known values     valid, or data with valid high, is unknown at a link edge
Link reset       valid is high while ``rst_link_n`` is low, or in the first three link edges after it rises
Core reset       valid is high four or more link edges into a core reset
Handshake        a word is dropped or changed before it was taken
Link edges only  valid or data changes between link edges (review R8)
Port of a tag    a stub leaves on the port of the other tag parity, or a reply leaves on port 1
Crossing order   a tag goes back, or one tag is used by two crossings
Expected words   a word that the model does not expect, or an expected word skipped where drops are not allowed
Overdue words    a word is still missing 1,500 cycles after its latest write time
Reply first      port 0 loads a stub while a reply has waited 20 cycles
Held link side   a word leaves that reached its FIFO while the link side was held
Admission        a stub of a crossing that was not admitted, or admitted crossings that fit no first admitted slot
Counter reads    a read lies outside its window of events
Run content      a directed case was not reached (saturation, over-cap crossings, range edges, truncation, reply
                 overrun, review case S5)
================ ==============================================================================================

Three runs add checks of their own. ``test=workload`` fails when a latency crossing loses a stub, when a port idles
while its FIFO is backlogged, or when the FIFOs never fill. ``test=fifo`` fails when port 1 keeps fewer than 512 or
more than 516 stubs before its first drop, and ``test=config`` when fewer than eight replies wait under
backpressure.

Assertions in the RTL
---------------------

The RTL carries assertions on the schedule and the queues, which fail any run in which they fire. Sign-off builds
the mutated level without its assertions, so the mutant figures below rest on the port checks (in the partition's
mutant runs the top's own assertions still run).

=================== =========================================== ==================================================
Module              Assertion                                   Property
=================== =========================================== ==================================================
``event_partition`` ``assert_slot_spacing``,                    Slots accepted by one partition are at least 12
                    ``assert_slot_spacing_last``                cycles apart
``event_partition`` ``assert_end_follows_slot``,                Exactly one ``stub_end`` per slot, at a fixed delay
                    ``assert_end_has_slot``
``event_partition`` ``assert_stub_tag``,                        Stubs only in their slot's window, with its tag
                    ``assert_stub_in_window``
``event_partition`` ``assert_accumulate_apart_from_drain``      An event's banks never accumulate and drain at once
``bank_update``     ``assert_write_back_bound``                 Every read is written back two edges after the
                                                                memory read
``bank_update``     ``assert_write_value``                      The written word is the saturating sum of the
                                                                newest value and the increment
``touched_list``    ``assert_no_overflow``,                     The list never overflows, inserts and pops never
                    ``assert_insert_apart_from_pop``,           meet, and the entries stay in ascending order
                    ``assert_ascending``
``peak_finder``     ``assert_neighbouring_bins_exclusive``      Two neighbouring bins of a word are never both stubs
``crossing_tap``    unnamed                                     A partition gets a start at most every 12 cycles
``stub_queue``      unnamed                                     A push finds the one entry empty or being popped,
                                                                and no pop from an empty queue
``latency_check``   unnamed                                     Every stub written into a FIFO belongs to a
                                                                crossing whose first word was sampled at most 40
                                                                edges earlier
``stub_merge``      unnamed                                     Each stub has its port's tag parity, and tags
                                                                advance by 2 with every end marker
``stub_fifo``       unnamed                                     No take from an empty read buffer, no read into a
                                                                full one
``reply_queue``     unnamed                                     No take from an empty queue
``stub_port``       unnamed                                     A waiting word holds until taken
=================== =========================================== ==================================================

Seen to fail
------------

Each check was seen to fail on a bad input.

* Against an empty design (ports tied off) all twelve runs fail.
* A deliberately broken design (port 0 driven from the core clock, port 1 toggling valid whatever ready does)
  trips the port checks on known values and handshake, link edges, both resets, expected and overdue words and the
  reply order. A design with the port 0 merge fed from partition 1 trips the tag port check, and one that adds 4 to
  partition 2's tags trips the crossing order check.
* Twelve one-line changes of the model, each run against the RTL, each failed.
* A model with a stub cap of seven fails review case S5 in the model check, and a design that counts one stub too
  few over the cap fails it in the counter read.
* The new resets, the phase sweep and the test-mode stretch catch the mutants that they were written for (next
  section).
* One build with two planted faults, the limit of ``latency_check`` set to 33 and the merge turning to the other
  queue one edge late: ``test=workload`` stops on the latency assertion at the first FIFO write, 34 edges after
  its crossing's first word, and ``test=fifo`` stops on the occupancy assertion of port 0's second queue at the
  same edge.

Mutation testing
----------------

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and the bench must catch 26
and 14 of them. The partition's mutants sit in all four partitions at once and are caught through the top. The
figures are from ``report.json`` and ``mutants/mutants.csv`` of the runs in the table. The earlier runs used the
bench before the changes recorded here and the RTL before the partition's local reset stages. Those stages moved
the partition's draw (mutants 12 and 14 are new, the memory clear mutant 9 is no longer drawn) and shifted the
partitions' ready by two cycles.

=========== ========================================= ========== ========== ===============================
Level       Run                                       All        Control    Survivors
=========== ========================================= ========== ========== ===============================
Top         ``build/signoff/stub_finder.mutants``,    26 of 30   19 of 20   1, 3, 22, 25, 108
            earlier bench and RTL
Top         ``build/signoff/mut_top``                 27 of 30   19 of 20   1, 3, 25, 108
Top         ``build/signoff/stub_finder``, whole run  28 of 30   19 of 20   2, 25, 108
            after the merge queue change
Partition   ``build/signoff/event_partition.          28 of 30   17 of 20   9, 11, 92, 99, 106
            benchtry``, earlier bench and RTL
Partition   ``build/signoff/mut_part``                28 of 30   17 of 20   11, 12, 92, 99, 106
=========== ========================================= ========== ========== ===============================

The last runs pass the bars (93.3% and 95% at the top, 93.3% and 85% in the partition). The merge queue change
moved the top's draw, so its numbers differ from the earlier runs': the old survivor 1, an entry of a six-entry
queue, has no counterpart in the one-entry queue, old 3 is now 2, and 25 and 108 kept their numbers. Sign-off
proves two of the top's drawn mutants equivalent and one of the partition's, and the partition's control mutant 108 (a stage valid of the even update
pipeline not reset) is set aside under its rule for reads that no output uses.

Four mutants were caught by the changes.

* Top 22 kept partition 2's even touched list through a reset, so that stale entries pushed a later crossing's
  last word out of the drain. Partition 9 of the earlier draw skipped two words in the memory clear, so that votes
  held through a reset counted again. Both are caught by the two resets in ``test=core_reset``, which land 9.5
  cycles after a crossing reaches the first partition of a pair and 6.5 cycles after the second, between the last
  vote write and the first drain clear. The same crossings are voted again after admission in both events. The
  memory clear mutant was seen caught with its earlier mutant netlist.
* Top 9 took the third word of a slot for a first word, which opens admission in the middle of a slot whose number
  is a multiple of 4. The earlier bench caught it in ``test=core_reset`` only because the ready happened to rise
  there, and missed it once the ready moved by two cycles. The twelve-phase sweep in ``test=reset_traffic`` catches it at any ready
  timing.
* Partition 14 inverted the reset pin on the test-mode side of the local reset bypass. The test-mode stretch in
  ``test=core_reset`` catches it, because bypassing the reset synchronizers must change nothing while both resets
  are high.

Remaining survivors
~~~~~~~~~~~~~~~~~~~

No port behaviour in the specification can tell these mutants from the design, so they stay listed.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no port shows it
   * - Top 2
     - Partition 0's stub total register is clocked on the falling edge.
     - It loads the same value half a cycle earlier. The value comes from registers and is used six cycles later.
   * - Top 25
     - Port 1's FIFO memory is written on the falling core edge.
     - The word lands half a cycle early, before the write pointer moves on, so the link side cannot read it yet.
       The old word at that address was read before the read pointer reached the write side, which is what let
       the write happen, and after a reset the early word is never read.
   * - Top 108
     - Partition 3's word index in the cluster store is not reset.
     - After a reset the store loads nothing until the first word of an admitted slot, which carries a start and
       sets the index.
   * - Partition 11
     - The voted half of the cluster store loads every cycle.
     - Its outputs are read by the vote generator one edge after the third word, and by the drain, which takes the
       tag at T+9 while the next slot's tag only arrives at T+11. Both read the same values as in the design.
   * - Partition 12
     - The last stage of the partition's local reset synchronizer is not reset.
     - The partition enters reset at the next clock edge instead of at once, and is released at the same edge. What
       it does in that one edge is wiped by its own reset and by the memory clear that follows.
   * - Partition 92
     - A drain clear also writes zero into the other parity's word at the same address.
     - The zero goes to the same address in the other parity bank of the event being drained. That word is zero
       already, or it is the odd partner of the even word just cleared, which the next drain step reads at the
       same edge. The memory returns the old word on such a read, and the partner's own clear follows.
   * - Partition 99
     - The next-event register reads inverted, so it toggles every cycle except the third word's.
     - Slots to one partition are always exactly 12 cycles apart, so crossings still alternate between the two
       events, which are alike and both cleared after reset.
   * - Partition 106
     - In the odd list of event 1 the comparison for the last entry is stuck true.
     - The last entry is valid only when the list holds six addresses, and then the crossing has no bottom cluster
       left to insert. The drain empties both lists before the next crossing of that event.

Measured figures
----------------

The workload run prints the figures that sign-off records. They are from ``test=workload`` in the top's bench
check (``signoff run signoff/stub_finder.toml --only design,bench``, build/signoff/stub_finder.bench).

========================= ========= ============================================================================
Figure                    Value     Meaning
========================= ========= ============================================================================
``crossing_cycles``       3.0       Core cycles between completed crossings at full load (2.9976 measured over
                                    slots 605 to 1,175), against the limit of 3.0
``latency_cycles``        34        Worst edges from a crossing's first word at ``cluster_in`` to a stub written
                                    into its FIFO, measured by ``latency_check``, against the limit of 40
``port_latency_cycles``   38        First word to the last stub at its port, less the 7.5 core cycles from FIFO
                                    to port, an upper bound of the same latency (45.15 cycles to the port)
``drops``                 1179      Stubs lost at the two full FIFOs in the run, matched by the drop counters,
                                    with 12.7 stubs per crossing before the cap
========================= ========= ============================================================================

The latency limit is judged twice. ``latency_check`` is part of the top's RTL and asserts the limit at every FIFO
write, so every run that contains the top's RTL carries it: all twelve runs on the RTL, and the partition's
gate-level runs, where only the partition is a netlist. Synthesis removes it, so the runs on the top's netlist
carry only the bound from the ports, which the bench holds to 40 in ``test=workload``. The sign-off goal
``bench_latency_cycles`` reads the RTL workload run, that is the direct measurement.

Four-state runs
---------------

The same four-state bench (``tests/xcheck/xcheck_tb.sv``) runs twice with the same traffic and seed, and each run
must meet the same rule: from the third link edge on, ``stub0_valid`` and ``stub1_valid`` must be known, and the
stub data of a port must be known while its valid is high. ``make check-xcheck`` runs the RTL with the kit's SRAM
models, and CI runs it on every change. ``make check-xcheck-netlist`` runs the top's routed netlist, with the
partition's routed netlist in each of the four instances, on the kit's cell and SRAM models at zero delay, with
``scan_en``, ``test_mode`` and ``scan_in`` held at 0. It needs the final netlists, so it is one of the sign-off
checks. Every flip-flop and SRAM word starts unknown in both runs, and ``test-xcheck`` and ``test-xcheck-netlist``
show that each run fails on a register whose reset has been removed. In the routed netlist the read data of the
FIFO SRAMs stays unknown until written, and never reaches a port while valid.

Not run
-------

The twelve runs go through the four-state simulator on the RTL only. On the routed netlists the four-state rule is
judged by the shorter xcheck bench above, and the twelve runs go through sign-off's gate-level check in two states
from random and all-ones starts.

Stub class filter
-----------------

The filter was added in release 1.1, and its tests are part of the bench. They were written from the
specification (``doc/interface.rst``, stub class filter): the model applies the minimum class that was in force
when each crossing was dispatched, after the six-stub cap, counts filtered stubs in steps of 1 or 2 with
saturation, and never counts a filtered stub as a FIFO drop. Each filter test follows another test in the same
simulation (``+test=votes,filter_settings`` runs both in turn, with both resets between them), so the bench keeps
its twelve runs. The first five are release 1.1's tests, unchanged. The model takes 0x31 and 0x48 as registers,
which ``test=config`` writes and reads among all addresses.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus and what it checks
   * - ``filter_settings``
     - Each setting 0 to 3 in turn on crossings of classes 0, 1 and 2, with the upper bits written and read back as
       0, both counters checked; setting 3 sends no stub. Capped crossings whose first six stubs are of class 0
       show that the filter acts after the cap.
   * - ``filter_order``
     - Every change between two settings after one to seven crossings, three rounds, with read-back; writes in
       consecutive slots, of which only the last before a crossing counts; writes in voided slots, which change
       nothing; new class limits and a new filter in consecutive slots. A write falls between two crossings that
       the old and new settings treat differently in every slot number modulo 8, so at each phase of the four
       partitions and their two events, and each crossing must be filtered exactly by its own setting.
   * - ``filter_counter``
     - 10,900 crossings of six stubs, so both ports filter at the same edge, up to and past 0xFFFF, reads below,
       at and above saturation, clears by a write of any value when quiet and in traffic, and lower settings with
       the counter running.
   * - ``filter_resets``
     - A core reset and a link reset alone in traffic with the filter set, and a filter write, a filter read and a
       counter read in the first slots after each release, for a long and a short link reset.
   * - ``filter_sustained``
     - The same overload above four stubs a crossing at settings 0 and 2. The run fails unless fewer class 2 stubs
       are dropped at setting 2, checks the drop counters and ``count_filtered`` against the model, and holds the
       latency of the kept stubs from the ports to 40 cycles.
   * - ``filter_wrap``
     - ``count_filtered`` read and cleared at each edge around the low byte's wrap. The counter is cleared and
       filled to 0x00FF, then one crossing steps it with a class 0 stub at index 0, 1 or 2 of its stubs, on each
       port, and the 16 slots behind it read the counter. Further cases put a clearing write at each of six edges
       around the step, on each port, and steps of 2 from 0x00FE (both ports filter at one edge) are read at every
       edge and cleared at three.
   * - ``filter_saturation``
     - The same cases with steps of 2 at a low count, then three fills to 0xFFFE, each followed by a step of 2
       read in the 16 slots behind it, a step of 2 and a step of 1 at 0xFFFF, and a clearing write near a step of
       2 at 0xFFFF.

Every case of the last two runs is checked exactly. A read in slot k behind the step crossing executes 3k - j
edges after the step up to a constant, with j the stub's index, so the three indices place reads at every edge.
The runs find the first offset whose read shows the step (27 in both) and the first whose clear removes it (26),
and then every read must return the count before the step below that offset and the count after it from there
on, and every final read the count that the clear's offset gives. The clear's offset is the step's own edge,
where the clear wins, and a read at that edge returns the old count, which the specification allows. A fill whose
model count is not the intended one, or reads that do not step once from the base, fail the run. A fill sends a
class 2 stub on each port in every 256 crossings, so that the port checks never see a port's tag jump by half
the tag range.

A counter split into two bytes with a registered carry, with the clear leaving a pending carry and without
saturation, was planted in a copy of ``rtl/stub_filter.sv`` and run through the sign-off bench check. Both new
runs failed on it (``filter_wrap``: 0 read in place of 0x00FF or 0x0100 at the step from 0x00FF, and 0x0100 left
after a clear at the step's edge; ``filter_saturation``: 0xFF00 read after the step of 2 from 0xFFFE), as did ``filter_counter``.
The copy was then removed.

Figures of the top's bench check (``signoff run signoff/stub_finder.toml --only lock,design,bench,coverage,
mutants``, ``build/signoff/stub_finder.ci``):

================================ ======= ==============================================================
Figure                           Value   Meaning
================================ ======= ==============================================================
``filtered_stubs``               3701    stubs below class 2 kept out of the FIFOs at setting 2
``fifo_drops_setting0``          769     FIFO drops under the overload at setting 0
``fifo_drops_setting2``          0       the same at setting 2
``high_class_drops_setting0``    263     class 2 stubs among the drops at setting 0
``high_class_drops_setting2``    0       the same at setting 2, a goal of the top's sign-off
``latency_cycles``               34      worst first word to FIFO write, as in release 1.0
``crossing_cycles``              3       core cycles between completed crossings at full load
================================ ======= ==============================================================

In that check the twelve runs took 11.2 s together, 7.2 s of it in ``test=framing,filter_saturation``. The bench
covers 99.7% of the lines and 98.4% of the branches, and it catches 28 of 30 drawn mutants (two more proved
equivalent) and 19 of 20 in control logic. Two mutants fell in ``stub_filter`` (a table entry stuck at 0, a pass
flag stuck at 0), and both were caught. The three survivors are 3, 26 and 109, the same as with the filter added
by ECO in release 1.1: release 1.0's top survivors 2, 25 and 108 of the table above, renumbered by the draw, with
the same changes and the same reasons. Sign-off's ``gatesim`` check runs the bench on the synthesized and final
netlists in a whole run, which was not part of this check.
