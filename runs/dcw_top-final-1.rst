.. ===========================================================================
.. dcw_top-final-1.rst : top placed and routed on routed partitions
.. ===========================================================================

====================================================
dcw_top final-1: rows cut under the bank-row strip
====================================================

The top's place-2 run stopped in the detailed placement check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (141).
    PHY_EDGE_ROW_504_2_Left_2298
   [WARNING DPL-9532] 141 of them are fixed and lie under a placement blockage
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The hard blockage in the 4.32 um strip under the bank row (added after
grt-3 to keep the fill register and its repeaters out of the rows where the
bank pins and the L2 wires turn) was drawn over rows that still held their
tap and end cells. Those cells are fixed, so the legalizer could not move
them out, and the check failed on them. The floorplan script now cuts the
16 rows under the strip, keeping the parts left and right of the bank row,
before the tap cells go in. The strip then holds no cell at all.

With that change the top ran through clock tree, global route, detailed
route and GDS in one pass on the routed partition views of commit 591ea5b.
The following table gives the figures of each stage (SS setup, FF hold, ps).

==============================  ==========  ==========  ==========
Figure                          CTS         GRT         Routed
==============================  ==========  ==========  ==========
Worst setup slack, SS           -21.6       +16.2       +9.4
Worst hold slack, FF            +15.0       +15.1       +16.4
Overflow, edges                 \-          6           \-
Router markers                  \-          \-          0
Standard cells                  16,338      16,693      20,232
Cell area, um2                  2072.1      2466.4      2673.3
==============================  ==========  ==========  ==========

The setup misses after the clock tree were all on scan_in ports driving the
partitions' scan inputs, and were repaired at global route. The worst
routed path runs from the fill register to bank 0's fill_data pins (the
far end of the fill broadcast), at +9.4 ps. Clock arrival spread at the
slow corner is 10.7 ps around a mean of 369.4 ps.

Not judged by this run: sign-off of the top, flat timing across the
hierarchy and the IR sum. Those are recorded separately.
