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
