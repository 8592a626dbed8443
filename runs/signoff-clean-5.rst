.. ===========================================================================
.. signoff-clean-5.rst : clean make signoff of release 1.1
.. ===========================================================================

==================================================
signoff clean-5: release 1.1 from a clean checkout
==================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit 44462f6
(release 1.1, b45eb05, with records and the later order of the drop sums)
with an empty build folder, from 18:06:11 UTC, and ended at 22:41:46 UTC
with exit status 0, after 4 h 36 min on the 15-core machine. The steps took the following times.

=======================================  ==================  ==========
Step                                     UTC                 Duration
=======================================  ==================  ==========
layouts of both revisions                18:06:11-18:19:18   13 min
partition runs, side by side, 5 threads  18:19:18-18:50:34   31 min
dcw_top run, 8 threads                   18:50:34-20:53:39   2 h 03 min
dcw_top_eco run, 8 threads               20:53:39-22:41:46   1 h 48 min
make checks and checks-eco, beside       18:50:34-18:57:43   7 min
drop sums (checks-ir, checks-ir-eco)     22:41:46            under 1 min
=======================================  ==================  ==========

The clone has no locked limits beside it, so the lock check of every level
read N/A there. ``signoff lock`` in the project's own checkout at 44462f6
read ``LOCK PASS`` (0 of 3 locked files missing or changed).

The verdict lines (runs/excerpts/LEVEL-signoff.txt hold every check's
line):

.. code-block:: text

   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Their figures, from each report at SS and FF with 5% OCV:

=============  ========  ========  ========  ============  =========  ==========  ========
Level          setup SS  hold SS   hold FF   drop VDD/VSS  power TT   cov. lines  mutants
=============  ========  ========  ========  ============  =========  ==========  ========
dcw_bank       +27.4     +37.0     +10.6     1.41/1.36%    38.0 mW    98.9%       93.3/100%
dcw_walker     +25.8     +36.9     +12.1     0.52/0.55%    11.8 mW    100%        90/90%
dcw_top        +20.6     +27.3     +17.4     1.01/1.14%    171.5 mW   99.5%       90/85%
dcw_bank_eco   +22.0     +37.6     +10.7     1.41/1.36%    38.0 mW    99.4%       93.3/100%
dcw_top_eco    +20.6     +27.3     +17.4     1.01/1.15%    171.5 mW   99.8%       90/85%
=============  ========  ========  ========  ============  =========  ==========  ========

Slack is in ps, mutants are all and control. The partitions and the ECO
bank repeat the clean run signoff-clean-4 of b45eb05 figure for figure, and
the final databases of the bank, walker, ECO bank and top are byte for
byte those of that run (compared by checksum). The top's sign-off reads setup +20.6 ps at SS
against +21.2 ps in its own final report, and hold +17.4 ps at FF against
+18.1 ps. It has 20,664 cells of its own and 60,345 synthesized cells over
all levels. The ECO top differs from the base top only in its bank views, and
its timing equals the base's to 0.1 ps.

The project's checks all passed:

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
root gate to port registers        walker 97.4 ps at SS (budget 100), 65.5 ps at FF,
                                   u_walker at the top 97.3 ps in both revisions;
                                   bank 150.4 ps at SS (no budget)
idle power                         1.74% of the workload (0.625 of 35.923 mW) base,
                                   1.74% (0.625 of 35.943 mW) ECO, TT
ECO top frozen (own check)         DEF and bank LEF equal the base's
static drop, top and bank          VDD 1.014 + 1.410 = 2.425%, VSS 1.145 + 1.360 =
                                   2.505% (at most 3%)
static drop, ECO top and bank      VDD 1.014 + 1.411 = 2.425%, VSS 1.145 + 1.360 =
                                   2.505% (at most 3%)
=================================  ====================================================

With every check passing, the checks left no row in signoff/pending, so the
file is gone from the project. runs/signoff.csv holds the figures that this
run recorded.

make handoff ran in the same clone on these layouts, from 18:19:20 to
18:40:38 UTC at low priority beside the partition runs, and passed for both
revisions (47 files each, 1,579.6 and 1,579.9 MB). It began before any run
had written into the clone, so its manifests name commit 44462f6 with no
local change. Every plain SDC was read back with the slack of the routed
report, as in the record handoff-1.

No lock was compared inside this run, and the walker's root gate figure
holds for this routed walker only (runs/dcw_walker-cts-3.rst, section 3).
