.. ===========================================================================
.. signoff-clean-11.rst : sign-off of commit eb765a4 with the bank turn check
.. ===========================================================================

========================================================================
signoff clean-11: the levels of eb765a4 with the bench's bank turn check
========================================================================

Commit eb765a4 adds to the testbench's credits run a check that the L2
arbiter grants the banks in turn (specification, sections 4.5 and 11.3).
It changes no RTL, constraint or layout script, but every level's bench,
gatesim and mutants checks run that bench, so the levels were judged again.

In a fresh clone of eb765a4 with an empty build folder, on the 15-core
build machine with 47 GB of memory, with the sign-off command at version
1.6d, the steps of make signoff ran one by one, each by its own make target
(FLOW_THREADS=8 for the layouts, 4 threads for each partition run and 8 for
each top run, as make signoff sets them). The metal ECO top, the grade top,
the drop sums and make handoff were not run, since the four tops run one
after the other here and do not fit in one working session with the rest.

==============================================  ==================  ==========
Step                                            UTC, 27 December    Duration
==============================================  ==================  ==========
make signoff-layouts FLOW_THREADS=8             00:24:06-00:44:24   20 min
make signoff-partitions, 4 side by side         00:49:24-01:45:10   56 min
make signoff-dcw_top, after the bank's run      01:26:42-03:09:59   103 min
make signoff-checks                             01:45:17-01:55:23   10 min
make signoff-dcw_top_eco                        03:10:25-04:47:35   97 min
==============================================  ==================  ==========

Each partition run had 4 threads and each top run 8. make signoff-checks
runs make checks, checks-eco, checks-meco and checks-f1100 without the drop
sums.

One CI run (a clean clone of eb765a4, .ci/run with an empty HOME) ran beside
the layouts and the partition runs from 00:34 to 01:14 and passed in
2,382 s.

Partition sign-off
==================

Every partition run ended with SIGNOFF PASS, with the figures of run record
signoff-clean-10 to the last digit: the sign-off command's runs/signoff.csv
in the clone, which ``--record`` rewrote for each level, equals the
committed one. Setup at SS and hold at FF in ps, power at TT:

=================  ========  ========  =========
Level              setup SS  hold      power TT
=================  ========  ========  =========
dcw_bank           +16.4     +13.2     38.0 mW
dcw_walker         +24.4     +10.2     11.8 mW
dcw_bank_eco       +16.3     +13.1     38.1 mW
dcw_bank_meco      +16.3     +13.1     38.1 mW
dcw_bank_f1100     +9.7      +10.0     41.7 mW
dcw_walker_f1100   +10.9     +12.9     12.9 mW
=================  ========  ========  =========

.. code-block:: text

   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_f1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_walker_f1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The verdict lines of every level of this run are in
runs/excerpts/clean-11-signoff.txt, which scripts/signoff_excerpt.py wrote
from the runs' logs.

The bank turn check in the sign-off runs
========================================

In dcw_bank's run, the credits run printed ``bench: bank turns: 0 1 2 3 0
2 3 0 2`` in the bench check, the coverage check, the mutants check's runs
with no mutant on, and all eight gatesim runs (synthesized and final
netlists, three random starts and all ones each), as it does on the RTL. The
same run with the fault that the check was written for built into
dcw_top_rr_pick (bank 3's grant recorded as bank 1's) fails with ``L2
requests went to banks 2 3 2 3 2 0 1 0 0, expected banks 0 1 2 3 0 2 3 0
2``, while the other eleven runs pass; that was seen in a bench built
outside the project from a copy of the RTL, before the commit.

Project checks
==============

make signoff-checks ended with exit status 0: every check of the four
revisions passed (scan shift, four-state reset, clock ports, idle power,
the ECO revisions' frozen top and the metal ECO's cell count among them).
The drop sums were not run, since they read the reports of all four tops.

Top sign-off
============

dcw_top started when the bank's run had ended, beside the last two
partition runs and the project checks, and ended with SIGNOFF PASS
(runs/excerpts/clean-11-signoff.txt):

.. code-block:: text

   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  ========  ========  ===============  =========  ==========
Level              setup SS  hold      drop VDD / VSS   power TT   port skew
=================  ========  ========  ===============  =========  ==========
dcw_top            +24.2     +16.5     1.02% / 1.15%    172.0 mW   17.4 ps
=================  ========  ========  ===============  =========  ==========

These equal run record signoff-clean-10. Its bench check passed all twelve
runs, gatesim all 24 items (each run on the synthesized and the final
netlist, from three random starts and all ones), coverage 99.54% of lines
and 99.51% of branches, and mutants 27 of 30 over all modules and 17 of 20
in control logic. The survivors are, in the all-modules draw, a bank's
replacement bits, an index FIFO's write enable and one bit of the L2
arbiter's count of fills outstanding, and in the control draw, two index
FIFO write enables and the reset of a bank's replacement bits. The draw
comes from the RTL alone, and the picker's fault that the bank turn check
was written for is not in the run's list of mutants.

ECO top
=======

make signoff-dcw_top_eco ran after dcw_top, with one CI run (a clean clone
of 500059f, CI PASS in 1,415 s) beside it from 03:17 to 03:41, and ended
with SIGNOFF PASS (runs/excerpts/clean-11-signoff.txt):

.. code-block:: text

   SIGNOFF PASS dcw_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  ========  ========  ===============  =========  ==========
Level              setup SS  hold      drop VDD / VSS   power TT   port skew
=================  ========  ========  ===============  =========  ==========
dcw_top_eco        +24.2     +16.5     1.02% / 1.15%    172.0 mW   17.4 ps
=================  ========  ========  ===============  =========  ==========

These equal run record signoff-clean-10; the runs/signoff.csv of the clone
still equalled the committed one after this run. Its mutants check caught
27 of 30 over all modules and 17 of 20 in control logic.

Not run
=======

dcw_top_meco and dcw_top_f1100 were not run with this bench, and neither
were the drop sums (make signoff-ir) or make handoff. Their last sign-off
is that of 7b6c85d (run record signoff-clean-10), whose RTL and layouts
eb765a4 keeps. The four tops run one after the other on this machine, and
the two left would have ended after the working session's landing time.
