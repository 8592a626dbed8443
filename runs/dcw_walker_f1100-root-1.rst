.. ===========================================================================
.. dcw_walker_f1100-root-1.rst : the grade walker's root level
.. ===========================================================================

===================================================
dcw_walker_f1100 root-1: tree levels below the gate
===================================================

Failing check
=============

The project's clock port check on the grade's walker (run G, routed layout
of commit c21a413) read the root gate to its slowest port register in
122.3 ps at SS against the budget of 100 ps (min 99.5, mean 108.6 ps). The
1.0 GHz walker reads 89.4 ps with the same script. Sign-off's own clock
gating check passed on both.

Diagnosis
=========

The clock path of every register of both routed walkers was traced back to
the root gate (a script in the work folder, not committed), and the chains
were counted by their cells. At 1.0 GHz nearly every register is two buffers
below the gate (first level, then a leaf, then the clock gates of the
inferred enables):

.. code-block:: text

   1.0 GHz   1800  root gate > BUFx16f > BUFx12f > ICG
              605  root gate > BUFx16f > BUFx12f > BUFx16f
   grade      778  root gate > BUFx16f > BUFx12f > BUFx12f > ICG
              541  root gate > BUFx16f > BUFx12f > BUFx12f > BUFx16f
              377  root gate > BUFx16f > BUFx12f > BUFx12f > ICG > BUFx8

On the grade's placement the tree builder gave its root buffer ten loads,
four of them branch buffers (clkbuf_2_*) that drive only leaf buffers, and
some leaves drive further leaves beside their clock gates. The root level
script (specification section 9.4) replaces the builder's root buffer by
four and moves up pass-through buffers below the second level, and on this
tree found none (its log: "0 pass-through buffers moved up").

Fix
===

A setting of the root level script, CTS_ROOT_BRANCHES = collapse, set in
the grade walker's configuration only: every buffer that a second-level
buffer drives is moved up to the first level's net, until no second-level
buffer drives a buffer, and a branch left without loads is taken out. The
1.0 GHz walker does not set it, and its tree stage runs the script as
before.

1. Branch buffers only (first try, not committed): 4 branches out, 12 leaves
   moved up. Root gate to port registers 112.3 ps at SS (min 86.3, mean
   95.4), still over the budget, since 207 registers stood behind leaves
   that drive leaves.
2. Every buffer below the second level (committed): the tree stage's log
   reads "27 buffers moved up to the first level's nets, 4 branch buffers
   taken out".

Figures
=======

All at 8 threads, in the checkout, from the tree stage on; slack in ps.

==============================  ============  ============  ============
Figure                          run G         try 1         try 2
==============================  ============  ============  ============
root gate to port regs, SS      122.3         112.3         86.6
root gate to port regs, FF      86.5          76.0          60.3
setup at SS (flow)              +7.5          +13.0         +9.4
hold at FF (flow)               +11.9         +12.4         +12.1
mean clock arrival, SS          \-            172.6         169.7
clock arrival spread, SS        \-            44.9          61.7
==============================  ============  ============  ============

The clock port check of try 2 (make check-clock-dcw_walker_f1100):

.. code-block:: text

   func SS  dcw_walker root gate   561 port registers  min   60.3  mean   74.5  max   86.6 ps  pass, budget 100
   func FF  dcw_walker root gate   561 port registers  min   40.1  mean   50.9  max   60.3 ps  pass, budget 100

The arrival spread at SS grows from 44.9 to 61.7 ps, since the moved leaves
are one buffer earlier than the clock gates' branches; the setup and hold
repair after the tree see it, and the routed walker meets both. A new
walker changes its views, so the grade's top was laid out again on them
(run record dcw_top_f1100 grt-1, step 6).
