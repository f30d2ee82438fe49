Partition reset recovery at placement
=====================================

The first placement of the partition with nine top slots (``make place-event_partition`` at commit 1bb060f) missed
setup by 2.72 ns, all of it on the asynchronous reset::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: g_parity[1].u_bank_update.u_written_stage.q[3]$_DFF_PN0_
              (recovery check against rising-edge clock clk_core)
                              3.00    3.00 ^ input external delay
         8    0.05    0.33    0.44    6.32 ^ rebuffer2185/X (sg13g2_buf_1)
    wns max -2.72

The reset arrives from the top's synchronizer with the 3.0 ns input budget of every partition input, and the placer
then strings 16 buffers to reach 1,900 flip-flops. We kept the budget, which the strip's wires need, and gave the
partition two local reset stages behind the ``reset_sync`` wrapper (commit 1219f57), so that the tree starts at a
register and has a whole cycle. ``test_mode`` bypasses the stages as at the top. The partition's release moves by two
cycles, and the specification's ready time went from 258 to 260 edges.

============================== ============ ============
Figure (slow corner, placed)   before       after
============================== ============ ============
setup WNS                      -2.72 ns     0
worst setup slack              -2.72 ns     +1.35 ns (after the tree and routing, ``partition_to_gds``)
============================== ============ ============

The equivalence job then stopped undecided on a control hazard at the bypass multiplexer, and now holds
``test_mode`` at 0 with ``scan_en``, which is the functional mode that it proves.
