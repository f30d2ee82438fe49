Stub finder interface
=====================

The stub finder receives the clusters of both sensor layers of a strip module on one 64-bit bus, once per core
cycle, and returns stubs on two 32-bit ports clocked by the link clock. A stub is a bottom/top cluster pair whose
bend fits a high-momentum track, kept only where its vote count is a local maximum. This document gives what is
seen at the ports and registers, fully enough to build a reference model and a testbench from it. The floorplan,
clocking and budgets are in the plan (``doc/plan.rst``).

Clocks and resets
-----------------

============== ========= =====================================================================
Port           Direction Description
============== ========= =====================================================================
``clk_core``   in        Core clock, 120.24 MHz (8.3167 ns), three cycles per bunch crossing
``clk_link``   in        Link clock, 80.16 MHz (12.475 ns), asynchronous to ``clk_core``
``rst_core_n`` in        Core reset, active low, asynchronous assertion
``rst_link_n`` in        Link reset, active low, asynchronous assertion
============== ========= =====================================================================

Both resets are synchronized in their own domain before release. Every input is sampled on the rising edge of its
clock, and every output changes only after a rising edge of its clock, except that ``stub0_valid`` and
``stub1_valid`` fall as soon as ``rst_link_n`` falls.

Cluster bus
-----------

``cluster_in[63:0]`` is sampled on every rising edge of ``clk_core``. A crossing occupies three consecutive words,
called a slot.

======== =========================================================
Bits     Field
======== =========================================================
63:62    packet type: 0 clusters, 1 configuration write,
         2 configuration read, 3 reserved
61       start of slot
60       valid
59:48    bottom cluster 0
47:36    bottom cluster 1
35:24    top cluster 0
23:12    top cluster 1
11:0     top cluster 2
======== =========================================================

A cluster field holds the half-strip position in bits 11:3 (strip in 11:4, half-strip in bit 3) and the width in
strips in bits 2:0. Width 0 marks an empty field. A word with valid low carries no clusters, also inside a good
slot. The packet type of a slot is taken from its first word. In a
configuration packet, the first word carries the register address in bits 23:16 and the data in bits 15:0, and
the rest of the slot, bits 59:24 of the first word included, is ignored, as is the data field of a read. A good slot of the reserved type is an empty crossing and has no other effect.

Framing
~~~~~~~

After a core reset the receiver waits for the first word with valid and start both set. That word opens slot 0
and fixes the phase. From then on a slot begins every third cycle, and the slot number advances by one at each
slot whatever the words carry. The phase is kept until the next core reset, and a start bit never moves it.

Each slot is judged when its third word has been received:

=========================================================== ==============================================
Words of the slot                                           Outcome
=========================================================== ==============================================
first word valid with start, no start on a valid later word good slot of the first word's packet type
all three words not valid                                   idle slot (no error)
anything else                                               framing error, the slot is voided
=========================================================== ==============================================

A start bit counts only on a valid word. A framing error increments the framing error counter once for each
misplaced start (a valid word in the second or third position with start set) and once for a missing start (a
valid first word without start), and a voided slot increments the voided crossing counter once. A voided slot
changes neither the phase nor the numbering, so a stray or missing start costs exactly one crossing. For example,
with slot 10 starting at cycle 0, a start bit at cycle 1 voids slot 10, and the genuine start at cycle 3 opens
slot 11 as usual.

Every slot, whatever its outcome, goes to partition n mod 4, where n is its slot number. Only a good cluster slot
carries clusters there; all other slots arrive as empty crossings, which keeps every partition and both stub
merges in step. The crossing tag of slot n is n mod 4096.

Masking and truncation
~~~~~~~~~~~~~~~~~~~~~~

Each layer has a 256-bit strip mask. A cluster whose strip (bits 11:4) is masked in its layer is removed as if its
width were 0. In a good cluster slot the receiver then keeps the first ``TOP_SLOTS`` non-empty top clusters in bus
order (word 0 top clusters 0, 1, 2, then word 1, then word 2) and removes the rest, counting each removed one in
the truncated top cluster counter. The count is kept for every good cluster slot, admitted or not. As built,
``TOP_SLOTS`` is 9, the number of top fields in a slot, so every top cluster is kept and the counter stays at 0. The
cap acts at the smaller settings that the design also supports (6 to 8). ``TOP_SLOTS`` is fixed at synthesis (see the plan) and is reported in the README.
A slot carries at most six bottom clusters, which the partitions always accept, so bottom clusters are never
truncated and have no counter.

Admission after reset
~~~~~~~~~~~~~~~~~~~~~

