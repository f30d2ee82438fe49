Both levels: static drop with the chip grid's feed points, and current density
==============================================================================

The release runs fed each supply net at every TopMetal1 pin shape of the level, which is the whole length of every
strap::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 33 pin shapes on TopMetal1; VSS over its 36 pin shapes on
            TopMetal1

The drop along the straps and from the straps into the rows was therefore never seen, and the 0.038% of both levels
showed only the grid below TopMetal1. The chip feeds the block from its TopMetal2 grid, which meets our straps only
where its own straps cross them.

``doc/plan.rst`` (power) now states the grid that the block assumes, east-west TopMetal2 straps of each net at most
720 um apart and at least 6 um wide, at any phase, and derives both values. ``scripts/feed_points.py`` reads a
level's routed DEF, finds the TopMetal1 straps of each net and writes one feed point for every TopVia2 cut that fits
where a chip strap crosses them. For the phase it takes either edge of the level (``south`` or ``north``), and
searches for the phase that leaves the longest strap end at that edge fed from one side. ``make feed-points`` writes
``signoff/<level>.sources.toml`` at 720 um, 6 um and the south phase, and each configuration includes that file
through the variable ``power_sources``::

    include = ["signoff/event_partition.limits.toml", "$power_sources"]

    [vars]
    power_sources = "signoff/event_partition.sources.toml"

``include`` takes a list, and a path in it may name a variable, so ``-D power_sources=FILE`` runs a level on
another grid with the configuration unchanged. A second included file cannot add other sources, since sign-off
refuses it (``power.sources.VDD is already set, to another value, by an included file``), and ``signoff validate``
takes no ``-D``. Sign-off feeds each point over a short box of the strap around it, 2.2 to 5 um long, so a
crossing is fed over about the 6 um that the chip strap covers.

What was run
------------

Each run read the release layouts (the same DEF files, byte for byte, as the release runs) on 4 cores, two runs at
a time. The files for the other pitches and phases were written into ``build/signoff_sources/`` by the same
script, for P of 720 and 1,440 um and EDGE south and north::

    python3 scripts/feed_points.py --def build/LEVEL/6_final.def \
        --tech-lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
        --pitch P --width 6 --phase EDGE --out build/signoff_sources/LEVEL.sources_P_EDGE.toml
    signoff run signoff/LEVEL.toml --only power,ir -j 4 --out build/signoff/LEVEL.ir_720
    signoff run signoff/LEVEL.toml --only power,ir -j 4 \
        -D power_sources=build/signoff_sources/LEVEL.sources_720_north.toml --out build/signoff/LEVEL.ir_720_north
    signoff run signoff/LEVEL.toml --only power,ir -j 4 \
        -D power_sources=build/signoff_sources/LEVEL.sources_1440.toml --out build/signoff/LEVEL.ir_1440
    signoff run signoff/LEVEL.toml --only power,ir -j 4 \
        -D power_sources=build/signoff_sources/LEVEL.sources_1440_south.toml --out build/signoff/LEVEL.ir_1440_south

The runs ``LEVEL.ir_720`` and ``LEVEL.ir_1440`` read files of the script's first version, which had no ``--phase``
and took the first phase with the longest end at either edge. Their points are exactly those of the later files
for 720 um south and 1,440 um north, so ``LEVEL.ir_720`` is the configuration as committed. A partition's run took
about 7 minutes (power 158 s, drop 230 s) and a top's about 9 (power 205 s, drop 333 s).

The top counts each partition with the power of the partition's own run, which it looks for in
``build/signoff/event_partition``. The first top run found none there and counted the partitions with nothing, 17.0
mW for the block in place of 51.7 mW, and was stopped. For the top runs that folder was a link to the partition's
release run, whose GDS is the one the top was built with::

    PASS  power        4 of 4 items passed, 205 s
            note: each event_partition counts with the 8.693 mW of its own run
    PASS  ir           2 of 2 items passed, 333 s
            note: static, with ideal supplies: VDD at the 282 points of power.sources; VSS at the 288 points of
            power.sources

The link was removed after the runs.

Drop
----

=================== ==== ================ ================ ================ ================ ================
Level               Rail Every strap fed  720 um, south    720 um, north    1,440 um, south  1,440 um, north
                         (release)
=================== ==== ================ ================ ================ ================ ================
``event_partition`` VDD  0.031%, 0.37 mV  0.141%, 1.69 mV  0.069%, 0.83 mV  0.438%, 5.25 mV  0.326%, 3.91 mV
``event_partition`` VSS  0.038%, 0.45 mV  0.128%, 1.54 mV  0.077%, 0.92 mV  0.391%, 4.69 mV  0.307%, 3.68 mV
``stub_finder``     VDD  0.039%, 0.46 mV  0.187%, 2.25 mV  0.165%, 1.98 mV  0.214%, 2.57 mV  0.170%, 2.04 mV
``stub_finder``     VSS  0.036%, 0.43 mV  0.197%, 2.36 mV  0.176%, 2.11 mV  0.219%, 2.62 mV  0.181%, 2.17 mV
=================== ==== ================ ================ ================ ================ ================

