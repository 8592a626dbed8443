.. ===========================================================================
.. dcw_walker-place-3.rst : layout SRAMs and the request register
.. ===========================================================================

==================================================
dcw_walker place-3 and place-4: request register
==================================================

The floorplan check holds each layout SRAM within one SRAM width (16.7 um)
of the request register's centre. In the walker of commit 591ea5b, bind1 is
1.72 um from it and bind0 24.91 um. The request register holds 170 flops
across the whole south edge, and its 64 index flops, which follow the
seq_req_index pins on the east half of the edge, pull its centre east of the
20 um column between the SRAMs.

Two placements were tried in a separate build folder, from the placement
stage only. Neither was kept, and the layout stays as built at 591ea5b.

==============================================  ===========  ===========
Placement                                       bind0, um    bind1, um
==============================================  ===========  ===========
591ea5b, index pins on the east half            24.91        1.72
place-3, index lanes 0 and 1 west, 2 and 3 east 18.95        2.29
place-4, as place-3 with a 12 um column         24.18        1.24
==============================================  ===========  ===========

In place-3 the index flops of lanes 0 and 1 moved west with their pins, but
the flops of the request register still sat at x = 48.7 um on average,
against a middle of 33.5 um, because their loads (the index times stride
products of every lane) lie east of the column. A narrower column moved the
SRAMs, not the register, and made bind0 worse. Moving the register itself
needs a placement region or a different split of the datapath, which was not
tried. The miss stays in the pending list with its figure.
