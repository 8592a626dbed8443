.. ===========================================================================
.. signoff-clean-8.rst : clean make signoff of commit bad716b, stopped
.. ===========================================================================

==============================================================
signoff clean-8: ten levels from a clean checkout, not ended
==============================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit bad716b
(the grade's closure with the release 1.2 levels unchanged) with an empty
build folder on the 15-core build machine, with the sign-off command at
version 1.6d. It started at 20:00:21 UTC. It did not end: the build
machine's disk filled while it ran, the grade top's sign-off stopped on the
error, and the run was stopped in the base top's sign-off. It is therefore
not the clean run that signs off release 1.3.

=========================================  ==================  ==========
Step                                       UTC                 Duration
=========================================  ==================  ==========
layouts of all ten levels                  20:00:21-20:12:09   12 min
partition runs, four side by side, 4       20:12:09-20:43:33   31 min
threads each
dcw_top_f1100 run, 8 threads               20:43:33-21:36:03   stopped on
                                                               a full disk
dcw_top run, 8 threads                     21:36:03-21:51      stopped by
                                                               hand
project checks of the four revisions       from 20:43:33       ended, all
                                                               passed
=========================================  ==================  ==========

What happened
=============

The machine's work disk (252 GB, of which about 132 GB may be used) held
the build folders of the release 1.2 clean run, of two CI clones and of the
checkout, about 90 GB, beside this run. CI started in a further clone at
20:45 and its bench builds filled the disk at about 20:50 (the compiler
wrote "No space left on device"; CI ended FAIL, and it passed again in
801 s once space was freed, see the README). Within those minutes the
grade top's sign-off command, running its checks side by side, failed to
write a file and recorded the error ("OSError: [Errno 28] No space left on
device" in its log); the checks that had ended before it (size, structure,
equiv, design, rtl, bench, coverage, gatesim, placement) had passed. The
build folders of the release 1.2 clean run and the old CI clones were then
deleted, which left about 60 GB free, and a watcher of the free space was
started. The run's stream of top sign-offs went on to dcw_top, which was
stopped at 21:51, since the three release 1.2 tops in turn would have ended
after the session's time.

Results that stand
==================

Layouts. Every final timing report and DEF of the seven release 1.2 levels
equals that of the clean run of release 1.2 (signoff-clean-7) byte for byte,
compared file by file before that run's folder was deleted. The grade's
three final timing reports equal those of the checkout's layouts of
commit bad716b (run records dcw_walker_f1100 root-1, dcw_bank_f1100 drc-1,
dcw_top_f1100 grt-1 step 6).

Partition sign-off, every run ended with SIGNOFF PASS (verdict lines in
runs/excerpts/dcw_bank_f1100-signoff.txt and
runs/excerpts/dcw_walker_f1100-signoff.txt for the grade):

=================  ========  ========  ============  =========
Level              setup SS  hold      drop VDD/VSS  power TT
=================  ========  ========  ============  =========
dcw_bank           +16.4     +13.2     1.41/1.36%    38.0 mW
dcw_walker         +16.0     +13.2     0.52/0.55%    11.8 mW
dcw_bank_eco       +16.3     +13.1     1.41/1.36%    38.1 mW
dcw_bank_meco      +16.3     +13.1     1.41/1.36%    38.1 mW
dcw_bank_f1100     +9.7      +10.0     1.27/1.30%    41.7 mW
dcw_walker_f1100   +13.7     +10.9     0.57/0.60%    13.0 mW
=================  ========  ========  ============  =========

The lock check read N/A in the clone, which has no locked limits beside it.
``signoff lock`` in the project's checkout gave LOCK PASS.

Project checks (make checks, checks-eco, checks-meco and checks-f1100 in
the run), every one passed:

================  ==============  ==============  ==============  ==============
Figure            base            ECO             metal ECO       grade
================  ==============  ==============  ==============  ==============
flat setup SS     +11.5 ps        +9.7 ps         +11.4 ps        +12.0 ps
flat hold SS/FF   +18.6/+13.3 ps  +19.6/+13.2 ps  +18.7/+13.2 ps  +35.9/+12.2 ps
SLVT share        8.9%            as base         as base         7.4%
walker root gate  89.4 ps         as base         as base         86.6 ps
idle power        1.82%           1.82%           1.82%           2.21%
================  ==============  ==============  ==============  ==============

The drop sums (make checks-ir and the like) run after the tops in make
signoff and did not run.

After the stop
==============

The grade top's sign-off was run again in the same clone with ``make
signoff-dcw_top_f1100`` (8 threads) from 21:51 to 22:50. It gave SIGNOFF
FAIL, with every check's own items passing and only the two pending rows
that signoff/pending then held for the grade top's drc and levels failing
("nothing fails under the pending row dcw_top_f1100:drc: remove the row",
and the same for levels). Those rows were taken out (commit 2dd3402, which
changes no layout input), the clone was brought to that commit, and the run
was made once more from 22:50 to 23:50:

.. code-block:: text

   SIGNOFF PASS dcw_top_f1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures: setup +13.5 ps at SS, hold +16.5 ps, 189.4 mW at TT, drop
1.05% on VDD and 1.15% on VSS, port registers of clk within 44.0 ps of
their mean at SS (at most 45.5). The deck ran on 245 of the die's 1,225
windows. make checks-ir-f1100 in the clone then gave sums of 2.32% on VDD
and 2.46% on VSS (at most 3%). Verdict lines and these items are in
runs/excerpts/dcw_top_f1100-signoff.txt.

This makes each of the grade's three levels signed off in a clean clone,
but not in one make signoff of one commit, and the three release 1.2 tops
were not signed off again in this run.