The limit is 1.25% (15 mV) for each rail of each level. The phases of the chip straps, as the centre of one strap
above the level's south edge, and the feed points of ``VDD`` and ``VSS``:

=================== ================= ================= ================= =================
Level               720 um, south     720 um, north     1,440 um, south   1,440 um, north
=================== ================= ================= ================= =================
``event_partition`` 718.900 um, 66/72 12.625 um, 66/72  1,438.895 um,     12.625 um, 33/36
                                                        33/36
``stub_finder``     718.900 um,       659.005 um,       1,438.895 um,     659.005 um,
                    282/288           288/288           141/144           147/144
=================== ================= ================= ================= =================

The south phase is the worse one at both levels and both pitches. In the partition it leaves the logic, which draws
6.09 of the 8.69 mW below half the partition's height, at the end of a strap fed from the north, and the worst point
stays at the same clock buffer::

    drop/VDD  0.14067 % (at most 1.25), 1.69 mV at clkbuf_6_6_0_clk_core (260.62, 97.788)      720 um, south
    drop/VDD  0.43758 % (at most 1.25), 5.25 mV at clkbuf_6_6_0_clk_core (260.62, 97.788)      1,440 um, south
    drop/VDD  0.32567 % (at most 1.25), 3.91 mV at clkbuf_2_1_0__00274_ (460.757, 1254.51)     1,440 um, north

The top's worst point is in the strip between FIFO 1 and the short ``VDD`` strap east of it, at (744.9, 250) in all
four runs. Every phase feeds the strip from the north, from 659 um at the nearest, so the top's figure moves little
with the pitch. At 1,440 um the north phase puts a row of feeds just above the strip, which is why it reads lower
than 720 um south.

Current density
---------------

``scripts/current_density.py`` (``make check-current-density``, ``doc/signoff.rst``) passed on all eight runs.
Worst ratio of each layer over both nets, at the south phase:

=========== ================================ ================================ ============== ==============
Layer       Partition, 720 um                Top, 720 um                      Partition,     Top,
                                                                              1,440 um       1,440 um
=========== ================================ ================================ ============== ==============
Metal1      9.63% (0.025 of 0.26 mA)         11.83% (0.031 of 0.26 mA)        9.66%          11.94%
Via1-Via3   0.99% (0.020 of 2.0 mA, 5 cuts)  1.25% (0.025 of 2.0 mA)          0.98%          1.28%
Metal4      0.29%                            0.89% (0.079 of 8.84 mA)         1.95%          0.89%
Via4        0.99%                            1.25%                            0.98%          1.28%
Metal5      0.27%                            1.13% (0.045 of 4.0 mA)          2.13%          1.13%
TopVia1     0.71% (0.020 of 2.8 mA, 2 cuts)  2.77% (0.078 of 2.8 mA)          4.18%          2.76%
TopMetal1   1.70% (0.56 of 33 mA)            1.57% (0.52 of 33 mA)            2.21%          3.05%
=========== ================================ ================================ ============== ==============

The worst line of each level is the link that the analysis draws from a rail to a cell's 0.26 um supply pin stub,
which the feed points hardly change: the release files read 9.24% and 10.05% there. Excerpt of the partition at
720 um::

    net  layer        items   worst mA   limit mA    ratio  worst item
    VSS  Metal1       88531     0.0250      0.260    9.63%  VSS Metal1 segment (170.245, 381.780) to
                                                            (170.320, 382.160), 0.26 um wide
    VDD  TopMetal1     1880     0.5599     33.000    1.70%  VDD TopMetal1 segment (268.350, 710.640) to
                                                            (268.350, 716.940), 2.20 um wide
    PASS current density: worst 9.63% of the limit, VSS Metal1 segment (170.245, 381.780) to (170.320, 382.160),
    0.26 um wide

``make test-current-density`` raised the busiest TopMetal1 segment of the partition's ``VDD`` file at 720 um to
40 mA, and the check failed with status 1 on it alone::

    FAIL VDD TopMetal1 segment (268.350, 710.640) to (268.350, 716.940), 2.20 um wide: 40.000 mA, limit 33.000 mA
    (121.2%)
    FAIL current density: 1 item over the limit

By hand, on copies of the same run: one TopVia1 line raised to 4 mA failed with status 1 (2.8 mA for its two cuts),
and each of the following with status 2: a missing ``ir`` folder, a run without ``VSS.current.csv``, a line on
Metal1 where the DEF has no shape, a line on a layer that the LEF doesn't know, a report whose hash of the DEF
differs from the file, and the partition's run without the SRAM's LEF (2,112 lines on the SRAMs' Metal4 pins not
placed).

Not run
-------

* No whole sign-off run has read the feed points. The figures above come from ``--only power,ir`` runs on the
  release layouts, and ``make signoff`` now writes the feed points (``feed-points``) before its runs, which was
  tried only with the DEF files held as they are (``make feed-points -o ...``), where it wrote the same files.
* The worst phase is judged by the length of strap fed from one side, and only the two edge phases were run.
* Neither level's analysis includes the chip's straps, its TopVia2 cuts or its drop up to the block's edges
  (``doc/integration.rst``, power).
* The check targets were run with ``CURRENT_DENSITY_IR_<level>`` naming these runs, since the build holds no whole
  run of either level.