After a core reset each partition clears its vote memories (256 cycles) and then reports ready. Counting the first
rising edge of ``clk_core`` at which ``rst_core_n`` is high as edge 1, the partitions are ready for every slot whose
first word is sampled at edge 261 or later. Until then, and after that until the first slot whose number is a
multiple of 4, cluster slots are not admitted: each good cluster slot in that time increments the lost crossing counter and produces no stubs.
Configuration packets are executed from slot 0 on, also while the partitions clear. From the first admitted slot on
every slot is admitted.

Crossing processing
-------------------

For each admitted good cluster slot the block forms every pair of one bottom cluster and one top cluster of the
slot. The bend of a pair is d = p_top - p_bottom in half-strips, where p is the 9-bit position. A pair with
-8 <= d <= 7 adds one vote to bin d + 8 of the bottom position p_bottom. Pairs outside that window add nothing, and
the cluster widths are not used beyond marking empty fields. This is the plain fill of an accumulator array, one
cell per pair, as in the Hough transform solution for online fast tracking (Alfonsi et al., section 2). Each bin
counts up to 3 and then saturates. Two bottom clusters at one position add their votes to the same bins.

A bin at position p and bin b with count c is a stub when both of these hold:

* c is at least the vote threshold (a threshold of 0 acts as 1),
* c beats each of its eight neighbours (positions p-1 to p+1, bins b-1 to b+1). A neighbour outside positions 0 to
  511 or bins 0 to 15 counts as 0. Against a neighbour at a lower position, or at the same position and a lower
  bin, c must be greater; against the others it must be greater or equal.

Ties therefore go to the lower position and then to the lower bin. A plateau can still give more than one stub where
two of its bins are not neighbours: bottom clusters at p and p + 1 with top clusters at q and q + 2 give stubs at
(p, b) and (p, b + 2), where b = q - p + 8.

The stubs of a crossing are ordered by position, then by bin. The first six are sent. Every further stub is dropped
and counted in the over-cap counter.

Classification
~~~~~~~~~~~~~~

The position range is split into eight regions of 64 half-strips (region = p[8:6]). For a stub in region r:

* the corrected bend is (b - 8) - offset[r], a 6-bit two's complement number, where offset[r] is the region's
  5-bit signed bend offset,
* the momentum class is 2 if the magnitude of the corrected bend is at most the region's tight threshold, else 1
  if it is at most the region's loose threshold, else 0. Class 3 is never produced.

The bend measures the track's curvature, so a small corrected bend means a high transverse momentum. This is the
stub of L1 Track Finding for a Time Multiplexed Trigger (Cieri et al., section The Time Multiplexed Trigger), a hit
correlation between two sensors consistent with a high-momentum track. The offset removes the geometric bend of each region.

Stub ports
----------

==================== ========= ===========================================================
Port                 Direction Description
==================== ========= ===========================================================
``stub0_data[31:0]`` out       Stub port 0 word (even crossings and read-back replies)
``stub0_valid``      out       Port 0 word valid
``stub0_ready``      in        Port 0 word accepted
``stub1_data[31:0]`` out       Stub port 1 word (odd crossings)
``stub1_valid``      out       Port 1 word valid
``stub1_ready``      in        Port 1 word accepted
==================== ========= ===========================================================

All six are in the link clock domain. A word is transferred at a rising edge of ``clk_link`` where valid and ready
are both high. Once valid is raised, valid and data hold until the word is taken or a reset clears the port.
Ready may be held high, and then a port sends one word per link cycle.

Crossings with an even tag leave on port 0, odd ones on port 1, each port in crossing order, and within a crossing
in the stub order above. A stub that finds its port's FIFO full is dropped and counted in that FIFO's drop counter.
The ports sustain 4 stubs per crossing each. Replies share port 0 with the stubs of even crossings, one word per link
cycle in all, so each reply takes the place of a stub. The FIFOs (512 words each) absorb bursts up to six stubs per crossing,
and sustained traffic above four stubs per crossing fills them. A stalled port holds up to 515 stubs before the
first drop: 512 in the FIFO, two in its read buffer and one in the port register.

Stub word
~~~~~~~~~

