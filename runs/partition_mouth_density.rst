Partition: sparser cells at the channel mouths (rejected)
=========================================================

With the end columns free, a track or two still overflowed in the odd channel, 30 to 100 um from its east end, where
the channel's east-west traffic meets the wires that come in through the end column. We tried a partial placement
blockage over the last 60 um of each channel end, at 40% cell density, to leave Metal3 to those wires.

It made matters much worse. The cells that left the mouths packed the rest of the channel, and global routing ended
with 199 overflowing edges instead of 2::

    Total    707372    132836    18.78%    7 /  0 / 199
    [INFO GRT-9011] Tightest area (662.4, 936.0) (691.2, 964.8) um: 112% of what detailed routing can fill

==========================================  ==========  ==========
Global route, Metal2 0.5, Metal3 0.4        without     with
==========================================  ==========  ==========
Overflowing gcell edges                     2           199
Tightest area, share of what can be routed  94%         112%
==========================================  ==========  ==========

The blockage was taken out again. Detailed routing was not tried on this placement.
