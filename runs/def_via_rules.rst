Both levels: DEF written for the sign-off's technology LEF
==========================================================

Once the grid was built, OpenROAD could no longer read the flow's DEF files, which stopped the floorplan check and the
pictures::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viagen56).
    [ERROR ODB-0421] DEF parser returns an error!

The grid's TopVia1 vias are written under the rule ``viagen56``. The kit's technology LEF calls that rule
``viaTop1Array``, while the flow platform's copy, which sign-off reads, calls it ``viagen56`` (with other
enclosures, a TopMetal1 pitch of 2.28 um and a Metal2 wire extension). A first fix renamed the rules in the written
DEF to the kit's names, and sign-off then failed to read it for the opposite reason::

    error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology
    (viaTop1Array).

The rename was dropped. The layout stages, the floorplan check, the pictures and the GDS merge now all read the
platform's technology and cell LEF, the ones that sign-off reads, so that the router works to the same rules that
sign-off checks.

======================================  ==========  ==========
                                        before      after
======================================  ==========  ==========
``check-floorplan-event_partition``     error       pass
sign-off placement, routing, antenna    error       pass
======================================  ==========  ==========
