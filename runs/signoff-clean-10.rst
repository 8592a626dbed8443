.. ===========================================================================
.. signoff-clean-10.rst : clean make signoff of commit 7b6c85d
.. ===========================================================================

=============================================================
signoff clean-10: ten levels from a clean checkout of 7b6c85d
=============================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit 7b6c85d
(the register port change and the grade top's skew step, on release 1.2's
levels and the 1.1 GHz grade) with an empty build folder, on the 15-core
build machine with 47 GB of memory and 89 GB free on its work disk, with
the sign-off command at version 1.6d. It started at 16:12 UTC. Beside it
ran, at the lowest priority, the timing session and sign-off checks of run
record dcw_top_f1100-skew-1 until 16:36 and one CI run from 16:37 to 17:06.

=========================================  ==================  ==========
Step                                       UTC                 Duration
=========================================  ==================  ==========
layouts of all ten levels                  16:12-16:35:32      23 min
partition runs, four side by side, 4       16:35:32-17:39:36   64 min
threads each
project checks of the four revisions       17:39:36-17:55      ended, all
                                                               passed
dcw_top_f1100 run, 8 threads               17:39:36-19:24      105 min
dcw_top run, 8 threads                     19:24-21:11         107 min
dcw_top_eco run, 8 threads                 21:11-23:01         110 min
=========================================  ==================  ==========

Layouts
=======

The final timing reports of the walker, the top, the bank and the grade's
three levels equal, line for line, those of the clone in which run records
regport-1 and dcw_top_f1100-skew-1 built them.

Partition sign-off
==================

Every partition run ended with SIGNOFF PASS. Its figures are given in the
following table, setup at SS and hold at FF in ps, power at TT.

=================  ========  ========  ========  =========
Level              setup SS  hold      drop      power TT
=================  ========  ========  ========  =========
dcw_bank           +16.4     +13.2     1.41%     38.0 mW
dcw_walker         +24.4     +10.2     0.55%     11.8 mW
dcw_bank_eco       +16.3     +13.1     1.41%     38.1 mW
dcw_bank_meco      +16.3     +13.1     1.41%     38.1 mW
dcw_bank_f1100     +9.7      +10.0     1.30%     41.7 mW
dcw_walker_f1100   +10.9     +12.9     0.60%     12.9 mW
=================  ========  ========  ========  =========

.. code-block:: text

   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_walker_f1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_f1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The banks' figures equal those of run record signoff-clean-9, since the
bank's RTL and layout did not change. The record check reads N/A in every
run, since ``--record`` wrote the figures to the clone's runs/signoff.csv.
Verdict lines of each partition are in runs/excerpts/LEVEL-signoff.txt.

Top sign-off
============

The tops run one after the other, the grade's first. The project checks
beside them (make checks, checks-eco, checks-meco and checks-f1100 without
the drop sums) ended at about 17:55, and every check passed.

dcw_top_f1100 ran from 17:39:36 to about 19:24 (105 min) and ended with
SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dcw_top_f1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  ========  ========  ===============  =========  ==========
Level              setup SS  hold      drop VDD / VSS   power TT   port skew
=================  ========  ========  ===============  =========  ==========
dcw_top_f1100      +19.7     +15.0     1.05% / 1.15%    189.6 mW   40.5 ps
=================  ========  ========  ===============  =========  ==========

dcw_top ran from about 19:24 to 21:11 and ended with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  ========  ========  ===============  =========  ==========
Level              setup SS  hold      drop VDD / VSS   power TT   port skew
=================  ========  ========  ===============  =========  ==========
dcw_top            +24.2     +16.5     1.02% / 1.15%    172.0 mW   17.4 ps
=================  ========  ========  ===============  =========  ==========

The grade top's figures equal those of the layout of run record
dcw_top_f1100-skew-1 for the checks that ran there (slack and clocks). Its
last checks ended at 4,823 s (macros), 5,824 s (ir), 5,886 s (drc) and
6,266 s (routing), while the machine's load stayed near 8 of its 15 cores.
The base top's setup slack of +24.2 ps compares with +12.4 ps in release
1.2; its layout is that of run record regport-1 (commit a3a4763).

Time and memory of a top's run
==============================

