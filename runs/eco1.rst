Release 1.1 ECO: stub class filter on the released top
======================================================

The stub class filter goes into the released routed top as a functional ECO. ``make eco-layout`` reads the released
database ``build/stub_finder/6_final.odb``, its chain list and the synthesized wrapper
``build/eco1/stub_filter_eco.v`` (module ``stub_filter_eco``, 350 cells, 50 of them flops), and writes the routed,
filled and checked top to ``build/stub_finder_eco1``: database, DEF, netlist without fill, chain list and the GDS
with the unchanged partition GDS merged in. The released files are only read. The stage is ``eco/stub_filter.tcl``,
run by the layout tool, with ``eco/insert_netlist.py`` turning the wrapper into Tcl lists first.

How the wrapper is joined to the top
------------------------------------

Flops keep the wrapper's names (``u_filter.*``) and are built on their scan twins. The other cells, the internal
nets and every cell or net that a later repair adds take the prefix ``eco1_``. Each port is found through the
instance names of the released netlist:

=============================================  ==============================================================
Wrapper port                                   Released top
=============================================  ==============================================================
receiver and dispatch inputs                   Q of the named ``u_receiver`` registers
``write_valid0/1``, ``write_tag*``,            Q of ``u_merge0/1.write_valid`` and of ``u_write_data.q[22:19]``
``write_class*``                               and ``q[3:2]``
``kept_valid0/1``                              every load of the write valid Q net but scan inputs; a scan input
                                               behind a moved buffer returns to the flop's own Q
``reply_in[i]``, ``reply_out[i]``              the net on D of ``u_config.u_reply.q[i]``, and that D pin
``clk``                                        the nearest ungated ``clk_core`` leaf with room, one flop at a time
``rst_n``                                      the nearest net of the core reset (the root of ``u_config``'s
                                               RESET_B nets) with room, one pin at a time
=============================================  ==============================================================

Scan enable comes from the nearest scan enable net with room. ``write_tag1[2]`` feeds eight wrapper pins, so it
gets its own buffer (``eco1_tap_write_tag1_2``). Every other tapped net had room for its new loads. The new flops
go into the core chains in a nearest-neighbour order, cut into four pieces, each in the chain link that it lengthens
least, with an unused chain preferred while it costs at most 100 um more wire.

New cells are placed at the mean of their nets' centres, which counts the released pins, and legalized with every
released cell LOCKED. Routing is incremental on the touched nets. Where the touched paths miss a setup margin of
0.3 ns or a limit is broken, ``repair_design`` and ``repair_timing -setup -skip_cell_moves`` run once with the
released cells and untouched nets set dont_touch, and the same is done for ``repair_antennas``. Hold below
``eco_hold_margin`` on a touched path gets a delay cell ahead of its end.

Results
-------

Runs at 8 and at 4 layout threads, and a run in a clean checkout, wrote the same files (ECO GDS ``eaafd390d0f2``).

======================================================  ===========================================================
Figure                                                  ECO
======================================================  ===========================================================
cells added                                             363: 350 wrapper, 1 tap buffer, 10 repair buffers, 2 delay
cells removed, moved or resized among released ones     0
nets with new wires                                     363 new, 121 released with changed pins, 79 released
                                                        neighbours that the router moved aside
clock leaves used                                       13, each at 8 loads after, but one at 6
reset nets, scan enable nets used                       20, 28
scan chains 2, 3, 6                                     264, 275, 264 flops (251 before); the others unchanged
new cells resized by the repair                         6
router violations, antenna violations                   0, 0 (no diode was needed)
touched paths, setup slow / fast (ns)                   0.411 / 4.908 (-0.391 at slow before the repair)
touched paths, hold slow / fast (ns)                    0.321 / 0.090
whole top, setup slow, hold fast (ns)                   0.411, 0.090 (released 2.927, 0.093)
======================================================  ===========================================================

The touched paths are timed with scan enable free, so the shift paths count too. The worst setup path runs from
``u_merge1.u_write_data.q[21]`` across the die to ``u_filter.filtered_count[6]``.

The stage took 11 s of wall time (540 MB at most), in parts: reading 1.1 s, netlist and placement 0.2 s,
clock, reset and scan 0.1 s, first route 1.6 s, antennas 1.2 s, repair 2.6 s, hold 2.5 s, timing 0.9 s, fill,
checks and files 1.4 s. ``make eco-layout`` with the GDS and the layout check took 19 to 24 s.

The worst setup path of the top is now 0.375 ns at the slow corner, against 2.953 ns in release 1.0: the
counter's path from the port 1 merge register through the table multiplexer and the compare crosses the strip
from the port 1 merge to the new cells near port 0. It meets the limit, and no released path lost slack.

.. image:: ../doc/images/stub_finder_eco1.png
   :width: 900
   :alt: The ECO's region of the top strip, new flip-flops in green and other new cells in yellow

Sign-off of the ECO
-------------------

A whole run of ``signoff/stub_finder_eco1.toml`` with ``--record`` (``build/signoff/stub_finder_eco1``) gave
SIGNOFF PASS with 31 checks::

    PASS  equiv        6 of 6 items passed, 43 s
    PASS  frozen       4 of 4 items passed, 144 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... bench_filtered_stubs=3701 bench_high_class_drops_setting0=263 bench_high_class_drops_setting2=0
    synth_cells=7766 power_mw=52.084 setup_slack_ns=0.3754 hold_slack_ns=0.088585
    SIGNOFF PASS stub_finder_eco1: 31 passed; not applicable: rebuilt, faults, record

``equiv`` proves the ECO netlist equal to the resynthesized patched RTL (``build/eco1/synth/1_synth.v``) with
``scan_en`` at 0. ``frozen`` holds pins, pin order, outline and placement of the released top: cells added 363,
removed 0, resized 0, moved 0, nets rerouted 563, within the goals of 400 and 731 that the configuration derives
from the netlist change.

=============================== =========== =========== ====================================================
Figure                          Release 1.0 ECO         Note
=============================== =========== =========== ====================================================
Top cells at synthesis          7,512       7,766       resynthesized reference; the ECO adds 363 to the routed top
Setup, slow corner (ns)         +2.953      +0.375      sign-off, partition views
Hold, fast corner (ns)          +0.089      +0.089
Power, workload (mW)            51.73       52.08       block, partitions from their own run
Latency, first word to FIFO     34          34          ``bench_latency_cycles``
Crossing spacing (cycles)       3.0         3.0         ``bench_crossing_cycles``
=============================== =========== =========== ====================================================

The project's own checks on the ECO top (``make signoff-checks-eco1``) ran in a clean ``make signoff`` at commit
b3c700a, before the bench patch: the cell audit, the scan shift through all nine chains at their new lengths, the
four-state check on the patched RTL and on the ECO netlist, flat timing in both modes at both corners, the targets,
the strict antenna deck on the merged ECO GDS (no marker, 902 s) and the current density all passed. The same run
rebuilt release 1.0's GDS files byte for byte (top ``32fa72ba658c``, partition ``11fde8e45e77``).
