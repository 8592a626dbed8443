.. ===========================================================================
.. dcw_top-cts-1.rst : first clock tree of the top
.. ===========================================================================

==============================================
dcw_top cts-1: unbounded skew, scan_en crossing
==============================================

The first clock tree of the top was built on the placed abstracts of both
partitions, whose clock pins carry no insertion delay yet, with the tree
builder's own settings. The SDC was read again against the built tree and
setup and hold were repaired at SS and FF (15 ps hold margin). Setup missed
at SS and the repair gave up:

.. code-block:: text

   worst setup slack                     -70.5 ps
   total negative setup slack          -5990.1 ps

   Clock arrival of clk at the slow corner, early and late
     1854 top registers                222.0    382.3  mean 370.7
     u_bank0/clk                       115.0    222.0
     u_walker/clk                      131.5    285.1

        slack    logic     wire  cells  start      end
        -70.5    139.5     37.7      6  scan_en    clockgate$_129/SE
        -69.5    147.8     37.7      6  scan_en    u_reg_bus.bus_addr[4]$_DFFE_PP_/SE

Two causes were found. The tree builder spends skew on data paths unless a
limit bounds it, and it left the top's flops 160 ps apart and the partition
clock pins 85 to 150 ps ahead of the flops' mean. The flops at the ports must stay
within 50 ps of their mean arrival, and each partition's budgets assume its
flops are clocked with the top's. The tree now has a skew limit of 40 ps.

The failing ends are all scan_en into the clk_reg logic. The flow times
scan_en over ten core cycles by a multicycle path, but the crossing bound
between clk and clk_reg in the constraints is a maximum delay that ignores
clock latency, and it wins over the multicycle path. Once the port delays
count from the built tree, scan_en starts 370 ps late and the bound of
1000 ps is missed. Sign-off holds scan_en constant in each mode, so these
paths exist only in the flow. The top's layout constraints now bound scan_en
into clk_reg by ten core cycles, the same as its other paths. The following
table compares the two trees.

==============================  ==========  ==========
Figure                          cts-1       cts-2
==============================  ==========  ==========
Worst setup slack, SS           -70.5 ps    +26.5 ps
Total negative slack, SS        -5990.1 ps  0
Worst hold slack, FF            +15.0 ps    +15.0 ps
Top flop arrival spread, SS     160.3 ps    24.4 ps
Partition clock pins, late      222 to 285  330 to 340
Standard-cell area              2116.5 um2  2116.9 um2
==============================  ==========  ==========

Both trees were built before the partitions had routed views, so their
clock pins were balanced against the flops directly. With the routed views
each partition's pin arrives ahead of the flops by its own insertion delay
(dcw_top-final-1). The func and shift paths through scan_in into the banks
still missed by up to 22 ps here and were closed by the later repairs.
