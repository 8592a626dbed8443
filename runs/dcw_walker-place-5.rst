.. ===========================================================================
.. dcw_walker-place-5.rst : request register held between the layout SRAMs
.. ===========================================================================

==================================================
dcw_walker place-5: request register region
==================================================

The two earlier tries (dcw_walker-place-3) moved the index pins and the
column between the layout SRAMs, and the request register stayed east of
the column, pulled by its loads, the lanes' index times stride products.
This try moves the register itself. The floorplan script puts every cell of
u_request into an inclusive region over the 20 um column between the two
SRAMs' pin faces, from the core's south edge to the SRAMs' top, so the
placer keeps the register there and other cells may still use the column.

.. code-block:: text

   [INFO FLW-0905] Request register: 169 cells in the column between the layout SRAMs.
   pass  layout SRAMs  u_layout_bind0 11.27 um from request register (at most 16.7),
         pins east with 925 datapath flops in front, 0 behind; u_layout_bind1 8.74 um
         from request register (at most 16.7), pins west with 390 datapath flops in front

The wires from the register to the index products grew, but placed setup
slack rose, since the address datapaths of both SRAMs start from the column.

================================================  ===========  ===========  =========
Placement                                         bind0, um    bind1, um    setup, ps
================================================  ===========  ===========  =========
591ea5b, no region                                24.91        1.72         +18.6
place-5, region over the column (625712f)         11.27        8.74         +24.0
routed with the tree of cts-2 (7c37668)           11.26        8.75         +14.1
================================================  ===========  ===========  =========

Setup slack is the flow's own report at SS, after placement and after
routing. The routed walker meets the floorplan check, and its pending row is
removed.
