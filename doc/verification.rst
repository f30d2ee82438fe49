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
  port's ready is drawn every link cycle at a set percentage. A case can lock the link clock to the core clock by
  stretching one low phase, after which link rising edges fall a quarter core period from a core rising edge. A
  case can also drive ``rst_core_n`` itself, for a pulse timed in ns against the clock edges, while the stream's
  level is kept off the pin.
* The model (``tb/stub_model.sv``) samples ``cluster_in`` from the second core edge after each release, as the core
  logic does. The bench restarts its count of those edges at every fall of ``rst_core_n``, so a pulse that no core
  edge samples low counts as a reset too. The model locks on the first valid start, judges every slot and records
  what the slot must produce: the stubs in port order with their tag, the reply of a read, its counter events and
  the configuration in crossing order.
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
       two resets that land while four partitions hold votes of a crossing not yet drained, test mode with both
       resets high, and three short core resets timed in ns with no input behind them (see short core resets
       below).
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
Quiet ports      a port raises valid or sends a word within 2,500 ns after a short core reset with no input behind
                 it (``test=core_reset``)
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

Release 2.1 registers
---------------------

Release 2.1 added ``revision`` (0x4E) and ``clear_counters`` (0x4F) to the register map. At its commit (d569250) the
bench was a patch of the 2.0 bench, applied with the RTL patch to a copy in the build folder, and in revision C the
patch is folded into ``tb/`` and ``design.json``, with ``revision`` reading 0x0300. The patch was written from the
specification (``doc/interface.rst``, registers and the paragraphs after the map), not from the RTL change. The model reads
the revision at 0x4E and ignores writes there, and the scoreboard takes a write to 0x4F as a clear of all nine counters
when it bounds a counter read. The old cases therefore run unchanged with the new expectations, for example the
reads of every address up to 0x4F in ``test=config`` and the random writes to 0x4F in the random runs. Three new
tests follow existing ones in the same simulation, so the bench keeps its twelve runs:
``+test=votes,filter_settings,clear_quiet``, ``+test=config,filter_order,revision`` and
``+test=core_reset,filter_resets,clear_edges``. ``filter_wrap`` and ``filter_saturation`` gain cases whose clear
is a write to 0x4F.

The patch also runs each test in a process of its own, which ``run_test`` starts in its turn. The simulator inlines
every task into its caller, so with the new tests the one process that held them all became a single routine of
about 240,000 lines, and the compiler had not finished it after 30 minutes. With a process for each test the bench
builds in under a minute, as 2.0's does.

