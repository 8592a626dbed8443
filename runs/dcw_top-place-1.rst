.. ===========================================================================
.. dcw_top-place-1.rst : top placement gate on the reset ports
.. ===========================================================================

=========================================
dcw_top place-1: reset ports in the gate
=========================================

The top was placed on its revised outline (bank row with channels of at
most 12 um, 2:1) with the placed abstracts of both partitions. Placement
itself finished, but the placement gate that every level now passes through
stopped the stage:

.. code-block:: text

   Placement gate of dcw_top: 2 failures
     check_setup: Warning: There are 2 input ports missing set_input_delay.
     check_setup: Warning: There are 2 unconstrained endpoints.

     rst_n, rst_reg_n
     u_core_reset_sync.sync_stage1$_DFF_P_/D
     u_reg_reset_sync.sync_stage1$_DFF_P_/D

Both resets assert without a clock and reach only their two-stage
synchronizers, so the top's constraints bound them with a maximum delay of
one core period and no hold check, and give them no input delay. The
partitions take their rst_n from a top flop and have a delay on it, which
is why only the top stops here. An early sign-off run on the same
constraints passes its own check of unconstrained endpoints, since the
maximum delay bounds these paths.

The layout of the top now reads its own constraints file, which sources the
flow's and adds an input delay of 0 on each reset against its clock. The
maximum delay of the signed-off constraints still wins over it, so nothing
about these paths changes. The signed-off constraints are unchanged. The
following table compares the two placements.

==============================  ==========  ==========
Figure                          place-1     place-2
==============================  ==========  ==========
Placement gate                  2 failures  passed
Worst setup slack, SS           \-          +80.0 ps
Standard-cell area              \-          2095.6 um2
==============================  ==========  ==========

The stage stops at the gate before it writes its report, so place-1 has no
slack or area figures.

The outline of this run was derived from the bank of three fill-buffer
entries (98.013 um). The outline that the flow keeps comes from the bank of
four entries, in dcw_top-final-1.
