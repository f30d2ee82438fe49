Partition: end columns kept free of cells
=========================================

The first route of the partition (Metal2 0.65, Metal3 0.5, above 0.15 kept back) closed detailed routing with no
violation in about five seconds, but global routing ended over the adjusted capacity on 14 gcell edges. Nearly all of
them lay at the east end of the odd channel, between ``u_bank_1_1`` and ``u_bank_0_1``::

    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (720.0, 907.2) (748.8, 936.0) um: 90% of what detailed routing can fill

A picture of that corner showed why. The floorplan cuts the rows beside the macros out to the core edge, but the rows
of the channels ran on across the end columns, and the placer had put cells into the channels' mouths, right across
the north-south wires that pass the macro rows there. We kept both end columns free of cells over the whole height
of the macro stack with a placement blockage in the floorplan, as the plan intends.

=============================================  ==========  ==========
Global route, Metal2 0.65 and above 0.15       before      after
=============================================  ==========  ==========
Metal3 0.5: overflowing gcell edges            14          2
Metal3 0.4: overflowing gcell edges            3           0
Worst setup after the tree, slow (ns)          +1.13       +0.98
Worst hold after the tree, fast (ns)           +0.10       +0.10
=============================================  ==========  ==========

The remaining edges at Metal3 0.5 sat in the same channel, further in. The next records follow them.