A write to ``clear_counters`` must clear each counter at the edge where a write to the counter's own address in
the same slot would, and win over an event at that edge in the same way. The 2.1 patch compared twin runs, one
clear at the counter's own address and one at 0x4F. The bench now holds every clear, by either address, to the
exact count that the model gives, and places an event at the clear's own edge wherever the schedule lets one fall
there (see clears at the event edge below). Folded into the RTL, ``revision`` reads 0x0300, and the model and
the cases below expect that value.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Case
     - What it drives
     - What it checks
   * - ``clear_quiet``, lost crossings
     - Two crossings on each side of a clear while the partitions clear their memories, with the clear at 0x46 and
       at 0x4F.
     - ``count_lost`` reads exactly 2 after each address.
   * - ``clear_quiet``, quiet clear (review case C5)
     - Every counter counted up (over the cap, filtered, framing, voided, lost, overrun, both drops, and truncated
       below ``TOP_SLOTS`` = 9), then a write to 0x4F in a slot with no event near it, and the nine counters read
       in the nine slots behind it, ``count_framing`` in the first.
     - Every counter counted before the clear, and every read after it returns 0.
   * - ``clear_quiet``, the new registers
     - ``revision`` read, written with 0xFDFE and read again, ``clear_counters`` read before and after a write of
       0xFFFF, then all 256 addresses read.
     - 0x0300 at 0x4E only, 0 at 0x4F, through the model.
   * - ``clear_quiet``, framing errors
     - Voided slots right before and after the clear, with misplaced and missing starts in three patterns, the
       clear at 0x44, at 0x45 and at 0x4F.
     - ``count_framing`` and ``count_voided`` read exactly the errors and voided slots that the model counts after
       the clear.
   * - ``clear_quiet``, overruns
     - Port 0 held off, nine reads three idle slots apart, then a read in the slot before the clear (at 0x47 or
       0x4F) and two in the slots after it, all three dropped.
     - ``count_overrun`` reads exactly 2 after each address.
   * - ``clear_edges``, held FIFOs (review case C3)
     - The link clock is locked to the core clock, then a link reset holds both FIFO write sides from before the
       first stub of 24 six-stub crossings until the last stub has passed, so each port drops a stub at every
       edge. The clear comes in slot 12 at 0x42, at 0x43 or at 0x4F, and once more at 0x4F in slot 13.
     - Each drop counter reads exactly the stubs of its port written after the clear's edge, which the model
       times from the schedule. The drop at the clear's edge is not counted. The port whose counter was not
       cleared reads all its 72 drops.
   * - ``clear_edges``, filtered at every edge
     - ``stub_filter`` at 3 and the same stream, so both ports filter a stub at every edge, the clear in slot 12
       at 0x48 or 0x4F and in slot 13 at 0x4F.
     - ``count_filtered`` reads exactly the stubs filtered after the clear's edge.
   * - ``clear_edges``, truncation
     - Two crossings with nine top clusters on each side of a clear at 0x40 or 0x4F.
     - ``count_truncated`` reads exactly the clusters that the model truncates after the clear, which is 0 at
       ``TOP_SLOTS`` = 9.
   * - ``clear_edges``, over the cap
     - Review case S5's crossing (33 stubs over the cap at one edge) on each partition in turn, with a clear at
       0x41, a clear at 0x4F or a read in each of the 14 slots behind it.
     - Every count exactly as the model times the step. The clears and the read in the tenth slot fall on the
       step's edge: the clears leave 0 and the read may return either value.
   * - ``clear_edges``, writes before a short core reset
     - A vote threshold of 3 and a region limit of 0 written, in either order, right before a one-cycle core
       reset, then crossings after admission.
     - The crossings give the stubs of the reset values (threshold 1, limits 0x0502).
   * - ``filter_wrap``, clears at 0x4F
     - 15 more edge cases: single steps from 0x00FF on each port with the clear at every offset from the reads'
       threshold less 3 to the threshold plus 2, and steps of 2 from 0x00FE at offsets less 2 to 0.
     - Every read and final count from the thresholds of the own clears (reads from offset 27, clears from 26).
   * - ``filter_saturation``, clear at 0xFFFF
     - Two more fills to 0xFFFE, a step of 2 into saturation, then a step of 2 at 0xFFFF with the clear at 0x4F
       one offset before the clearing threshold and at it, and reads in the 16 slots behind.
     - The counter stops at 0xFFFF, the clear at the threshold leaves 0 and the one before it leaves 2, and the
       reads after the clear count from 0.
   * - ``revision``
     - Port 0 held off, eight reads of the top masks (each with its own value) three idle slots apart, then a read
       of ``revision`` as the ninth and two more reads, one of them ``revision``. Then ``revision`` reads while
       stubs wait on port 0.
     - The nine replies leave in read order, 0x0300 last, the two later reads go unanswered and ``count_overrun``
       reads exactly 2. A revision read after the queue drains returns 0x0300, and replies go ahead of waiting
       stubs.

Planted faults
~~~~~~~~~~~~~~

At d569250 each of eight planted faults was applied to a copy of the sources after both patches, and the copy ran
through sign-off's design and bench checks with only the five tests that aim at the change (``make
test-eco-bench`` at that commit). The faults and the target left main with the fold, where mutants are drawn on the
clear and the decode with the rest of the top. The target failed when a fault passes the bench, except for
``truncated_left_out``, which had to pass because nothing steps ``count_truncated``. Run on that fault without
naming it as unseen, the script ended with ``FAIL eco bench faults: truncated_left_out not as expected``.

========================= =============================================== ============================================
Fault                     Change                                          Failing runs and first error
========================= =============================================== ============================================
``drop0_left_out``        ``clear_counters`` misses ``count_fifo0_drop``  ``clear_quiet`` (0x42 reads 20 in the slot
                                                                          after the quiet clear), ``clear_edges``
``event_wins``            a drop, framing error, voided slot, lost        ``clear_edges`` (58 drops after 0x4F where
                          crossing or overrun wins over                   the own clear leaves 11)
                          ``clear_counters`` (0x42 to 0x47)
