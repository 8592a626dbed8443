.. ===========================================================================
.. dcw_walker-cts-1.rst : first clock tree of the walker
.. ===========================================================================

=============================================
dcw_walker cts-1: root gate enable, RVT tree
=============================================

The first clock tree of the walker was built below the root gate, with the
SRAM clock pins hung on the register tree afterwards and the SDC read again
against the built tree. The tree used the platform's default buffers, which
are RVT, with clock wires estimated on M5. Repair of setup at SS and of hold
at SS and FF (10 ps margin) left one failing endpoint:

.. code-block:: text

   worst setup slack slow                  -25.6 ps
   mean clock arrival slow                 260.6 ps

     slack    logic     wire  cells  start          end
     -25.6     47.0      4.6      3  rst_n          u_root_gate.u_icg/ENA

The root gate's enable collects rst_n, ans_late and seq_req_valid straight
from the ports (the plan's answer to the lost first request and the
reset-while-idle cases). Their input delays of 600 ps and 450 ps count from
the mean clock arrival at the flops, but the gate is clocked at the root, so
the whole insertion delay below it comes off the enable's budget. With 260 ps
of insertion, 60 ps of RVT gate setup and 30 ps of uncertainty, rst_n kept
about 40 ps for its input buffer and two gates, and needed 57 ps. No repair
of the enable logic can win that back.

The fix went at the tree. Its buffers are now the SLVT BUFx4 to BUFx16f, and
the root gate is moved to the core row at the clock pin and takes the
ICGx4 SLVT cell, whose setup is about 25 ps shorter. The following table
compares the two trees (cts-2 is the run after the change).

==============================  ==========  ==========
Figure                          cts-1       cts-2
==============================  ==========  ==========
Worst setup slack, SS           -25.6 ps    +20.1 ps
Total negative slack, SS        -25.6 ps    0
Worst hold slack, FF            +10.0 ps    +10.0 ps
Mean clock arrival, SS          260.6 ps    177.3 ps
Hold buffers of the repair      1184        880
Standard-cell area              1991.3 um2  1976.3 um2
==============================  ==========  ==========

The SLVT share of the walker rose from 4.3% at placement to 7.9%, far below
the specification's 35%. The clock tree of cts-2 is the one that every later
walker run uses.
