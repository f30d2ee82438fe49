Both levels: GDS merge
======================

The GDS is streamed from the routed DEF with KLayout (``scripts/merge_gds.py``). The DEF's components come out as
empty cells, which the kit's cell and SRAM GDS fill in, and at the top the partition's own GDS fills in
``event_partition``. A cell that is already there is kept, so the kit's cells come once, even where the partition's
GDS holds copies of them.

In the first top GDS every cell of the partition's GDS that the top's libraries did not name was renamed apart,
and that took in the partition's SRAM and its subcells (``event_partition_RM_IHPSG13_2P_256x32_c2_bm_bist``), which
the layout-versus-schematic check would no longer know as the kit's. The top now names the partition's SRAM GDS
too. The 256x32 and 512x32 GDS share 77 cell names, all with the same extent, shapes and children, so the cells
that they share by name are the same. Only the partition's own via cells are renamed, to
``event_partition_VIA_*``.

KLayout wrote the date into each GDS, so a rebuilt partition GDS hashed differently and remade the top's. The merge
now writes no dates, and a rebuilt GDS is the same file.

===========================================================  ==========  ==========
                                                             before      after
===========================================================  ==========  ==========
top GDS: partition's SRAM under the kit's name               no          yes
partition GDS rebuilt from the same DEF: same bytes          no          yes
sign-off lvs of the partition GDS                                        PASS
sign-off drc of the partition GDS (906 s, density left out)              PASS
sign-off lvs of the top GDS                                              PASS
===========================================================  ==========  ==========

The partition's checks ran on the GDS before the date change, which only touches the file header. LVS of the top
passed on its merged GDS, and its DRC had not finished when this was written (``top_to_gds.rst``).