``clear_late``            ``clear_counters`` one edge late on 0x40 to     ``clear_edges`` (7 where the own clear
                          0x47                                            leaves 8)
``filtered_left_out``     ``clear_counters`` misses ``count_filtered``    ``clear_quiet`` (0x48 reads 89),
                                                                          ``filter_wrap``, ``filter_saturation``
``filter_clear_late``     ``clear_counters`` one edge late on 0x48        ``filter_wrap`` (0 read where 1 is due),
                                                                          ``filter_saturation``
``revision_bit``          ``revision`` reads 0x0203                       ``clear_quiet``, ``revision`` (reply 0x0203
                                                                          where 0x0201 is due)
``revision_alias``        ``revision`` also read at 0xCE                  ``clear_quiet`` (0x0201 at 0xCE in the
                                                                          address sweep)
``truncated_left_out``    ``clear_counters`` misses ``count_truncated``   none, as expected at ``TOP_SLOTS`` = 9
========================= =============================================== ============================================

Every fault but the last failed loudly (BENCH FAIL) in the tests that aim at it. When the clear itself is faulty,
the held FIFO case first reports that its stimulus missed a drop at every edge, because that check compares with
the later clear at 0x4F, and the mismatch follows. ``make test-eco-bench SIGNOFF_CORES=2`` at d569250 ended with
``PASS eco bench faults: 7 caught, 1 unseen as expected`` in about 20 minutes.

Figures
~~~~~~~

``make bench-stub_finder_eco2 SIGNOFF_CORES=8`` at 7c34c20 (``build/signoff/stub_finder_eco2.bench``) passed lock,
design, bench, coverage and mutants in 5 min 40 s, the bench itself in 112 s with its build. The bench covers 99.7% of the
lines (631 of 633) and 98.4% of the branches (248 of 252), and catches 28 of 30 drawn mutants (two more proved
equivalent) and 19 of 20 in control logic. Seven drawn mutants fell in the changed modules (``config_registers``,
``event_counter`` and ``stub_filter``), and all seven were caught. No mutant fell on the new decode of 0x4E and 0x4F,
which the planted faults stand in for. The survivors are 3, 26 and 109, the same three as in 2.0's check, with the
reasons given for release 1.0's top survivors 2, 25 and 108 above. Gate simulation of the change's synthesized and
final netlists is part of ``stub_finder_eco2``'s whole sign-off run (``runs/release_2_1.rst``).

Clears at the event edge
------------------------

