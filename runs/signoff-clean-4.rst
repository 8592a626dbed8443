.. ===========================================================================
.. signoff-clean-4.rst : clean make signoff of release 1.1
.. ===========================================================================

==================================================
signoff clean-4: release 1.1 from a clean checkout
==================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit b45eb05 with
an empty build folder, from 15:59:38 UTC. The layouts of both revisions took
15 minutes (to 16:14:18). The three partition runs then went side by side
with 5 threads each and ended at 16:41:12, after 27 minutes. The base top's
run then started with 8 threads, beside make checks and make checks-eco. The
clone has no locked limits beside it, so the lock check of every level read
N/A there.

At the time of this record the base top's run was still going (its mutants
had passed after 820 s) and the ECO top's run, which follows it, had not
started. A top's run took 2 h 04 min on this machine with 6 threads (the
ECO top on the layouts of 81e6146, with its frozen check not applicable), so
both tops together need about four hours. Neither top is judged here.

The verdict lines of the partitions (runs/excerpts/LEVEL-signoff.txt hold
every check's line):

.. code-block:: text

   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Their figures, from each report at SS and FF with 5% OCV:

=============  ========  ========  ========  ============  ========  ==========  ========
Level          setup SS  hold SS   hold FF   drop VDD/VSS  power TT  cov. lines  mutants
=============  ========  ========  ========  ============  ========  ==========  ========
dcw_bank       +27.4     +37.0     +10.6     1.41/1.36%    38.0 mW   98.9%       93.3/100%
dcw_walker     +25.8     +36.9     +12.1     0.52/0.55%    11.8 mW   100%        90/90%
dcw_bank_eco   +22.0     +37.6     +10.7     1.41/1.36%    38.0 mW   99.4%       93.3/100%
=============  ========  ========  ========  ============  ========  ==========  ========

Slack is in ps, mutants are all and control. The walker's synthesized
netlist has 8,875 cells and its routed layout 1,925.3 um2 of cells on the
outline of RTL freeze (4,489.7 um2). The ECO bank added or moved 27 cells.
The bank equals release 1.0's figure for figure. The top was laid out again
over the new walker's views, and its own final report reads setup +21.2 ps
at SS, hold +18.1 ps at FF, 20,664 cells and 0 router markers
(runs/excerpts/dcw_top-final.txt), against +20.9 ps, +13.3 ps and 20,678
in release 1.0.

The project's checks ran beside the top. Every check that needs no top
sign-off report passed:

=================================  ====================================================
Check                              Result
=================================  ====================================================
floorplan and scan targets         met at every level
four-state reset (xcheck)          6 control outputs known from reset cycle 100, both
                                   revisions
scan shift                         every chain of the three levels, 13 at the top, and
                                   the ECO bank's chain 1 of 1975 flops
SLVT share                         9.4% of 76,504 cells after placement
flat timing, base                  setup +21.7 ps SS, hold +26.3 ps SS, +12.2 ps FF
flat timing, ECO                   setup +10.7 ps SS, hold +26.4 ps SS, +12.2 ps FF
root gate to port registers        walker 97.4 ps at SS (budget 100), 65.5 ps at FF;
                                   u_walker at the top passes in both revisions; bank
                                   150.4 ps at SS (no budget)
idle power                         1.74% of the workload (0.625 of 35.923 mW) base,
                                   1.74% (0.625 of 35.943 mW) ECO, TT
ECO top frozen (own check)         DEF and bank LEF equal the base's
=================================  ====================================================

The static drop sums of both revisions could not run, because they read the
tops' sign-off reports, which did not exist yet. make signoff now runs them
after the tops (commit eee6e70). Both rows stand in signoff/pending.

make handoff ran in the same clone on these layouts, from 16:42 to 16:48
UTC beside the checks, and passed for both revisions (47 files each). Its manifests mark the commit dirty, because the sign-off runs write
runs/signoff.csv and the checks write signoff/pending in the clone.

CI (.ci/run with an empty HOME) passed in 1,708 s in a clean clone of
ebb44f4 and in 1,119 s in one of 451a81d, which holds the walker's fixed
outline and the later order of the drop sums, both at low priority beside
this run. It now places the walker and proves its placed netlist equal to
the RTL.
