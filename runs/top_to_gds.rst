Top to GDS
==========

The top was placed again against the routed partition's views (LEF and one Liberty per corner, each written in a
session of its own from constraints without driving cells) and taken to GDS in about 90 s on 4 threads. The clock
tree reads the partitions' insertion delay from their views and reaches their clock pins that much earlier than the
top's registers (2.45 ns against 4.3 ns at the slow corner), and the link tree reaches the FIFOs' port B and the
link registers. Before global routing, 2,029 antenna diodes were placed beside the partitions' inputs and beside the
top gates that the partitions drive, since the partitions' LEF carries no gate areas.

The partitions' LEF blocks every layer over the whole block, over its Metal4 pins too. The router reached all of them
from the south on Metal4, and sign-off's routing check found no open, so the abstract was left as written.

On extracted wires the routed top missed hold by 0.03 ns at the fast corner, from ``cluster_in`` to the receiver's
input registers, and came within 0.05 ns at the slow corner. The ECO mended both::

    ECO: hold below 0.05 ns at 2 corners, worst slew or load 29% below its limit
    ECO: 243 nets routed again

========================================  ===============  ==============
Figure                                    flow             sign-off try
========================================  ===============  ==============
setup WNS / TNS, slow (ns)                0 / 0            0 / 0
worst setup slack, slow (ns)              2.142            2.312
worst hold slack, fast (ns)               0.092            0.092
global route overflow (gcell edges)       0
router violations                         0                0
antenna violations                        0                0
cell area, fill excluded (um2)                             323,546
cell and macro area (um2)                 5,404,411
die (um)                                  3362.9 x 2101.7
clock latency, slow (ns)                  up to 4.59       4.28 (mean)
clock skew (ns)                                            0.23
port registers from the mean (ns)                          0.09
========================================  ===============  ==============

The sign-off column is the same partial run as for the partition, and all eight groups passed. A second partial
run, ``--only drc,lvs``, passed LVS (717 s, the partition and the FIFOs as black boxes, the partition's own run
taken from ``build/signoff_try``). Its DRC had found no marker in the front-end, back-end, well and four of the six
extra rule groups after 30 minutes, and two extra groups were still running when this was written. The top is timed
by the partition's views, not flat. The flow's own fanout count includes the antenna diodes, which sign-off leaves out,
so its reports show four pins over the limit of 8, among them ``stub_end`` of two partitions, which drives six
gates and their six diodes. Flat timing, power and IR drop were not run.