Every clear in ``clear_quiet`` and ``clear_edges`` is now held to the exact count that the model gives, after a
write to the counter's own address and after a write to ``clear_counters`` alike, so no case leans on a twin run.
A clear executes at edge 4 of its slot (the slot's first word sampled at edge 1, as in the plan's schedule). An
event at that edge is discarded and an event one edge later counts. The table gives where each counter's events
fall and whether the bench can put one on a clear's edge.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Counter
     - Event edge
     - Event on a clear's edge
   * - ``count_fifo0_drop``, ``count_fifo1_drop``, ``count_filtered``
     - FIFO write of stub j of a crossing, edge 30 + j (the plan's schedule)
     - yes, at every edge of the held FIFO and filter streams
   * - ``count_over_cap``
     - edge 34, found at the ports (below)
     - yes, by the clears of the tenth slot behind the crossing
   * - ``count_truncated``, ``count_framing``, ``count_voided``, ``count_lost``
     - within the three edges from the slot's third word
     - no
   * - ``count_overrun``
     - within the read's own slot
     - no

Drops and filtered stubs are placed by a stream of 24 six-stub crossings in consecutive slots, so each port writes,
drops or filters a stub at every edge, and the clear comes in slot 12 or 13. In the held FIFO cases a link reset
holds both write sides from before the first stub until the last one has passed, so the count no longer depends
on when the release reaches the core side. The link clock is locked to the core clock before each case, which
fixes the phase at which the reset meets the core edges. The bench times each stub's write from the schedule and
expects, for example, 61 and 64 drops after a clear at 0x4F in slot 12. A clear one edge later would leave 60
and 63, and an event that won at the clear's edge 62 and 65. The schedule does not give the edge of the over-cap step. The ports of the RTL fix it
at edge 34: a read in the tenth slot behind the crossing still returns 0, a read in the eleventh returns 33, and a
clear in the tenth removes the step. The bench holds every later run to that edge, on all four partitions.

A receiver event can never share an edge with a clear, because a clear comes from a good write slot, which has no
receiver event, and no other slot counts at its edge. The same holds for an overrun, which the read's own slot
counts. The cases put events in the slots right before and right after the clear (three edges away on each side)
and expect exactly those after it. A clear that acted one edge late, or lost to an event at its edge, would give
the same counts there, so the ports cannot tell it for these six counters.

Each check was seen to fail. Faults were planted in copies of the sources, which were built with Verilator outside
sign-off and run with the two runs that hold the clear cases. None of the copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - First error
   * - A drop or receiver event wins over ``clear_counters`` (0x42 to 0x47)
     - ``clear_edges``: 72 drops on port 0 after a clear at 0x4F in slot 12, 61 expected
   * - ``clear_counters`` one edge late (0x40 to 0x47)
     - ``clear_edges``: 60 drops where 61 are expected
   * - An over-cap step wins over ``clear_counters``
     - ``clear_edges``: 33 after the clear at the step's edge on partition 2
   * - ``clear_counters`` misses ``count_truncated`` (``TOP_SLOTS`` = 6)
     - ``clear_edges``: 12 after the clear where 6 are expected, and ``clear_quiet``: 29 after the quiet clear
   * - ``clear_counters`` misses ``count_fifo0_drop``
     - both runs
   * - The bench expects the FIFO write one edge late
     - ``clear_edges``: 61 read where 62 is expected, in every held case
   * - The bench expects the over-cap step one edge late
     - ``clear_edges``: 0 read where 33 is expected, and the case misses the step's edge

The first three faults pass ``clear_quiet``, as the paragraph above expects.

Truncation at TOP_SLOTS = 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``TOP_SLOTS`` is a package constant in ``rtl/stub_finder_pkg.sv``, and the bench and model read it from the
package. ``make bench-top-slots-6`` (``tests/top_slots.mk``) copies the RTL, the bench and ``design.json`` into
``build/top_slots_6``, sets the constant to 6 in the copy, points the copied ``design.json`` at the copy with
``scripts/relocate_design.py`` and runs sign-off's design and bench checks on a copy of the top's configuration. The
target fails when the constant or the configuration was not replaced. It is an RTL run only, since no netlist is
built at 6.

All twelve runs must pass there too. Three directed cases change with the setting. Review case S5 loses two of
its eight tops, so its over-cap count is the model's 26 instead of 33, and the crossing with nine stubs of
``filter_settings`` cannot be built from six tops, so that stimulus check is waived below 9. The quiet clear adds
``count_truncated`` to the counters that must have stepped, and the truncation case of ``clear_edges`` reads
exactly the truncated clusters after each clear.

The target passed the design and bench checks, all twelve runs, in 72 s with the build
(``build/signoff/top_slots_6``). ``count_truncated`` read 29 before the quiet clear and 0 after it, and 6 after
each clear of the truncation case, the three tops removed from each of the two crossings behind the clear. A copy
in which ``clear_counters`` misses ``count_truncated`` fails both runs there (table above). The target's guard was
seen to fail when pointed at a file without the constant
(``FAIL bench-top-slots-6: TOP_SLOTS not set in ...``). Coverage, mutants and gate-level runs were not run at 6.

Mutants of the folded RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's design, bench, coverage and mutant checks ran at both levels on the folded RTL and this bench
(``build/signoff/top.final`` and ``build/signoff/part.final``, ``-j 4``).

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 16 18

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Control
     - Survivors
   * - Top
     - 99.7% (633 of 635)
     - 98.4% (249 of 253)
     - 28 of 30, 2 more equivalent
     - 19 of 20
     - 3, 26, 109
   * - Partition
     - 100% (315 of 315)
     - 99% (99 of 100)
     - 28 of 30, 1 more equivalent
     - 17 of 20, 1 set aside
     - 11, 12, 92, 99, 106

The bars are 26 of 30 and 14 of 20 at each level. The top's check took 7 min 35 s and the partition's 3 min 32 s,
and the twelve runs took 30.2 s together in the top's bench check against the 40 s allowed, 20.4 s of it in
``test=framing,filter_saturation``.

The fold moved no survivor. Top 3, 26 and 109 are release 1.0's 2, 25 and 108, and the partition's five are those
of the table above, each with the same change and the reason given there. No mutant of the default draw falls on
the decode of 0x4E and 0x4F. A second draw of the top (``--seed 2``, ``build/signoff/top.seed2`` before the last
case below and ``build/signoff/top.seed2b`` after it) reached further into the counters and the queues. It
catches 26 of 30 (3 more equivalent) and 17 of 20 in control logic (2 set aside), the bar exactly for all
mutants, with the same seven survivors in both runs.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant (seed 2)
     - Change
     - Why no port shows it, or the test that catches it
   * - 4, 32, 93, 103
     - The clock gate of a counter (``count_voided``, ``count_fifo0_drop``, ``count_framing``) is open in every
       cycle.
     - The counter then reloads the value it holds, since its next value equals the count when nothing steps
       or clears it. Only power changes.
   * - 9
     - Port 0's read buffer count is not reset.
     - While the read side is held, the port register takes a buffered word at every link edge, so the count
       runs down to zero in the two or more link edges that the reset synchronizer holds the side. A copy that
       keeps the count through the reset fails the link reset, core reset and first random runs with a stale
       word 0x00000000 at port 0.
   * - 10
     - The entry of port 1's first merge queue loads in every cycle.
     - A pushed stub is popped at the next edge (plan, stub merge), so the entry is never read after a cycle
       in which it was not pushed.
   * - 90
     - One valid bit of the delay line from configuration writes to the working copies is not reset.
     - The line is clocked in reset, so that bit takes the reset value of the stage in front of it at the first
       edge of a reset, which lasts at least two edges. A copy whose whole line keeps its contents through a
       reset fails the new case at the end of ``clear_edges``: a vote threshold of 3 and a region limit of 0
       written right before a one-cycle core reset outlive it, and the crossings after admission lose their
       one-vote stubs.

Mutants after the revision C clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power changes of revision C gate more registers: the peak finder's result entries (each loaded in its own
load cycle when a word is present, or by an extract that takes from it), the vote generator's dispatch entries
(loaded together once a crossing and read out one per cycle), the drain sequencer's tag and step registers, and the
receiver's tag, slot number, truncation and bus registers. The changes moved both draws. Sign-off's lock, design,
bench, coverage and mutant checks ran at both levels on these RTL files (``make bench-event_partition`` and ``make
bench-stub_finder``, ``-j 4``, in ``build/signoff/event_partition.bench`` and ``build/signoff/stub_finder.bench``).

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 16 18

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Control
     - Survivors
   * - Top
     - 99.7% (619 of 621)
     - 98.4% (242 of 246)
     - 27 of 30, 2 more equivalent, 1 set aside
     - 19 of 20
     - 3, 26, 30, 109
   * - Partition
     - 100% (289 of 289)
     - 98.9% (91 of 92)
     - 28 of 30, 1 more equivalent
     - 17 of 20, 1 set aside
     - 11, 12, 92, 100, 108