The grade top's routing check ran the router's rule check over the routed
database in twelve vertical strips, one after the other with 4 threads
each, from 17:45 to 19:24 (99 min); the two strips over the walker, the
band above it and banks 1 and 2 took 27 and 35 min. The check started with
the run, so it sets the top's time of about 105 min, and a higher thread
count for the run would not shorten it.

To see whether two tops can run side by side, the ECO top of the same clone
(signoff run signoff/dcw_top_eco.toml -j 8, its own output folder, no
--record) was started at 19:35 beside the run's dcw_top, in a memory
control group limited to 22 GB so that it could not take memory from the
clean run. It passed size, structure, equiv, design, rtl, bench, coverage,
gatesim, crossings and mutants, and at 20:08 the group's out-of-memory
handler ended it: the sign-off command's own process held 20.7 GB. The
machine's available memory was then 14.4 GB of 47 GB. The clean run's
dcw_top went on. A top's run therefore needs more than 22 GB at its peak,
two cannot run side by side on this machine, and the four tops take about
7 h one after the other. With the layouts (23 min), the partition runs (64
min) and the drop sums, make signoff needs about 8.5 h here, longer than a
working session of 8 h.

ECO tops
========

dcw_top_eco ran from 21:11 to about 23:01 and ended with SIGNOFF PASS
(setup +24.2 ps, hold +16.5 ps, drop 1.02% / 1.15%, power 172.0 mW, port
skew 17.4 ps):

.. code-block:: text

   SIGNOFF PASS dcw_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

dcw_top_meco started at 23:01 and was stopped with the session that ran
the make signoff, before its verdict, so make signoff itself did not end
and gave no exit status. The later run of it below emptied that partial
output folder first.

Completion in the same clone
============================

The clone and its build folder were kept, with no file changed in it other
than the sign-off command's runs/signoff.csv and the pending list that the
project checks remove when it is empty. In a later session, on 26 December,
the remaining steps of make signoff ran there on the same layouts, each by
its own make target, with no layout rebuilt:

=========================================  ==================  ==========
Step                                       UTC                 Duration
=========================================  ==================  ==========
make signoff-dcw_top_meco, 8 threads       00:29:33-02:43:23   134 min
make handoff, beside it at low priority    00:30-00:47         17 min
make signoff-ir                            02:44:40-02:44:42   2 s
=========================================  ==================  ==========

One CI run (a clean clone of 9a818a9) also ran beside the metal ECO top from
01:00 to 01:21, which with make handoff explains the longer time of this
top's run.

dcw_top_meco ended with SIGNOFF PASS
(runs/excerpts/dcw_top_meco-signoff.txt):

.. code-block:: text

   SIGNOFF PASS dcw_top_meco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================  ========  ========  ===============  =========  ==========
Level              setup SS  hold      drop VDD / VSS   power TT   port skew
=================  ========  ========  ===============  =========  ==========
dcw_top_meco       +24.2     +16.5     1.02% / 1.15%    172.0 mW   17.4 ps
=================  ========  ========  ===============  =========  ==========

make signoff-ir ran the four drop sums on the tops' and banks' sign-off
reports and each passed:

=========================  ===============  ===============
Sum (top and bank)         VDD              VSS
=========================  ===============  ===============
dcw_top, dcw_bank          2.426%           2.506%
dcw_top_eco, ECO bank      2.427%           2.507%
dcw_top_meco, metal ECO    2.428%           2.508%
dcw_top_f1100, grade bank  2.317%           2.456%
=========================  ===============  ===============

make handoff wrote the four hand-off folders (base, eco, meco and f1100),
50 files each, with the plain constraints read back at every corner and
mode as the project's constraints; the spare lists give 989 top, 275 bank
(286 in the ECO banks, 280 of them free in the metal ECO bank) and 122
walker spares. The manifests name commit 7b6c85d, marked dirty only because
of runs/signoff.csv and the removed empty pending list. The FF extraction
of each base level equals the final stage's own extraction byte for byte.

So each of the ten levels of 7b6c85d reached SIGNOFF PASS in this clone on
the layouts of its make signoff, and every project check passed, the drop
sums among them. It was not one uninterrupted make signoff: the metal ECO
top and the drop sums ran in a second session. The clone's
runs/signoff.csv, which ``--record`` rewrote for all ten levels, was copied
into the project; the metal ECO top's rows are the last to change.
