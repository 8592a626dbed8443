.. ===========================================================================
.. signoff-clean-9.rst : clean make signoff of commit d88e847, stopped
.. ===========================================================================

=====================================================================
signoff clean-9: ten levels from a clean checkout of d88e847, stopped
=====================================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit d88e847
(release 1.2's levels and the 1.1 GHz grade, layouts of bad716b) with an
empty build folder, on a newly set up 15-core build machine with 47 GB of
memory and 119 GB free on its work disk, with the sign-off command at
version 1.6d. It started at 08:24:07 UTC. Beside it ran the layouts,
walker sign-offs and project checks of the register port change in a
separate clone (run record regport-1) and two CI runs, which slowed its
partition and top runs. It was stopped by hand at 13:50:41, after the base
top's sign-off, with the ECO and metal ECO tops and the drop sums not run,
since those would have ended after the session's time. It is therefore not
the clean run that signs off release 1.3, and the register port change
after d88e847 (run record regport-1) changes the walker and top of every
revision anyway.

=========================================  ==================  ==========
Step                                       UTC                 Duration
=========================================  ==================  ==========
layouts of all ten levels                  08:24:07-08:50:32   26 min
partition runs, four side by side, 4       08:50:32-10:01:49   71 min
threads each
dcw_top_f1100 run, 8 threads               10:01:49-11:55      113 min
dcw_top run, 8 threads                     11:55-13:49:16      114 min
dcw_top_eco run                            13:49:16-13:50:41   stopped
project checks of the four revisions       from 10:01:49       ended, all
                                                               passed
=========================================  ==================  ==========

Layouts
=======

The final timing reports of all eight routed levels that have a committed
excerpt (runs/excerpts/\*-final.txt, from the clean run of release 1.2 at
317d26e for the seven release 1.2 levels and from the checkout's layouts of
bad716b for the grade) equal the run's reports line for line over the
excerpts' length. The release 1.2 build folder is not on the new machine,
so the DEFs were not compared.

Partition sign-off
==================

Every partition run ended with SIGNOFF PASS. Its figures are given in the
following table, setup at SS and hold at FF in ps, power at TT.

=================  ========  ========  ========  =========
Level              setup SS  hold      drop      power TT
=================  ========  ========  ========  =========
dcw_bank           +16.4     +13.2     1.41%     38.0 mW
dcw_walker         +16.0     +13.2     0.55%     11.8 mW
dcw_bank_eco       +16.3     +13.1     1.41%     38.1 mW
dcw_bank_meco      +16.3     +13.1     1.41%     38.1 mW
dcw_bank_f1100     +9.7      +10.0     1.30%     41.7 mW
dcw_walker_f1100   +13.7     +10.9     0.60%     13.0 mW
=================  ========  ========  ========  =========

Top sign-off
============

Both top runs ended with SIGNOFF PASS. The deck ran on 245 of each die's
1,225 windows.

=================  ========  ========  ========  =========  ==========
Level              setup SS  hold      drop      power TT   port skew
=================  ========  ========  ========  =========  ==========
dcw_top_f1100      +13.5     +16.5     1.15%     189.4 mW   44.0 ps
dcw_top            +12.4     +16.4     1.15%     172.4 mW   15.8 ps
=================  ========  ========  ========  =========  ==========

.. code-block:: text

   SIGNOFF PASS dcw_top_f1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The grade top's figures equal those of its run in run record
signoff-clean-8 (after the stop), and the base top's equal release 1.2's.

Project checks
==============

make checks, checks-eco, checks-meco and checks-f1100 ran beside the tops,
and every check passed. Their figures equal those of run record
signoff-clean-8.

================  ==============  ==============  ==============  ==============
Figure            base            ECO             metal ECO       grade
================  ==============  ==============  ==============  ==============
flat setup SS     +11.5 ps        +9.7 ps         +11.4 ps        +12.0 ps
flat hold SS/FF   +18.6/+13.3 ps  +19.6/+13.2 ps  +18.7/+13.2 ps  +35.9/+12.2 ps
SLVT share        8.9%            as base         as base         7.4%
walker root gate  89.4 ps         as base         as base         86.6 ps
idle power        1.82%           1.82%           1.82%           2.21%
================  ==============  ==============  ==============  ==============

The drop sums run after the tops in make signoff and did not run.

The lock check reads N/A in the clone, which has no locked limits beside it.
``signoff lock`` in the project's checkout gave LOCK PASS. Verdict lines of
the six partitions and of dcw_top are in runs/excerpts/LEVEL-signoff.txt.
The grade top's excerpt keeps its run of signoff-clean-8 with the drop
items. The clone's runs/signoff.csv, rewritten by --record, was not copied
into the project.
