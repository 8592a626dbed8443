.. ===========================================================================
.. dcw_bank_eco-eco-2.rst : ECO setup margin at fill_wins
.. ===========================================================================

==================================================
dcw_bank_eco eco-2: setup margin at fill_wins
==================================================

After eco-1 the ECO revision met setup at SS with +0.8 ps, in the ECO
stage's own report and in the flat timing of the ECO revision (make
checks-eco). The flat timing names the same path in all four banks, from
u_pipe.s8_word[36] to u_fill_buffer.u_fill_order.count[2]:

.. code-block:: text

   u_bank3/u_pipe.s8_word[36]$_DFFE_PP_/QN             590.2   base
   ... eleven base cells of the S8 allocation
   _13746_/Y (AND2x4_R)                               1029.7   base, allocation
   u_port_arb.eco_38_/Y (OAI21x1_SL)                  1050.3   added by the ECO
   u_port_arb.eco_41_/Y (AOI21x1_SL)                  1063.0   added, fill_wins
   _14086_/Y (INVx1_SL)                               1088.1   resized by the ECO
   ... six base cells, one of them (_14545_) resized by the ECO
   u_fill_buffer.u_fill_order.count[2]$_SDFFE_PP0P_/D 1364.8   slack +0.8 ps

The path lies inside one bank, and the clock reconvergence correction
cancels the top's share of its clock, so the walker's new tree does not move
it. The margin lies in the ECO's own section: fill_wins now settles after
the allocation of S8, through two added gates that are already the largest
SLVT sizes of their kind, and the only base load on fill_wins is an INVx1
that drives five gates. The ECO stage's setup repair had stopped at 0 ps.

The ECO stage now sizes that inverter up to INVx2_ASAP7_75t_SL after the
repair (flow/scripts/eco_bank.tcl, message FLW-0937). Its left edge stays,
and it takes a free site left by the removed AND gate of the old arbiter, so
no base cell moves. The wires of its two nets are removed and the
incremental route, check and extraction run again. The script stops if
fill_wins does not end at exactly one inverter of the base. INVx3 or INVx4
would gain 2 ps more but would move an ECO cell, and the swap of the base
cell _13746_ lies outside the ECO's own cells, so neither was taken.

The ECO stage was rerun from the routed base bank with make eco-layout
eco-views gds-dcw_top_eco and make eco-count at 8 threads, in a build folder
of its own with the scripts of commit 7c58277:

==============================  ===========  ===========
Figure, ECO stage's report      eco-1        eco-2
==============================  ===========  ===========
setup WNS at SS                 +0.8         +10.7
setup WNS at FF                 +102.5       +102.5
hold WNS at SS                  +39.0        +39.0
hold WNS at FF                  +11.6        +11.6
S8 loop setup slack at SS       +28.7        +38.6
cells added or moved            27           27
==============================  ===========  ===========

The S8 loop figure of eco-2 and the flat setup of +10.7 ps on that netlist
come from a timing session on the trial database before the rebuild. The
complete sign-off of the rebuilt ECO bank is in the clean run of release 1.1
(signoff-clean-4).