====== ===================================== ================================
Bits   Stub (bit 31 = 0)                     Read-back reply (bit 31 = 1)
====== ===================================== ================================
30:19  crossing tag                          zero in 30:24, address in 23:16
18:10  bottom position (half-strips)         data in 15:0
9:4    corrected bend (two's complement)
3:2    momentum class
1:0    vote count
====== ===================================== ================================

Latency
~~~~~~~

Without link backpressure, the last stub of a crossing is written into its FIFO at most 40 core cycles after the
crossing's first word is sampled at ``cluster_in``. Consecutive admitted crossings complete 3 core cycles apart at
full load.

A stub written into an empty FIFO becomes valid at its port no earlier than five link periods (62.4 ns, 7.5 core
cycles) and no later than seven after the write, because the write pointer passes a three-stage synchronizer and the word passes a read
register and the port register. Seen from the ports, the time from a crossing's first word to its last stub at
the port, less those 7.5 core cycles, is therefore an upper bound of the FIFO latency above.

Configuration
-------------

A configuration write packet writes 16 bits to one register. A configuration read packet returns a reply word on
stub port 0. A packet is executed only when its slot is judged good, one core edge after its third word is
sampled. A packet in a voided slot is discarded with
no reply and is counted as a voided crossing.

Registers
~~~~~~~~~

==================== =========== ======== ========= ==============================================
Register             Address     Access   Reset     Contents
==================== =========== ======== ========= ==============================================
``mask_bottom[k]``   0x00 + k    rw       0x0000    bit j masks bottom strip 16k + j (k = 0..15)
``mask_top[k]``      0x10 + k    rw       0x0000    bit j masks top strip 16k + j
``region_offset[r]`` 0x20 + r    rw       0x0000    bits 4:0 signed bend offset of region r
``region_limit[r]``  0x28 + r    rw       0x0502    bits 4:0 tight, bits 12:8 loose threshold
``vote_threshold``   0x30        rw       0x0001    bits 1:0 minimum vote count of a stub
``stub_filter``      0x31        rw       0x0000    bits 1:0 minimum momentum class sent
``count_truncated``  0x40        rc       0x0000    top clusters removed by the ``TOP_SLOTS`` cap
``count_over_cap``   0x41        rc       0x0000    stubs dropped over the six-stub cap
``count_fifo0_drop`` 0x42        rc       0x0000    stubs dropped at a full or held port 0 FIFO
``count_fifo1_drop`` 0x43        rc       0x0000    stubs dropped at a full or held port 1 FIFO
``count_framing``    0x44        rc       0x0000    misplaced and missing start bits
``count_voided``     0x45        rc       0x0000    voided slots
``count_lost``       0x46        rc       0x0000    good cluster slots not admitted after reset
``count_overrun``    0x47        rc       0x0000    read replies dropped at a full reply queue
``count_filtered``   0x48        rc       0x0000    stubs below the minimum class
``revision``         0x4E        r        0x0300    bits 15:8 major, bits 7:0 minor revision
``clear_counters``   0x4F        w        0x0000    a write of any value clears 0x40 to 0x48
==================== =========== ======== ========= ==============================================

Counting the edge that samples a slot's first word as edge 1, a packet is executed at edge 4. ``count_framing``
steps two edges after each word with a misplaced or missing start, ``count_truncated``, ``count_voided``,
``count_lost`` and ``count_overrun`` step at edge 5, ``count_over_cap`` at edge 34, and the drop and filter counters
at edge 30 + j, the FIFO write of the crossing's stub j.

Unused bits of a register read as 0, and writes to them are ignored. Any other address reads as 0 and ignores
writes. The counters are 16 bits wide and saturate at 0xFFFF. Writing any value to a counter (access rc) clears it.
All registers are reset by the core reset only.

``revision`` reads 0x0300 in revision C (release 3.0) and 0x0201 in release 2.1, where ``revision`` and
``clear_counters`` were added in metal only on the 2.0 top. In releases 1.0 to 2.0 address 0x4E reads 0, so
software can tell a part that has ``clear_counters`` from an earlier one before it uses it. A write to
``revision`` is ignored, and ``clear_counters`` reads as 0.

A write to ``clear_counters`` restarts a monitoring interval in one slot. It clears each of the nine counters at
the edge where a write to that counter's own address in the same slot would clear it, and it wins over an event at
that edge exactly as that write does. For example, with a drop at every edge on port 0, a ``clear_counters`` write
judged at edge T discards T's drop, and a read of ``count_fifo0_drop`` in the next slot returns the drops counted
after T.

A read returns the value that the latest earlier write gave the register, so a write followed by a read of the
same register in the next slot returns the new value. The counters return their value at the moment the read is
executed.

Configuration takes effect in crossing order. A write in slot n to a mask, region offset, region limit, the vote
threshold or the stub filter applies to every crossing after n and to none before it.

Stub class filter
~~~~~~~~~~~~~~~~~

Each stub port sustains 4 stubs a crossing. Above that rate its FIFO fills and drops stubs whatever their momentum,
so the block can remove low-momentum stubs before the FIFOs. The filter was added in release 1.1 and is part of
the design in release 2.0, with the same function and registers. A stub whose class (bits 3:2 of its word) is below
``stub_filter`` is not written into its FIFO and is counted in ``count_filtered``. At 0 every stub is sent and the
block behaves exactly as release 1.0. At 3 no stub is sent, since the classifier never gives class 3.

The filter acts on the stubs that the six-stub cap let through, so a filtered stub never frees a place for a stub
that the cap removed, and ``count_over_cap`` counts as before. A filtered stub is never counted as a FIFO drop.
Both ports can filter a stub at the same core edge, and ``count_filtered`` then steps by 2. Read-back replies are
never filtered. The latency of the stubs that are kept stays within 40 core cycles, and one crossing every 3 core
cycles is still sustained.

A write to ``stub_filter`` follows the crossing order above, whatever is still in flight. Each crossing keeps the
value in force when it was dispatched to its partition, so a stub of crossing n written into its FIFO after the
write in slot n + 1 is still judged by the old value.

Read-back
~~~~~~~~~

The reply to a read is the word {1, 7'b0, address, data}. Replies pass through an 8-entry reply queue into the link
domain and leave on port 0 in the order of the reads. Together with port 0's output register, nine replies can wait
before an overrun (eight while the register holds a stub). When port 0 loads its next word, a waiting reply goes
before every stub that is not yet in the port register. One read per slot is sustained. A read that finds the reply
queue full, which happens only under link backpressure or while ``rst_link_n`` holds the queue, is dropped and
counted in ``count_overrun``.

Where requests meet
-------------------

================================================ ==============================================================
Case                                             Outcome
================================================ ==============================================================
Two bottom clusters of one crossing at one       Both add their votes to the one word. Back-to-back updates of a
position, or at positions 2a and 2a+1            word are forwarded in the update pipeline, so no vote is lost.
Configuration write while crossings are in       Crossings before the write's slot use the old value, crossings
flight                                           after it the new one.
Read in the slot after a write to the same       Returns the new value.
register
Read while earlier replies are waiting           Queued behind them, replies leave in read order.
Reply and stub ready for port 0 at once          The reply goes first.
Counter increment and a clearing write in the    The clear wins and that increment is lost.
same cycle, to the counter or to
``clear_counters``
Counter increment and a read in the same cycle   Either value may be returned (order free).
Both ports filter a stub at the same core edge   ``count_filtered`` steps by 2, and stops at 0xFFFF.
Filtered stub at a full FIFO                     Counted in ``count_filtered`` only, never as a FIFO drop.
Configuration packet in a voided slot            Discarded with no reply, counted as voided.
================================================ ==============================================================

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_core_n`` is low, the receiver ignores ``cluster_in``, the registers and counters return to their reset
values, and every crossing in flight is lost. A core reset of any width empties both sides of both stub FIFOs and
of the reply queue. The link domain catches it at once in a flip-flop that ``rst_core_n`` clears, and acts on it
through a two-stage synchronizer on ``clk_link`` edges, so ``stub0_valid`` and ``stub1_valid`` fall at the second or
third link edge after ``rst_core_n`` falls, and never between two edges. Stub valid stays low while either domain
is held. The link side is released at the third or fourth link edge after the core logic.

After ``rst_core_n`` rises, the synchronizer releases the core logic two core edges later. The receiver then looks
for the first start, exactly as after power-up. A word sampled in the first cycle after the release can be that
start. Configuration packets are executed at once, and clusters are admitted as described under admission after
reset.

Link reset alone
~~~~~~~~~~~~~~~~

While ``rst_link_n`` is low, both ports hold valid low, and both FIFOs and the reply queue are emptied. The core
logic keeps running: stubs that reach a FIFO whose write side is held are dropped and counted in that FIFO's drop
counter, and read replies that arrive while the queue is held are dropped and counted as overruns. Stubs and
replies that are in a FIFO or the queue when a reset empties it are lost without being counted. This includes those
written in the two core cycles that the link reset takes to reach the write side. After
``rst_link_n`` rises, the ports are released two link edges later, and the FIFO write sides a few core cycles after
that, once the release has crossed into the core domain (two core edges after the ports). A ready in the first link cycle after the release finds
valid low.

Test ports
----------

================= ========= ==================================================================
Port              Direction Description
================= ========= ==================================================================
``scan_en``       in        Scan shift enable, 0 in functional mode
``test_mode``     in        Bypasses the reset synchronizers, 0 in functional mode
``scan_in[8:0]``  in        Scan chain inputs
``scan_out[8:0]`` out       Scan chain outputs
================= ========= ==================================================================

In shift mode both clock ports carry the 25 MHz scan clock and ``scan_en`` and ``test_mode`` are 1. Chains 0 to 7
each run through one chain of a partition and then through core registers of the top. Chain 8 holds the link
domain. The functional behaviour above holds with ``scan_en`` and ``test_mode`` at 0.
