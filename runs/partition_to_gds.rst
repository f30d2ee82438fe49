Partition to GDS
================

The event partition runs from its synthesized netlist (14,722 cells) to GDS and its hand-off views in about one
minute on 4 threads: floorplan to placement 15 s, clock tree 20 s, route 15 s (detailed routing 7 s), ECO 5 s,
finish and GDS 5 s, and the three views 10 s. Settings are those of the other partition records: end columns free
of cells, Metal2 0.5 and Metal3 0.25 kept back at global route, hold repaired to 0.1 ns at both corners after the
tree, slew and load to 20% below their limits.

The tree is built of ``buf_2`` to ``buf_8`` in clusters of 8 and reaches the 1,856 registers and the eight macro
clock pins through 539 buffers. The ECO found hold at the fast corner 0.03 ns on extracted wires and mended it with
21 rerouted nets::

    ECO: hold below 0.05 ns at 1 corners, worst slew or load 58% below its limit
    global_route_overflow 0
    [INFO DRT-0199]   Number of violations = 0.

========================================  ==============  ==============
Figure                                    flow            sign-off try
========================================  ==============  ==============
setup WNS / TNS, slow (ns)                0 / 0           0 / 0
worst setup slack, slow (ns)              1.349           1.322
worst hold slack, fast (ns)               0.101           0.118
global route overflow (gcell edges)       0
router violations                         0               0
antenna violations                        0               0
cell area, fill excluded (um2)                            275,903
cell and macro area (um2)                 660,970
die (um)                                  823.2 x 1451.5
clock latency, slow (ns)                  1.39 to 1.72    1.59 (mean)
clock skew (ns)                           0.34 (slow)     0.20
port registers from the mean (ns)                         0.13
========================================  ==============  ==============

The sign-off column is ``signoff run signoff/event_partition.toml --only
placement,macros,grid,routing,antenna,slack,clocks,electrical``, all of which passed. A second partial run,
``--only drc,lvs``, passed on the partition GDS as well (``gds_merge.rst``). The flow's skew is the spread of the
registers' early and late arrivals with derates, not a skew between launch and capture. Power, IR drop and the
function checks were not run. The figures rest on the kit's SRAM Liberty at all
three corners and on the flow's nominal extraction, which reads lighter than sign-off's slow corner.

Congestion after global route
-----------------------------

The map below shows the partition's routing congestion after global route, north up, with the four SRAMs in the
upper half and the logic below them. It was made with the flow of commit 6859d4a by ``make
congestion-map-event_partition``. The router draws no pictures, so ``scripts/congestion_map.tcl`` has OpenROAD read
the clock tree DEF and route it again with the flow's settings: Metal2 to Metal5 for signals, Metal3 to Metal5 for
clocks, the same layer adjustments and up to 100 congestion iterations. The synthesis stamps at that commit differ
from the layout's only in assertions of top-level modules, so the partition was not laid out again for the map.

Both routes end without overflow. The flow's route stage (``5_2_route.log``) ends with the first two lines below,
and the map's own route (``5_1_grt_congestion.log``) with the last two::

    Total           742431        127798           17.21%             0 /  0 /  0
    global_route_overflow 0
    Total           684001        126758           18.53%             0 /  0 /  0
    global_route_overflow 0

.. image:: images/partition_congestion.png
   :width: 350px
   :alt: Routing congestion of the event partition after global route

Each 7.2 um gcell is coloured by the worse of its horizontal (Metal3 and Metal5) and vertical (Metal2 and Metal4)
usage, counted against all tracks of those layers. Tracks that the layer adjustments keep back, and tracks under
obstructions, count as used. An empty gcell therefore reads about 36%, and 100% means that every track left to the
router is taken, not that a gcell overflows. Metal1 and the top metals carry no signal routes and are not shown. The
macros read 100% because they block Metal2 to Metal4, and because OpenROAD also counts Metal5 above them as taken,
where the flow's router leaves it free (218,069 usable Metal5 tracks here against 282,604). The map is therefore
pessimistic above the macros.

Away from the macros, six gcells are full. Five lie in the east part of the odd channel (x 648 to 727 um, y 900 to
958 um), where Metal3 and Metal5 are full, around the spot that the flow's router reports as its tightest, (676.8,
936.0) to (705.6, 964.8) um. The sixth is at the same x in the other channel. The logic below the macros peaks at 97%
and has a median of 53%.
