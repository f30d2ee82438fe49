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
