Top: stub merge regions removed
===============================

The first route of the top, with the merges held in exclusive regions over the east half of each FIFO (200 um high),
overflowed on 90 gcell edges at global route, 65 of them on Metal3::

    Metal3    303763    75906    24.99%    3 /  0 / 65
    Metal5    563612   103949    18.44%    1 /  0 / 16
    TopMetal1  38657     3635     9.40%    0 /  1 /  6
    [INFO GRT-9010] 72 gcell edges exceed the adjusted capacity by 90 tracks; all have free tracks.

The edges lay along each region's west edge at the middle of its FIFO, and at the FIFOs' east ends. The regions were
drawn for write pins on the east half, but the macro's data pins are grouped by bit along its whole edge, bit 0 at
the west end and bit 31 at the east end, so half of each merge's write data ran along the pin edge to the west half.

A band over the whole FIFO, 100 um high, moved the overflow to the band's north edge, where the tie, hold and repair
cells that join no region were packed four or five rows deep above it. An inclusive band packed them there as well.
Without any region, the timing-driven placer put the merges beside the FIFOs' pins by itself, the wire demand fell by
a tenth and three edges remained, which the layer adjustments then cleared.

=====================================  ===========  ===========  ==========
Global route of the top                demand       Metal3       all edges
=====================================  ===========  ===========  ==========
East-half exclusive regions            258,024      65           90
Full-width exclusive band              269,485      3            39
Full-width inclusive band              264,951      4            75
No region                              233,389      1            3
No region, Metal3 0.4, TopMetal1 0     231,616      0            0
=====================================  ===========  ===========  ==========

All rows keep Metal2 0.65, Metal4 and Metal5 0.15 back, and the first four keep Metal3 0.5 and TopMetal1 0.15. After the
partition's next netlist the same top setting overflowed by two edges below the partitions' pins, and the top now
keeps back what the partition does (Metal2 0.5, Metal3 0.25) and nothing on TopMetal1. Detailed routing was run only
on the regionless placements, and was clean.
