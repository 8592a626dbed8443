.. ===========================================================================
.. signoff-clean-6.rst : repeat of the clean make signoff on the current machine
.. ===========================================================================

==========================================================
signoff clean-6: release 1.1 repeated on the build machine
==========================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit 51a1824
(release 1.1 of run signoff-clean-5 with later README lines only) with an
empty build folder, on the replacement 15-core build machine with the
sign-off command at version 1.6d. It started at 00:02:24 UTC and ended at
02:17:59 UTC with exit status 0, after 2 h 16 min. The steps took the
following times.

=======================================  ==================  ==========
Step                                     UTC                 Duration
=======================================  ==================  ==========
layouts of both revisions                00:02:24-00:09:51   7 min
partition runs, side by side, 5 threads  00:09:51-00:26:11   16 min
dcw_top run, 8 threads                   00:26:11-01:23:37   57 min
dcw_top_eco run, 8 threads               01:23:37-02:17:59   54 min
drop sums (checks-ir, checks-ir-eco)     02:17:59            under 1 min
=======================================  ==================  ==========

The verdict lines:

.. code-block:: text

   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dcw_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every figure that each level's report.json shares with runs/signoff.csv
(the record of signoff-clean-5) was compared by a short script: 19 to 20
figures a level, slack, drop, power, cell counts, areas and wire length
among them. All are equal up to the rounding of the CSV. Setup and hold
are therefore those of the table in signoff-clean-5. Every project check
line of make checks, make checks-eco and both drop sums read pass (83
lines, none failing), with the same figures: the walker's root gate at 97.4
ps at SS, idle power 1.74%, drop sums 2.425% VDD and 2.505% VSS in both
revisions.

The clone has no locked limits beside it, so the lock check read N/A
there. ``signoff lock`` in the project's checkout on the same machine read
``LOCK PASS``. make handoff then ran in the same clone from 02:42:53 to 02:45:14 UTC and passed: 47 files in each folder, manifests naming commit 51a1824. All 36 plain constraint files were read back with setup and hold slack equal to the project's constraints. The wall time is
less than half that of signoff-clean-5 (4 h 36 min) on the earlier machine,
with the same thread counts.
