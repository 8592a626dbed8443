.. ===========================================================================
.. handoff-1.rst : plain constraints and databases in the hand-off folders
.. ===========================================================================

==========================================================
handoff-1: plain constraints and routed databases
==========================================================

The hand-off folders held copies of the project's constraints, which source
the sign-off command's procedures to take each port budget's reference
register from the routed clock tree. A chip's timer has no such procedures,
and the folders held no routed database. make handoff-base and make
handoff-eco now copy each level's final .odb and .def into odb/ and def/,
and write the constraints out as plain SDC from the routed database, which
a second timing session reads back without any sign-off procedure.

1 Reference register by corner
==============================

The procedure picks the register whose clock arrival lies nearest the mean
at the corner loaded, so a session of one corner picks its own. Every level
picked a different register for clk at each corner, as given in the
following table for func mode of the base revision. Shift mode picks the
same registers.

==========  ==================================  ==================================  ==================================
Level       SS                                  TT                                  FF
==========  ==================================  ==================================  ==================================
dcw_top     u_ret_xbar.desc_ret_data[108]       u_ret_xbar.last[0]                  u_ret_xbar.desc_ret_data[670]
dcw_bank    u_fill_buffer.entry_data[2][276]    u_fill_buffer.entry_data[0][345]    u_replay_queue.slot_word[3][18]
dcw_walker  u_pointers.pbase[6][30]             u_pointers.vbase[5][7]              u_mmu.mmu_req_id[2]
==========  ==================================  ==================================  ==================================

The top's clk_reg register changes as well (u_reg_bus.reg_rdata[13] at SS,
u_reg_bus.bus_wdata[6] at FF). A file written at SS and read at FF misses
the project's own FF figures by up to 1.2 ps, as given in the following
table, so each corner has a file of its own, sdc/LEVEL_CORNER.MODE.sdc,
written in a session with that corner's libraries and hand-off extraction.

==========  ========================  ========================
func, FF    Setup, SS file / project  Hold, SS file / project
==========  ========================  ========================
dcw_top     191.815 / 190.947         13.096 / 13.934
dcw_bank    102.308 / 102.625         11.764 / 11.364
dcw_walker  123.115 / 124.297         (equal)
==========  ========================  ========================

2 Commands
==========

Both targets ran at commit 81e6146 with an uncommitted tree (these changes
and others in the checkout at the time), on the layouts then in the build
folder: the routed bank, walker and top, the ECO bank, and the ECO top's
GDS, all of release 1.0's settings. Section 6 gives the run on the layouts
of release 1.1.

.. code-block:: text

   make handoff-base
   make handoff-eco
   make handoff

make handoff took 4 min 49 s for both folders with 3 threads, and wrote
47 files of 1,574 MB into each. Each level, mode and corner got three
sessions: the write from the final database with the project's constraints,
a session on the folder's netlist and extraction with the project's
constraints, and a fresh one on the same files with the plain file. The
plain session fails on any warning or error of its read, on any sign-off
procedure that the file loads, on worst setup or hold slack that differs
from the project session's by more than 0.001 ps, and on any line of the
constraints held that differs from the project session's, as each writes
them out again. The figures were compared with those project sessions, not
with the final timing reports, which are timed with scan_en free and both
corners in one session.

One earlier run of make handoff failed at the top, in all 12 sessions of
both revisions, because a warning of the layout tool on case analysis at
the partitions' timing models falls inside the read of the project's
constraints there. That warning is allowed in tools/handoff.mk. It is
given after the read in the plain sessions.

3 Results
=========

Every readback passed. The worst slack of the base revision in ps is given
in the following table, for the project's constraints and for the plain
file.

==========  =====  ======  ==========  ==========  =========  =========
Level       Mode   Corner  Setup       Setup       Hold       Hold
                           project     plain       project    plain
==========  =====  ======  ==========  ==========  =========  =========
dcw_top     func   SS      20.8885     20.8885     14.1486    14.1486
dcw_top     func   TT      137.5944    137.5944    17.0289    17.0289
dcw_top     func   FF      190.9470    190.9470    13.9337    13.9337
dcw_top     shift  SS      742.0455    742.0455    14.1486    14.1486
dcw_top     shift  TT      832.1572    832.1572    17.0289    17.0289
dcw_top     shift  FF      880.3395    880.3395    13.9337    13.9337
dcw_bank    func   SS      25.0580     25.0580     39.1395    39.1395
dcw_bank    func   TT      76.8456     76.8456     19.7228    19.7228
dcw_bank    func   FF      102.6248    102.6248    11.3636    11.3636
dcw_bank    shift  SS      5168.1240   5168.1240   39.1395    39.1395
dcw_bank    shift  TT      5251.3096   5251.3096   19.7228    19.7228
dcw_bank    shift  FF      5295.1016   5295.1016   11.3636    11.3636
dcw_walker  func   SS      14.1078     14.1078     39.4557    39.4557
dcw_walker  func   TT      94.9652     94.9652     22.7236    22.7236
dcw_walker  func   FF      124.2970    124.2970    14.5083    14.5083
dcw_walker  shift  SS      5029.4868   5029.4868   39.4557    39.4557
dcw_walker  shift  TT      5157.6250   5157.6250   22.7236    22.7236
dcw_walker  shift  FF      5227.1919   5227.1919   14.5083    14.5083
==========  =====  ======  ==========  ==========  =========  =========