Both levels pass the bars, the top's draw with one mutant to spare. Top 3, 26 and 109 are the earlier 3, 26 and
109 (the stub total register on the falling edge, port 1's FIFO written on the falling edge, the cluster store's
word index not reset). The partition's 100 and 108 are the earlier 99 and 106 (the next-event register inverted,
the last entry's compare of event 1's odd list stuck true), 11, 12 and 92 kept their numbers, and the set-aside
control mutant 109 is the earlier 108 (a stage valid of the even update pipeline not reset). The reasons are those
of the tables above.

Two mutants are new.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Why no port shows it
   * - Top 23 (set aside)
     - The drain sequencer's read step register in ``u_partition0`` is not reset.
     - Sign-off sets it aside under its rule for reads that no output uses. The register is read only while
       ``read_valid`` is high, which is reset, and every step that raises ``read_valid`` loads it.
   * - Top 30
     - In the saturating vote count of ``u_partition1``, one input of a two-vote term is stuck at 0, so that one
       hit from each half of that node counts as one vote.
     - The change is real and the bench misses it. The top's draw mutates one partition, so only every fourth
       crossing passes through it, and the term needs two top clusters in particular slots voting for one bin. The
       partition's draw mutates all four partitions, and its mutants of the same line (22 and 26) are caught by
       ``test=truncation``. The bench is locked, so the mutant stays listed.

