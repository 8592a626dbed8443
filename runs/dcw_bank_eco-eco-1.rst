.. ===========================================================================
.. dcw_bank_eco-eco-1.rst : ECO revision on the routed bank
.. ===========================================================================

==================================================
dcw_bank_eco eco-1: port arbiter ECO on the routed bank
==================================================

The ECO revision changes the bank's port arbiter (section 12 of the
specification). It is one stage on the base's routed database, make
eco-layout, which copies build/dcw_bank/final/dcw_bank.odb into a work folder
of its own and runs flow/scripts/eco_bank.tcl there:

1. The base nets are found by name: fill_request, port_busy and fill_wins
   at the arbiter's two gates, the bank reset and the entry states at their
   registers, and freed_refused. The allocation of S8 has no name in the
   base; the script finds it as the one input that the alloc gates of the
   entries share, and stops if that structure is not there.
2. The new logic (eco/dcw_bank_port_arb_eco.sv, synthesized alone with the
   base's script by make eco-patch) comes in as 27 cells, the three age
   flops among them as SDFHx1. The arbiter's two old gates are removed.
3. The new cells go on the free sites kept round the arbiter, with every
   base cell locked during detailed placement.
4. The age flops hang on clknet_leaf_49__04387_, a leaf below the bank's
   root gate with only buffers between (no synthesized gate), and join scan
   chain 1 behind u_fill_steps.hold_entry[1] on the same leaf. Chain 1 then
   holds 1975 flops.
5. The wires of the 50 nets whose pins changed are removed, global and
   detailed routing run incrementally, setup and hold are repaired with the
   base flow's margins, and fill, extraction, netlist, DEF and GDS follow.

The first try put five gates behind freed_refused, which arrives at 713 ps in
the routed base, and missed setup by 73.6 ps at SS:

.. code-block:: text

   u_fill_buffer.entry_count[2][2]/QN ... _14492_/Y   713.6   (freed_refused)
   u_port_arb.eco_28_/Y (OR4x1)                      754.5
   u_port_arb.eco_38_/Y (OR4x1)                      792.3
   u_port_arb.eco_39_/Y (OA33x2)                     845.9
   u_port_arb.eco_44_/Y (AO21x1)                     884.6   (fill_wins)
   u_fill_buffer.entry_state[2][0]/D                1185.3   slack -73.6 ps

The base flow's routed repair then met setup, but padded hold with 449
buffers, over the ECO's limit of 200 cells. The patch's constraints now give
the arrivals of the routed base (fill_request 590 ps, freed_refused 720 ps,
allocation 780 ps), so that the allocation passes two gates to fill_wins. The
ECO script repairs with plain commands and the base's margins (setup 0 ps,
hold 10 ps), the flops join their chain behind a flop of their own leaf
(behind one of another leaf, the first shift link held only 4.8 ps at FF),
and the constraints are read again after each extraction, because their port
delays count from the mean clock arrival. Setup at SS was then -30.4 ps after
routing, and four threshold swaps brought it to +0.8 ps with no hold repair.

The flow columns are the final reports of the base and of the ECO stage, the
sign-off column a run of equiv, timing and frozen on the ECO layout.

==============================  ===========  ===========  ==============
Figure                          Base, flow   ECO, flow    ECO, sign-off
==============================  ===========  ===========  ==============
setup WNS at SS                 +25.0        +0.8         +12.3
setup WNS at FF                 +102.5       +102.5       +103.1
hold WNS at SS                  +39.0        +39.0        +37.6
hold WNS at FF                  +11.6        +11.6        +10.7
S8 loop setup slack at SS       +95.0        +28.7        \-
standard cells                  16363        16388        \-
router markers                  0            0            \-
==============================  ===========  ===========  ==============

make eco-count compares the cells with the base's final DEF: 27 added,
2 removed, 4 resized and 0 moved, so 27 of the 200 allowed; sign-off's frozen
check counts the same and 62 nets rerouted. The count was seen to fail with
a limit of 0 and on a missing DEF. make checks-scan-eco shifts 161 bits
through chain 1's 1975 flops of the routed ECO netlist, and failed as it must
with one age flop left out of a copy of the chain file. The ECO's LEF equals
the base's, and its Liberty differs in the last digit of a few indexes.

The whole make eco-layout eco-views eco-count took 28 s on 4 threads from an
empty folder. The complete sign-off runs of both revisions are in runs.rst.

The routed ECO bank is pictured in doc/images/dcw_bank_eco_routed.png (make eco-images), and the head of its final report and its cell count stand in runs/excerpts/dcw_bank_eco-final.txt.
