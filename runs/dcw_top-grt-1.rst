.. ===========================================================================
.. dcw_top-grt-1.rst : repair after global route buffers the top
.. ===========================================================================

==============================================
dcw_top grt-1: buffers over the partitions
==============================================

The first global route of the top (after cts-2) left 2 gcell edges one
track over their adjusted capacity. The flow's own repair after global
route then ran on the global-route parasitics:

.. code-block:: text

   repair_design -verbose
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     18943
       final |     +4.0% |   12994 |   20792 |         17197 |         0

   after the repair, 332 gcell edges over their adjusted capacity by 362 tracks

   worst setup slack                       8.8 ps
   standard cells                        32640
   standard cell area                   3528.4 um2

The repair counted 12,256 nets that run into or over a partition as
needing sharper edges, as a guard against crosstalk, and another 3,672 as
too near their slew limits for what routing may add. Neither the
specification nor sign-off asks for the first, and together they doubled
the top's cells. The buffers then crowded the band under the bank row and
overflowed it.

The top now skips the flow's repair after global route. Its own hook repairs
setup and hold alone on the global routes, routes the moved cells again and
reports. Slew and capacitance are repaired at placement and after detailed
routing, on the extracted wires. The following table compares the two
global routes.

==============================  ==========  ==========
Figure                          grt-1       grt-2
==============================  ==========  ==========
Worst setup slack, SS           +8.8 ps     +30.9 ps
Worst hold slack, FF            +15.0 ps    +10.1 ps
Overflow before repair, edges   2           20
Overflow after repair, edges    332         21
Standard cells                  32640       17211
Standard-cell area              3528.4 um2  2327.3 um2
==============================  ==========  ==========

Hold at FF came out 4.9 ps under the 15 ps margin at grt-2, because the port
delays move with the tree after the repair. The 20 edges that stayed over
capacity are the subject of dcw_top-grt-2.
