.. ===========================================================================
.. signoff-clean-7.rst : clean make signoff of release 1.2
.. ===========================================================================

==================================================
signoff clean-7: release 1.2 from a clean checkout
==================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit 317d26e
(release 1.2) with an empty build folder on the 15-core build machine, with
the sign-off command at version 1.6d. It started at 06:12:26 UTC and ended
at 09:32:04 UTC with exit status 0, after 3 h 20 min. The steps took the
following times.

=========================================  ==================  ==========
Step                                       UTC                 Duration
=========================================  ==================  ==========
layouts of the three revisions             06:12:26-06:21:44   9 min
partition runs, side by side, 4 threads    06:21:44-06:40:59   19 min
dcw_top run, 8 threads                     06:40:59-07:39:58   59 min
dcw_top_eco run, 8 threads                 07:39:58-08:27:49   48 min
dcw_top_meco run, 8 threads                08:27:49-09:32:04   64 min
make checks, checks-eco and checks-meco    from 06:40:59       about 7 min
drop sums of the three revisions           09:32:04            under 1 min
=========================================  ==================  ==========

CI (``.ci/run`` with an empty HOME in a clean clone of a7f5231) ran beside
the dcw_top run from 06:47:35 to 07:01:07 and passed, and the dcw_top run
took one minute more than in the clean run of release 1.1 on this machine.

The verdict lines (runs/excerpts/LEVEL-signoff.txt hold every check's
line):

.. code-block:: text

   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dcw_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dcw_top_meco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Their figures, from each report at SS and FF with 5% OCV, slack in ps and
mutants all and control:

=============  ========  ========  ========  ============  =========  ==========  ===========
Level          setup SS  hold SS   hold FF   drop VDD/VSS  power TT   cov. lines  mutants
=============  ========  ========  ========  ============  =========  ==========  ===========
dcw_bank       +16.4     +35.9     +13.2     1.41/1.36%    38.0 mW    98.9%       93.3/100%
dcw_walker     +16.0     +37.8     +13.2     0.52/0.55%    11.8 mW    100%        90/90%
dcw_top        +12.4     +29.1     +16.4     1.02/1.15%    172.4 mW   99.5%       90/85%
dcw_bank_eco   +16.3     +35.6     +13.1     1.41/1.36%    38.1 mW    99.4%       93.3/100%
dcw_top_eco    +12.4     +29.1     +16.4     1.02/1.15%    172.5 mW   99.8%       93.3/85%
dcw_bank_meco  +16.3     +35.6     +13.1     1.41/1.36%    38.1 mW    99.4%       93.3/100%
dcw_top_meco   +12.4     +29.1     +16.4     1.02/1.15%    172.5 mW   99.8%       90/85%
=============  ========  ========  ========  ============  =========  ==========  ===========

Against release 1.1 (signoff-clean-5) setup at SS is 11.0, 9.8 and 8.2 ps
smaller at the bank, the walker and the top, and hold at FF is 2.6 and 1.1
ps larger at the bank and the walker and 1.0 ps smaller at the top. The
spare cells, the S8 allocation kept whole and the walker's new root levels
changed all three layouts (records spares-1, dcw_bank_eco-eco-3 and
dcw_walker-cts-4). The ECO bank adds 53 cells and moves none, and the metal
ECO bank's frozen items passed with its goal meco_cells_changed at 0. The
layouts of the clean run are those of the build that the records spares-1,
dcw_walker-cts-4, dcw_bank_eco-eco-3 and dcw_bank_meco-meco-1 describe: the
final timing reports of the bank, walker, top and ECO bank were compared
byte for byte and are equal.

The project's checks all passed, 99 lines and none failing:

=================================  ====================================================
Check                              Result
=================================  ====================================================
floorplan and scan targets         met at every level
four-state reset (xcheck)          6 control outputs known from reset cycle 100, each
                                   revision
scan shift                         every chain of the three levels, 13 at the top, and
                                   chain 1 of the ECO and metal ECO banks, 1,986 flops
SLVT share                         8.9% of 78,706 cells after placement
flat timing, base                  setup +11.5 ps SS, hold +18.6 ps SS, +13.3 ps FF
flat timing, ECO                   setup +9.7 ps SS, hold +19.6 ps SS, +13.2 ps FF
flat timing, metal ECO             setup +11.4 ps SS, hold +18.7 ps SS, +13.2 ps FF
root gate to port registers        walker 89.4 ps at SS (budget 100), 60.4 ps at FF,
                                   u_walker at the top 89.3 ps in every revision;
                                   bank 154.4 ps at SS (no budget)
idle power                         1.82% of the workload at TT in each revision (0.683
                                   of 37.623 mW base)
metal ECO cell count (own check)   0 added, removed, resized or moved, no fill changed
ECO and metal ECO tops frozen      DEF and bank LEF equal the base's
static drop, top and bank          VDD 1.015 + 1.411 = 2.426%, VSS 1.146 + 1.360 =
                                   2.506% base, 2.427/2.507% ECO, 2.428/2.508% metal ECO
=================================  ====================================================

The clone has no locked limits beside it, so the lock check read N/A there.
``signoff lock`` in the project's checkout read ``LOCK PASS``.

make handoff then ran in the same clone from 09:56:48 to 10:00:42 UTC and
passed: 50 files in each of the three folders, spare lists included, and 54
plain constraint files read back with setup and hold equal to the project's
constraints. The manifests name commit 317d26e marked dirty, since the
sign-off command's ``--record`` had rewritten runs/signoff.csv in the clone,
which is the only file that differed from the commit. runs/signoff.csv in
the repository is that file.

The layout pictures in doc/images were drawn from the build of the records
named above. Its final and placed DEFs of the bank, walker, top, ECO bank
and metal ECO bank were compared by checksum with the clean run's and are
equal, so the pictures show the layouts of run R.
