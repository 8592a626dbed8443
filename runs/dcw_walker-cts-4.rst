.. ===========================================================================
.. dcw_walker-cts-4.rst : walker root level built by script
.. ===========================================================================

==================================================
dcw_walker cts-4: first tree levels below the gate
==================================================

With the spare cells of specification section 12.5 in place (7 groups, 122
cells, 7 spare flops behind the root gate and 3 on the ungated clock), the
walker's clock port check read 129.0 ps at SS from the root gate to its
slowest port register, against the budget of 100 ps in section 9.4 of the
specification. Release 1.1 had met it with 97.4 ps, on a choice that the tree
builder made at the tree's first level.

1 Cause
=======

The tree of release 1.1 had three BUFx12f behind the root gate, and each
port register sat three buffers below the gate. With the spares in, the
builder put one BUFx16f behind the gate, driving 15 second-level buffers
spread over the whole walker, and it added a third level of pass-through
buffers (four BUFx12f and two BUFx8 that drive only leaf buffers) to delay
the ungated leaves as far as the branches behind the 165 inferred gates. The
port registers are ungated, so each sat four buffers below the gate. The
worst path at SS, from the routed walker of the first run:

.. code-block:: text

     4   14.8   45.2   40.3 1064.5 ^ u_root_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     3    7.6   14.5   24.9 1089.4 ^ clk_root_level_3/Y (BUFx16f_ASAP7_75t_SL)
    14   22.1   27.0   21.7 1111.1 ^ clkbuf_leaf_4__03044_/Y (BUFx12f_ASAP7_75t_SL)
     3   11.5   24.1   30.4 1141.5 ^ clkbuf_3_1__f__03044_/Y (BUFx8_ASAP7_75t_SL)
    32   15.3   18.8   23.7 1165.1 ^ clkbuf_leaf_19__03044_/Y (BUFx16f_ASAP7_75t_SL)

2 Runs
======

Each step was built from the clock tree stage to the routed walker and its
views at 8 threads, and judged by the clock port check (make
check-clock-dcw_walker) and the flow's own final report, in the order below.

====  =============================================================  ======  ======  =====  =====
Step  Change after the tree is built                                 max     mean    setup  hold
====  =============================================================  ======  ======  =====  =====
0     none, the builder's tree                                       129.0   118.6   +10.4  \-
1     first level by script: the gate's buffers replaced by four     118.0   109.3   +12.8  +12.7
      BUFx16f, one for each quarter round the gate
2     as 1, pass-through buffers taken out, their loads on the       109.1   95.7    +12.1  +11.1
      second-level net
3     as 2, and each port register leaf of more than 16 sinks        116.5   99.5    +14.7  +12.4
      split in two
4     as 1, pass-through buffers moved up to the first level's net   89.4    81.8    +12.9  +13.3
      as BUFx12f
====  =============================================================  ======  ======  =====  =====

Max and mean are the root gate to the port registers at SS in ps, setup the
worst setup slack at SS and hold the worst hold slack at FF, both from the
flow's final report.

Step 2 loaded the second-level nets that took the moved loads, so their
leaves had slow edges (one BUFx12f drove 13 loads at 32.6 fF). Step 3 split
19 leaves, which gave the second level 19 more BUFx16f inputs (48.2 fF on one
BUFx12f), and the leaf buffers slowed to 44 ps. Step 4 keeps each
pass-through buffer with its own loads and drives it from the first level, so
no second-level net grows, and each port register is again three buffers
below the gate.

3 Result
========

Step 4 is flow/scripts/cts_root_level.tcl, run by the walker's clock tree
hook before the common repair. The figures are those of the routed walker
of step 4:

==========================================  ==========  ======
Routed walker                               release 1.1  step 4
==========================================  ==========  ======
root gate to port registers at SS, max      97.4        89.4
root gate to port registers at SS, mean     \-          81.8
root gate to port registers at FF, max      \-          60.4
clock arrival spread at SS (flow report)    \-          40.3
worst setup slack at SS (flow report)       +14.1       +12.9
worst hold slack at FF (flow report)        +14.5       +13.3
==========================================  ==========  ======

The gated branches now end up to one buffer delay after the ungated leaves,
which the repair after the tree sees. The margin to the budget is 10.6 ps,
where it was 2.6 ps, and it no longer rests on the builder's choice at the
first level, since the script replaces whatever the builder puts there.
Step 3 was taken back. The sign-off of the walker with step 4 is in the
clean run record of release 1.2.
