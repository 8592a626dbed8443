.. ===========================================================================
.. dcw_bank_meco-meco-1.rst : metal ECO of the eight-cycle fill hold
.. ===========================================================================

==================================================
dcw_bank_meco meco-1: eight-cycle hold in metal
==================================================

The metal ECO stage (flow/scripts/meco_bank.tcl, make meco-layout) ran on
the routed ECO bank of record dcw_bank_eco-eco-3, which served as the trial
database: its spare group beside the age logic was placed by the ECO stage,
the metal change was made on it, and the group was kept where it stood
because the change gained slack. The stage found the ECO netlist in the
shape that specification section 12.6 requires and changed wires and vias
only.

1 Change
========

The ECO's synthesized age logic has the third bit's next state as one AOI21
(u_port_arb.eco_50_) of the bit's QN (eco_03_), the carry into it (eco_24_)
and the clear (eco_21_), and the win gate u_port_arb.eco_41_ reads the third
bit on A1. The stage used six cells of the ECO's group:

==========================  ====================  ===============  ================================
Spare                       Cell                  Place (um)       Function
==========================  ====================  ===============  ================================
u_port_arb.spare_nor0       NOR2x1_ASAP7_75t_SL   50.49, 73.17     carry into the fourth bit
u_port_arb.spare_inv0       INVx1_ASAP7_75t_SL    50.33, 72.90     carry, inverted
u_port_arb.spare_aoi0       AOI21x1_ASAP7_75t_SL  51.35, 70.74     next state of the fourth bit
u_port_arb.spare_flop0      SDFHx1_ASAP7_75t_SL   51.30, 71.55     fourth bit
u_port_arb.spare_xnor0      XNOR2x1_ASAP7_75t_SL  49.79, 71.01     third bit's sum
u_port_arb.spare_nor1       NOR2x1_ASAP7_75t_SL   51.68, 72.63     next state of the third bit
==========================  ====================  ===============  ================================

Two pins of the ECO revision moved: the third age flop's D from eco_26_ to
the new next state, which leaves eco_50_ driving no load, and eco_41_/A1
from the third bit (eco_03_) to the fourth (the spare flop's QN, already the
next link of its chain). The 11 nets rerouted were eco_03_, eco_21_, eco_24_,
eco_26_, the spare flop's QN, the group's tie net and the five new nets
u_port_arb.meco_age_carry, meco_age_carry_n, meco_age3_next,
meco_age2_same and meco_age2_next. The stage checked before and after
routing that no cell was added, removed, resized or moved, and make
meco-count compared the two DEFs: 0 cells added, removed, resized or moved,
and no fill added or removed.

2 Slack
=======

Slack at SS in ps, from the stage's own sessions on the extracted wires,
the flat timing of the top with each revision's bank in the four places
(make checks-flat with the ECO or metal ECO bank), and a timing session on
each routed bank for the age flops:

=====================================================  =====  ==========
Figure                                                 ECO    metal ECO
=====================================================  =====  ==========
worst setup, bank (the path below)                     +9.7   +11.4
worst path through fill_wins                           +9.7   +11.4
worst path through the S8 allocation                   +9.7   +11.4
flat setup of the top                                  +9.7   +11.4
worst hold at FF, bank                                 +13.2  +13.2
flat hold at FF                                        +13.2  +13.2
age[0] D                                               +174.9 +156.0
age[1] D                                               +151.5 +134.1
age[2] D                                               +172.8 +170.0
age[3] D (the spare flop)                              \-     +183.3
=====================================================  =====  ==========

The worst path runs through the S8 allocation and fill_wins into the fill
order, as in the ECO revision. fill_wins gained no load, and after the
reroute the path read 1.7 ps better. Its cause was not traced further:

.. code-block:: text

    5.9   23.1   40.9  788.6 v _13746_/Y (AND2x4_ASAP7_75t_R)
    1.5   26.6   17.2  805.8 ^ u_port_arb.eco_38_/Y (OAI21x1_ASAP7_75t_SL)
    6.8   60.1   27.6  833.5 v u_port_arb.eco_41_/Y (AOI21x1_ASAP7_75t_SL)
    5.3   36.0   61.8  895.3 v _14095_/Y (AND2x2_ASAP7_75t_R)
    ...
   21.4    0.0 1094.0 ^ u_fill_buffer.u_fill_order.count[0]$_SDFFE_PP0P_/D
                 11.4   slack (MET)

The clear net gained two loads, and the first two age bits lost some 18 ps,
with more than 130 ps left, so the group's buffer was not needed.

3 What was not run
==================

The group was placed once, by the ECO stage. No second placement of it was
tried, since the first gained slack. The sign-off of both metal ECO levels
is in the clean run record of release 1.2.
