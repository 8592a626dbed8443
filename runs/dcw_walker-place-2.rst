.. ===========================================================================
.. dcw_walker-place-2.rst : placement gate, first run on the walker
.. ===========================================================================

========================================
dcw_walker place-2: unconnected supplies
========================================

The placement gate (``flow/scripts/place_check.tcl``) runs after detailed
placement of every level. It reads the layout SDC again, runs check_setup,
check_placement, the macro rules of the floorplan and check_power_grid, and
holds every supply pin of every instance to a supply net. Its first run on
the placed walker of place-1 failed on the supplies alone:

.. code-block:: text

   Placement gate of dcw_walker: 8 failures
     supply: scan_in_buffer_0/VDD is not on a POWER net
     supply: scan_in_buffer_0/VSS is not on a GROUND net
     supply: scan_out_buffer_0/VDD is not on a POWER net
     ...

The four cells are the port buffers that the scan stitch makes for the scan
ports after global placement. They were created in the database without a
global connection, so their rails stayed open until the final report's
global_connect. Every later stage up to then timed and placed cells that
had no supply. The stitch now runs global_connect after it adds them, and
the gate passed on the same placement.

The following table gives the gate's result before and after the fix. The
placement itself did not change.

===========================  ==========  ==========
Figure                       place-1     place-2
===========================  ==========  ==========
Gate failures                8           0
Worst setup slack (SS)       +18.6 ps    +18.6 ps
Standard-cell area           1839.9 um2  1839.9 um2
===========================  ==========  ==========

The same rule found no open supply pin on the bank, whose stitch makes the
same buffers, once the fix was in.
