.. ===========================================================================
.. dcw_bank_eco-eco-3.rst : ECO on the base bank with spare cells
.. ===========================================================================

==================================================
dcw_bank_eco eco-3: ECO on the bank with spares
==================================================

The base bank was rebuilt with its 16 spare groups (specification, section
12.5), and the ECO stage was run again on it with its own spare group beside
the age logic (section 12.6). Three faults stopped or weakened the first
runs, each found in the stage's log or in a session on the databases.

1 S8 allocation
===============

The stage stopped with "no allocation net shared by the alloc gates". On the
synthesized netlist the four alloc gates share one net, the allocation of
S8. The base flow's repair then rebuilt the gates of entries 1 and 3
(remap3084, remap3086) and put an inverter in front of entry 2's, so no net
was shared any more on the routed bank. Release 1.1 had found the net only
because its repair left those gates alone.

The search now runs once, on the synthesized netlist before the floorplan's
first repair (flow/scripts/eco_keep.tcl). It names the net
u_fill_buffer.s8_allocate and marks it dont-touch, so that repair can size
its driver and loads but neither buffer nor split it, and the ECO finds it
by name. The base bank's setup at SS is +12.3 ps with the net kept, against
+18.6 ps in a build with spares and without it. The S8 loop still leads the
ECO revision's worst path below.

2 Scan link of the spare flop
=============================

The group's spare flop has no QN net of its own, so the chain link behind it
was a null net. The stage now makes a net for a new flop's QN where it has
none.

3 fill_wins
===========

After routing the stage read -28.9 ps at SS:

.. code-block:: text

    6    5.9   22.9   40.8  804.8 v _13746_/Y (AND2x4_ASAP7_75t_R)
    1    1.5   26.5   17.1  822.0 ^ u_port_arb.eco_38_/Y (OAI21x1_ASAP7_75t_SL)
   10    6.2   62.5   25.8  847.8 v u_port_arb.eco_41_/Y (AOI21x1_ASAP7_75t_SL)
    7    5.2   87.1   63.7  911.4 ^ _14086_/Y (INVx1_ASAP7_75t_R)
    3    2.1   36.5   49.8  961.2 ^ _14455_/Y (OR3x1_ASAP7_75t_R)
    ...
                19.2    0.0 1157.8 v u_fill_buffer.entry_state[0][0]$_DFF_P_/D
                             -28.9   slack (VIOLATED)

In release 1.1 fill_wins reached the base through one inverter. On the new
base the old arbiter's AND gate drove nine gates directly, and the stage
stopped at its check that fill_wins ends at exactly one inverter. Setup
repair by sizing alone reached +7.1 ps (four cells, one sized up and three
swapped to a lower threshold). The step after it now sizes up every base
inverter on fill_wins to INVx2_ASAP7_75t_SL in place, keeping its left edge,
where the wider cell covers only fill, and leaves it as it is otherwise
(message FLW-0938). Here that was _14086_, the inverter on the path.

4 Result
========

The stage was run with make eco-layout eco-views and make eco-count from the
routed base bank of this build, at 4 threads:

==============================  ===========  ===========
Figure, ECO stage's report      eco-2        eco-3
==============================  ===========  ===========
setup WNS at SS, after routing  \-           -28.9
setup WNS at SS, final          +10.7        +9.7
setup WNS at FF                 +102.5       +99.4
hold WNS at SS                  +39.0        +35.8
hold WNS at FF                  +11.6        +13.2
cells added or moved            27           53
cells resized                   \-           6
==============================  ===========  ===========

Of the 53 cells, 27 are the ECO's logic, 11 its spare group and 15 hold
buffers of the hold repair after routing. No base cell moved. The sign-off
of the ECO bank and top with this stage is in the clean run record of
release 1.2.