No mutant of either draw holds one of the new gates open. Such a mutant would change power alone, because each
register behind a new gate loads the value it holds when its gate opens outside its own cycles, or loads a value
that nothing uses. A result entry keeps its count and position unless it loads or is taken from, and the dispatch
entries take the same votes again, because the voted half of the cluster store holds still between two loads. The
drain's step addresses are used only with their valid bits. The receiver's tag register then loads the slot number
at every word, as it did before its gate, its truncation registers load counts that no one reads before a cluster
slot restarts them, and its bus register loads the zero that it holds whenever it skips a word without clusters. Two
gates are exceptions. Held open, the drain's event and tag register follows the next crossing before the stubs
leave, and the receiver's slot number counts in every cycle, and the bench sees both.

Weak points
~~~~~~~~~~~

* For the four receiver counters and ``count_overrun`` no event can fall on a clear's edge, so a clear that acts
  one edge late, or loses to an event at its edge, passes for them. Only the drop, filter and over-cap
  counters show it.
* The FIFO write edges come from the plan's schedule and the over-cap edge from the RTL's own ports. A later
  revision that adds a register stage within the 40-cycle limit fails the edge cases although the specification
  allows it, and the constants must then move with the schedule.
* ``filter_resets`` reads ``count_filtered`` in the first slot after a short link reset. The read finds the reply
  queue open only if the link side takes the release before the middle of the first word's cycle, so both link
  resets are released 1 ps after the core edge that opens the cycle before the first slot. A sliver of a few ps of
  link phase still finds the queue held, which the specification allows but the scoreboard does not expect: the
  read is dropped and the next reply of the same address is paired with it (``runs/release_3_0_1.rst``).
* After a core reset much shorter than a core period, the reply queue's write side is released before its read
  side is cleared, and for one core cycle it compares its cleared write pointer with the old read pointer (full at
  an old pointer of 8). A read in the first slot after the release writes its reply two core edges after that
  cycle at the nominal periods: a probe over old pointers 8 to 11 and 12 pulse timings at both locked link phases
  saw every reply and no overrun, with 10.4 ns to spare at the worst phase. A synchronizer that resolves a core
  period late takes 8.3 ns of that, and the read side's reset tree some more. The probe is not part of the bench,
  and at a core period of 5.5 ns it saw the refusal (``runs/release_3_0_1.rst``).
* The twelve runs take 30 to 36 s of the 40 s allowed, most of it in ``test=framing,filter_saturation``.
* At ``TOP_SLOTS`` = 6 the nine-stub crossing of ``filter_settings`` cannot be built, so the filter's order
  against the cap is shown at 9 only.

Short core resets
-----------------

``test=core_reset`` ends with three core resets that the bench times in ns against the clock edges rather than
placing them on the word stream. Each case starts from a long core reset, which empties both sides of every queue.
Twelve crossings then go through both stub FIFOs, in two cases with three reads of the unused address 0x88 through
the reply queue, and every word leaves, so the queues stand away from their first entries when the short reset
comes.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Case
     - Pulse on ``rst_core_n``
     - Before it
   * - After reads
     - With the link phase locked, low from 0.2 ns after a link edge to 0.4 ns before the next core edge
       (1.48 ns). No core edge samples it, and the core side's synchronized reset rises at the second core edge
       after it, 2.1 ns before the next link edge.
     - crossings and reads
   * - After stubs alone
     - The same.
     - crossings only
   * - Over one link edge
     - With the link phase locked, low from 0.5 ns before a link edge to 0.5 ns after it (1 ns), with no core
       edge inside.
     - crossings and reads

No input follows a pulse (idle words, both ports ready). From just before the pulse to 2,500 ns after it the bench
counts the transfers and the rises of valid on both ports, and any one is an error. After admission 16 crossings
and four reads go through the scoreboard, so only words sent after the reset may leave after it. Each pulse prints
its link and core edge times, and the bench checks that it met its case: a link edge with room for it, no core
edge inside and the release before the next link edge, or one link edge inside.

The two pulses between link edges fail on a design whose link side learns of a core reset only by sampling the
core side's synchronized reset at link edges (``runs/release_3_0_1.rst``).
