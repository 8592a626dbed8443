.. ===========================================================================
.. dcw_bank_f1100-final-1.rst : 1.1 GHz bank and walker, and the ECO trial
.. ===========================================================================

===============================================================
dcw_bank_f1100 final-1: grade partitions and the bank ECO trial
===============================================================

The grade's partitions were synthesized at 0.909 ns and laid out on the
1.0 GHz outlines (the bank's die now given as 101.295 um square, not derived
from 52%) with the 1.0 GHz floorplan scripts, at 8 threads. The floorplan
DEFs of both grade partitions have the 1.0 GHz levels' die, rows, pin places
and SRAM places, compared line by line. The grade's bank sets its M5 and M6
strap pitch to 4.32 um in place of 5.4 for the grade's power.

1 Walker
========

The walker routed at +7.5 ps setup at SS in the flow's report (worst path
mmu_rsp_id[0] to u_mmu.paddr[13], 216 ps of logic), +11.9 ps hold at FF.
Sign-off passed at every check (SIGNOFF PASS dcw_walker_f1100, setup
+10.5 ps, hold +11.1 ps, drop 0.57% VDD and 0.60% VSS). The project's clock
port check failed: the root gate reaches its slowest port register in
122.3 ps at SS against the budget of 100 ps (specification section 13).
Sign-off's own clock gating check of the gate passed. The tree stage's log
shows where the grade's walker differs from the 1.0 GHz one:

.. code-block:: text

   1.0 GHz  Root level: 1 builder buffers replaced by 4 for 15 loads.
            Root level: 6 pass-through buffers moved up to the first level's nets.
   grade    Root level: 1 builder buffers replaced by 4 for 10 loads.
            Root level: 0 pass-through buffers moved up to the first level's nets.

On the grade's placement the tree builder gave the root level ten second-
level loads and no pass-through buffer that the script of specification
section 9.4 moves up, so the port registers stand deeper below the gate. The
tree was not changed in this release, since a new walker needs the top
rebuilt and judged again (run record dcw_top_f1100 grt-1), and the miss
stands in the pending list.

2 Bank
======

The first routed bank read +2.1 ps at SS in the flow's report. Sign-off
read it 2.6 ps worse:

.. code-block:: text

   fail setup/func/SS: -0.000553 ns (at least 0), lookup_valid to lookup_busy$_DFF_P_/D;
   1 of 9020 endpoints miss, by 0.000553 ns in all

The route repair of the grade's bank therefore keeps 10 ps of setup in hand
(ROUTE_SETUP_MARGIN = 10 in its configuration, commit 7387571).

========================  ==========  ==========
Figure                    first run   with margin
========================  ==========  ==========
flow setup at SS          +2.1        +10.4
flow S8 loop at SS        +74.1       +86.0
flow hold at FF           +12.5       +12.0
sign-off setup            -0.6        +9.7
sign-off hold             \-          +10.0
sign-off drop VDD / VSS   \-          0.95% / 1.30%
========================  ==========  ==========

The bank with its margin passed sign-off at every check (SIGNOFF PASS
dcw_bank_f1100). The drop stays under 1.5% at the grade's SRAM power (8.8
and 2.2 mW) with the 4.32 um pitch.

3 ECO trial
===========

make eco-trial-f1100 runs the ECO stage of specification section 12 on the
grade's routed bank, with the ECO's patch as at 1.0 GHz, under the grade's
constraints. It is a trial and no sign-off level.

.. code-block:: text

   ECO: allocation of S8 is net u_fill_buffer.s8_allocate.
   ECO: 38 cells added, 4 of them flops, 2 removed.
   ECO after routing: setup slow -92.6 ps, setup fast 84.1 ps, hold slow 32.2 ps, hold fast 11.6 ps.
   ECO: _13824_ on fill_wins sized up to INVx2_ASAP7_75t_SL.
   ECO after repair: setup slow 6.5 ps, setup fast 84.1 ps, hold slow 32.2 ps, hold fast 11.6 ps.

The trial's final report reads +6.5 ps at SS and an S8 loop of +73.6 ps.
These are the flow's figures. No sign-off, frozen-item or cell-count check
was run on the trial, and the cells resized by its repair were not counted
against the ECO's limit of 200.