The ECO revision's rows that differ from the base's are given in the
following table. Its walker rows are those of the base. The ECO bank's
setup of 0.8 ps at SS is a path from u_pipe.s8_word[36] into the fill
order counter, the same as in its own final timing report.

==========  =====  ======  ==========  ==========  =========  =========
Level       Mode   Corner  Setup       Setup       Hold       Hold
                           project     plain       project    plain
==========  =====  ======  ==========  ==========  =========  =========
dcw_top     func   SS      20.8834     20.8834     14.1486    14.1486
dcw_bank    func   SS      0.7885      0.7885      39.1510    39.1510
dcw_bank    func   TT      76.8404     76.8404     19.7290    19.7290
dcw_bank    func   FF      102.5944    102.5944    11.3524    11.3524
dcw_bank    shift  SS      5168.0967   5168.0967   39.1510    39.1510
dcw_bank    shift  TT      5251.2935   5251.2935   19.7290    19.7290
dcw_bank    shift  FF      5295.0640   5295.0640   11.3524    11.3524
==========  =====  ======  ==========  ==========  =========  =========

The other top rows of the ECO revision equal the base's.

4 Check on bad input
====================

The readback was run on the base folder's bank at SS with the inputs given
in the following table, each in a session of its own, and the make
function of the check once on a folder whose bank SS func file had the
misspelt pin. That make call printed the check's FAIL line and its own,
went on to the shift file, which passed, and ended with exit 2.

======================================================  ====  ============================================
Input                                                   Exit  Outcome
======================================================  ====  ============================================
plain file with reference pin .../CKL in place of CLK   1     FAIL, the read stopped at that line
plain file with port lookup_bussy                       1     FAIL, one port not found in the read
the project's constraints as the plain file             1     FAIL, the file loads at_mean_arrival
the SS file read at FF                                  1     FAIL, setup and hold differ, 1,802 lines
                                                              of the constraints held differ
the SS file unchanged                                   0     pass
======================================================  ====  ============================================

The manifest script failed as well on a folder that missed an expected .odb,
and on an SDC that named the wrong design and sourced a file.

5 Not checked
=============

The readback runs in the layout tool's timer. OpenSTA 3.1.0 read the bank's
SS func file by hand, on its netlist and the final stage's extraction,
without a message and gave setup 25.509 ps and hold
39.162 ps, against 25.941 ps and 39.400 ps from the project's constraints
in OpenSTA, whose own reading of the procedure picks u_pipe.s8_tag_word[83]
instead. The files therefore reproduce the layout tool's reading of the
constraints, which can differ from the sign-off timer's by a fraction of a
picosecond at the ports. Neither the sign-off command nor any flow target
was run, and the .odb files are checked for size only.

6 Release 1.1
=============

make handoff ran again in the clean clone of commit b45eb05 on the layouts
of its make signoff (signoff-clean-4), from 16:42 to 16:48 UTC, and passed
for both folders with 47 files each. Every one of the 18 plain files of
each folder was read back with no error and no unmatched object, and its
worst setup and hold slack equal those of the project's constraints in the
same session. The base folder's func figures, in ps:

==========  ==================  ==================  ==================
Level       SS setup / hold     TT setup / hold     FF setup / hold
==========  ==================  ==================  ==================
dcw_top     21.2979 / 32.3852   139.5730 / 30.0236  193.4423 / 18.0726
dcw_bank    25.0580 / 39.1395   76.8456 / 19.7228   102.6248 / 11.3636
dcw_walker  21.8354 / 37.0675   98.9728 / 21.3268   130.9771 / 12.1717
==========  ==================  ==================  ==================

These sessions time each level on its hand-off netlist and extraction
alone, with the project's constraints, so they differ from the sign-off
reports, which time the level with its own extraction flow. The manifests
mark the commit dirty, because the sign-off runs in that clone write
runs/signoff.csv and the checks write signoff/pending there.

1.1 GHz grade folder
====================

make handoff-f1100 ran in the checkout at commit bad716b (clean tree) on
the grade's layouts of run record dcw_top_f1100 grt-1, step 6, at 20:01 UTC
for about one minute, and passed with 50 files (1,558.9 MB). Each plain
file was read back with no error and no unmatched object, and its worst
slack equals that of the project's constraints in the same session. The
func figures, in ps:

================  ==================  ==================  ==================
Level             SS setup / hold     TT setup / hold     FF setup / hold
================  ==================  ==================  ==================
dcw_top_f1100     22.3850 / 43.8663   102.9321 / 26.0941  135.5441 / 16.9027
dcw_bank_f1100    10.1130 / 32.4522   58.1901 / 17.3338   84.3237 / 11.5312
dcw_walker_f1100  9.3988 / 33.4657    78.6131 / 18.8891   113.4211 / 10.8920
================  ==================  ==================  ==================
