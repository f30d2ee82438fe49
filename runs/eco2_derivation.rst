Release 2.1 change, derived from the 2.0 netlist
=================================================

The change was worked out on the 2.0 top's final netlist and DEF (``build/stub_finder/6_final.v`` and ``.def``,
top GDS ``aa3d8c5c9db4``) before any routing, and written down as the reconnection table ``eco/reconnect.tsv``.
Each row names an instance, a pin, the net it goes to and the net it is on in 2.0, so that the stage stops on a
table written for another database. The nets were found by tracing the combinational cones of the counters' clock
gate enables and D pins back to the receiver's registers and evaluating every net of those cones over the packet
address bits and the write strobe.

Nets that survived synthesis
----------------------------

============================== =============================================================================
Net                            Function in 2.0
============================== =============================================================================
``_00727_``                    write strobe, active low (``slot_judged & slot_good & packet_type == 1``),
                               driven by ``_06002_`` at (1,703, 431) um. ``net5627``, ``net5628`` and
                               ``net5636`` are its active-high copies.
``net5543``                    ``packet_address[7:4] == 4``
``_01065_``, ``_01060_``       ``packet_address[3:0] == 0xF`` and ``== 0xE``
``net2910``, ``net5599``, ...  the decode of each counter's own address (``_00801_`` for 0x43, ``net5611`` for
                               0x44)
============================== =============================================================================

So the strobe is tapped as it stands and nothing of the receiver is rebuilt. Setup on the changed paths had 2.96 ns
to spare in the stage's own report, so no register stage is needed and the clear lands at the judging edge.

Each counter's clear
--------------------

For each of the nine counters exactly one net is reached from the clock gate's enable and from all 16 D pins (the
filter's counter has no clock gate, and all 16 D pins reach it), and that net feeds nothing else. Taking the clear
there puts the OR upstream of both the enable and the zeroing, as review case C5 asks.

======= =============== ========= ======================================== ===================================
Counter Clear net       Polarity  New function                             Spare cells
======= =============== ========= ======================================== ===================================
0x40    ``_02269_``     low       ``a21oi(addr40, strobe, all-clear)``     ``spare_core_20_a21oi_1_0``
0x41    ``_02278_``     low       ``nor2(inv(_02278_), all-clear)``        ``spare_core_20_inv_2_0``,
                                                                           ``nor2_2_1``
0x42    ``_02300_``     high      ``nand2(_02299_, all-clear low)``        ``spare_core_19_nand2_2_0``
0x43    ``_00803_``     low       ``a21oi(addr43, strobe, all-clear)``     ``spare_core_19_a21oi_1_0``
0x44    ``_01014_``     low       ``o21ai(addr44, match 0x4F, strobe)``    ``spare_core_19_o21ai_1_0``
0x45    ``_02309_``     high      ``nand2(_00728_, all-clear low)``        ``spare_core_19_nand2_2_1``
0x46    ``_02316_``     low       ``nor2(inv(_02316_), all-clear)``        ``spare_core_19_inv_2_1``,
                                                                           ``nor2_2_0``
0x47    ``_02320_``     low       ``nor2(inv(_02320_), all-clear)``        ``spare_core_06_inv_2_0``,
                                                                           ``nor2_2_0``
0x48    ``_04988_``     low       ``nor2(inv(_04988_), all-clear)``        ``spare_core_06_inv_2_1``,
                                                                           ``nor2_2_1``
======= =============== ========= ======================================== ===================================

Every load of the old clear net moves to the new one (42 pins). Where the old net's driver is no longer read
(0x40, 0x42, 0x43, 0x44, 0x45) it stays on its net with no load, since a released output never moves.

Decode, all-clear and revision
------------------------------

Two ``nand2_2`` in ``spare_core_20`` match 0x4F and 0x4E from ``net5543`` and the low nibble, an ``inv_2`` gives
the 0x4F match high for the ``o21ai``, and a ``nor2_2`` forms the all-clear from the strobe and the 0x4F match.
The all-clear reaches eight counters (0x44 takes the match and the strobe instead), six of them directly and two
through an inverter for its low copy. With the buffers that is eleven loads, over the fanout limit of 8, so it is
split by the ``buf_4`` of ``spare_core_19`` and of ``spare_core_06`` into nets of three, four and two loads. Drive-1
cells drive only the short clear nets next to their clusters.

``revision`` reads 0x0201, so bits 9 and 0 of the reply data go high at 0x4E. Both bits read 0 at 0x4E in 2.0
(the counter read-back is 0 above 0x47 and the filter's read-back is selected only at 0x31 and 0x48), so an XOR with
the match serves as the OR for bit 9, and a ``mux2`` with the match on both its select and its 1 input for bit 0.
A ``nor2_2`` with both inputs on the 0x4E match gives it high. The reply register's D pins of bits 9 and 0 move to
these two cells.

In all, 23 spare cells in three clusters (``spare_core_06`` 5, ``spare_core_19`` 11, ``spare_core_20`` 7), 44
released input pins moved, and 58 nets named by the table. No hold or antenna mend was needed (the changed paths'
worst hold slack at the fast corner was +0.36 ns, and ``check_antennas`` found no violation), so the clusters'
delay cells and diodes stay in reserve.
