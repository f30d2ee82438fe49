Both levels: slew and load repaired with a margin
=================================================

The first sign-off timing of the routed top passed setup, hold and the clock checks, but ten pins broke the slew
limit at the slow corner, in both modes::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst rebuffer1920/A 0.8153 ns (at most 0.75),
            rebuffer1916/A 0.8015 ns (at most 0.75)

They are long nets in the strip. Sign-off extracts the slow corner with the maximum RC, about a tenth above the
nominal rules that the flow extracts with, and by those rules the worst slew in the design was still 4% inside its
limit, so the ECO saw nothing to fix. The repairs after the tree and in the ECO now keep 20% of each slew and load
limit in hand (``limit_margin``), and the ECO repairs whenever the worst pin comes closer to its limit than that.

==================================  ==========  ==========
Sign-off figures, top               before      after
==================================  ==========  ==========
electrical                          FAIL        PASS
pins over the slew limit, slow      10          0
setup slack (ns)                    2.897       2.312
hold slack (ns)                     0.091       0.092
clock latency, mean (ns)            4.163       4.280
==================================  ==========  ==========

Both levels were rebuilt with the margin, so the setup figure also moves with the partition's new views. The
partition's own electrical check passed before and after.
