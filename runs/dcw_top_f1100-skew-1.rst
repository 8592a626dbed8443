.. ===========================================================================
.. dcw_top_f1100-skew-1.rst : fill clock gate buffers by port register skew
.. ===========================================================================

=========================================================================
dcw_top_f1100 skew-1: fill clock gate buffers by the port registers' skew
=========================================================================

Failing check
=============

On the register port change (run record regport-1), the grade top failed
sign-off's clocks check on port skew: the registers of one fill clock gate
reached 48.8 ps after the mean arrival of the 1,634 port registers at SS,
against 5% of the period (45.5 ps). On d88e847 the same figure was 44.0 ps.
Every fill clock gate then took its clock through two delay buffers (the
skew step of the tree stage, flow/scripts/cts_skew_top.tcl), so that the
enables from l2_fill_valid meet the gates' setup.

Diagnosis
=========

A timing session on the routed database of that run (a script in the work
folder, not committed) listed, for each of the 86 fill clock gates, the
arrival at its clock pin and the lateness of its registers against the mean
of the port registers at SS, after the tree stage (placement estimate) and
after routing (extracted parasitics):

.. code-block:: text

   gate             tree stage: clock pin, registers   routed: clock pin, registers
   clockgate$_12    365.1 ps, +46.8 to +47.1 ps         350.8 ps, +47.9 to +48.2 ps
   clockgate$_10    365.3 ps, +42.7 ps                  351.1 ps, +43.3 to +43.4 ps
   clockgate$_66    362.6 ps, +43.5 to +43.6 ps         345.4 ps, +41.1 to +41.3 ps
   clockgate$_68    346.8 ps, +28.1 to +28.2 ps         330.2 ps, +26.2 to +26.4 ps

The tree reaches the gates up to 18 ps apart, and the registers of a gate
lie within 0.3 ps of each other. The placement estimate of the registers'
lateness came within 3 ps of the routed figure for every gate, so the tree
stage can choose each gate's buffers. The enables' worst setup slack in the
routed layout was 49.7 ps in the flow's final timing (gate clockgate$_68)
and 37.1 ps in sign-off, so a gate with a late branch can give up a buffer.

The repair after global routing of that layout started at -42.3 ps
(u_bank0/fill_data[360], launched by the late fill registers) and added
5,625 buffers (27,977 cells against 25,052 on d88e847).

Change
======

Commit 7b6c85d. The skew step inserts two buffers on every gate, then in up
to two rounds takes off the buffer next to each gate whose latest register
lies more than 36 ps after the mean by the placement estimate, counting the
mean again each round. A first version that chose each gate's count from
the arrivals without buffers and a fixed step of 21.5 ps left 84 of the 86
gates with one buffer; it was built to the tree stage only and not kept.

Results
=======

The grade top was built again from its tree stage in the clone of run record
regport-1 (8 threads), with the partitions of that run. The excerpt
runs/excerpts/dcw_top_f1100-skew-1.txt holds the figures below.

* Tree stage: 17 gates keep one buffer and 69 keep two. The last round's
  removals lowered the mean, so the latest register ends 36.2 ps after it
  by the estimate, 0.2 ps over the step's limit. The top's register mean
  is 332.1 ps at SS, so the partition clock step gave banks 0, 1 and 3 no
  delay buffer, and bank 2 and the walker one each (on d88e847 all five
  took one).
* Global route: -9.7 ps at SS (l2_fill_data inputs behind hold buffers),
  hold +15.0 ps at FF, 20,417 cells. The repair inserted no setup buffers
  and 1,305 hold buffers.
* Routed: +19.6 ps setup at SS, +15.7 ps hold at FF, 23,794 cells, no
  router markers.
* make check-clock-dcw_top_f1100: pass, the top's port registers 35.9 ps
  after the mean at most at SS (45.3 ps on the layout of regport-1).
* signoff run signoff/dcw_top_f1100.toml --only clocks,slack: both checks
  passed. Port skew 40.5 ps at SS (at most 45.5, u_fill.fill_data[271]),
  33.8 ps at TT and 30.3 ps at FF; setup +19.7 ps, hold +15.0 ps.

Not run or not checked
======================

* The other checks of sign-off did not run on this layout, so it is not
  signed off here; the clean make signoff of 7b6c85d judges it.
* The 1.0 GHz top does not use the skew step and did not change.
