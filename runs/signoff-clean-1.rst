.. ===========================================================================
.. signoff-clean-1.rst : make signoff from a clean checkout
.. ===========================================================================

==================================================
signoff clean-1: both revisions from a clean checkout
==================================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` ran in a fresh clone of
commit 0870ee7 with an empty build folder. It rebuilt the bank, the walker
and the top to GDS, then the ECO bank on the routed base bank and the ECO
top, signed off all five levels with ``--record`` and ran make checks and
make checks-eco. It started at 01:01:47 UTC and ended at 03:21:20 UTC, a
wall time of 8,373 s (2 h 20 min), of which the layouts took about 10
minutes and the two top sign-off runs about 55 minutes each. The clone has
no locked limits beside it, so the lock check of every level read N/A there;
the same runs in the project's own checkout passed lock.

The verdict lines (runs/excerpts/LEVEL-signoff.txt hold every check's line):

.. code-block:: text

   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dcw_top_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record

dcw_top_eco is open only on its frozen check. The ECO top's layout is the
base top's, byte for byte, and the command stops on such a start
("frozen.start is the final layout itself"). The row stands in
signoff/pending as a tool row, and make check-eco-top-frozen, which passed,
stands in for it.

The figures of each level, from its report at SS and FF with 5% OCV:

=============  ========  ========  ========  ===========  ========  ==========
Level          setup SS  hold SS   hold FF   drop VDD/VSS  power TT  cov. lines
=============  ========  ========  ========  ===========  ========  ==========
dcw_bank       +27.4     +37.0     +10.6     1.41/1.36%    38.0 mW   98.9%
dcw_walker     +20.3     +39.4     +14.3     0.52/0.55%    12.0 mW   100%
dcw_top        +26.4     +14.8     +11.4     1.01/1.15%    172.0 mW  99.5%
dcw_bank_eco   +12.3     +37.6     +10.7     1.41/1.36%    38.0 mW   99.4%
dcw_top_eco    +26.4     +14.8     +11.4     1.01/1.15%    172.0 mW  99.8%
=============  ========  ========  ========  ===========  ========  ==========

Slack is in ps. Mutants caught were 93.3% and 100% in control logic for
both banks, 90% and 90% for the walker and 90% and 85% for both tops. Every
level read 4 descriptors per cycle and a hit latency of 11 cycles in the
workload run. The ECO bank added 27 cells and moved none (goal at most 200).

The project's checks, base revision (make checks):

=================================  ====================================================
Check                              Result
=================================  ====================================================
floorplan and scan targets         met at every level
four-state reset (xcheck)          6 control outputs known from reset cycle 100
scan shift                         every chain of the three levels, 13 at the top
SLVT share                         bank 12.4%, walker 3.9%, top with partitions 9.4%
flat timing                        setup +14.1 ps SS, hold +14.8 ps SS, +13.9 ps FF
static drop, top plus bank         2.425% VDD, 2.505% VSS (at most 3%)
port-register clocks               MISS: walker root gate 120.1 ps at SS (budget 100)
idle power                         1.66% of the workload's at TT
=================================  ====================================================

The ECO revision (make checks-eco): flat timing passed with setup +0.8 ps at
SS and hold +15.0 ps at SS and +13.9 ps at FF; the drop sum was 2.425% and
2.506%; the ECO bank's scan chains (chain 1 with 1975 flops), the frozen top
and the four-state reset of the ECO RTL passed; the port-register clocks
missed on the walker's root gate as in the base. The idle power check could
not run: it took its dump span from the base RTL, whose windows the ECO's
held fills move ("the idle window 6106.9 to 8306.9 ns lies outside the dump
6141.9 to 9925.9 ns"). Commit 175961d takes the span and the activity from
the ECO revision's RTL and testbench; make checks-eco was run again in the
same clone at that commit (layouts and sign-off reports unchanged, since
only the check's make file changed) and gave ECO idle power 1.66%.

make signoff ends with exit status 2, because the walker's root-gate
figure misses in both revisions, and the design is not signed off.
