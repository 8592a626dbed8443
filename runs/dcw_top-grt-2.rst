.. ===========================================================================
.. dcw_top-grt-2.rst : top pins that overflowed the global route
.. ===========================================================================

===========================================
dcw_top grt-2: north pins and return lanes
===========================================

Two groups of pins left global-route overflow that the pin plan itself had
caused. Each is fixed in the top's pin script.

In grt-1 one edge over capacity lay on the north edge, above bank 1 and
bank 2, on 43 nets of l2_fill_data. The L2 pins were spread evenly over the
two middle banks on M7, but the top's grid runs M7 straps over the banks
every 4.8 um, so about one pin in seven sat under a strap. Its wire had to
jog sideways in the 3 um above the bank row before it could run down over
the bank. Each north pin now takes an M7 track that keeps clear of the
straps, so every wire of the L2 buses runs straight down.

In grt-2, with that fixed and the flow's repair after global route left
out, 20 edges were over capacity, and those with the largest excess lay in
the 9.7 um strip between the walker and the south edge:

.. code-block:: text

   capacity:21 usage:22 (189.8100, 2.8500) - (190.3800, 3.4200)
   capacity:22 usage:23 (184.6800, 8.5500) - (185.2500, 9.1200)
   srcs: net:desc_ret_data[442] net:desc_ret_data[448] net:desc_ret_data[493] ...

Return lanes 0 and 1 had their pins west of the walker, but the placer puts
the desc_ret registers of every lane beside the return crossbar, east of
the walker, because each register takes one of four bank returns. The
nets from those registers to the lane 0 and 1 pins all passed under the
walker. The four return lanes now take the south edge east of the clock
pin in order. They need 1,060 pins on 234 um, about five M5 tracks each.
The edge west of the walker is left free. The following table compares the
three global routes.

==============================  ==========  ==========  ==========
Figure                          grt-1       grt-2       grt-3
==============================  ==========  ==========  ==========
Worst setup slack, SS           +8.8 ps     +30.9 ps    +9.7 ps
Worst hold slack, FF            +15.0 ps    +10.1 ps    +15.0 ps
Overflow, edges                 2           20          10
Overflow after repair, edges    332         21          12
Standard-cell area              3528.4 um2  2327.3 um2  2161.7 um2
==============================  ==========  ==========  ==========

No edge of grt-3 lies under the walker or on the north edge. The edges that
remain lie in the strip under the bank row (dcw_top-grt-3). grt-1 still
had the flow's repair after global route, which explains its area.
