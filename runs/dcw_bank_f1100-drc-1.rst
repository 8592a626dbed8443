.. ===========================================================================
.. dcw_bank_f1100-drc-1.rst : grid vias beside the tag SRAMs' signal pins
.. ===========================================================================

=====================================================
dcw_bank_f1100 drc-1: grid vias beside SRAM pins
=====================================================

Failing check
=============

The grade top's sign-off run on the layouts of commit c21a413 (run G) failed
its drc check on 22 M4.S.2 markers (M4 end-to-end spacing, at least 40 nm),
all at x 80.106 and 80.144 um and y 147.3 to 155.0 um, 0.768 um apart. The
bank's own sign-off passed, with its deck on 36 of the die's 121 windows.

Diagnosis
=========

u_bank0 stands at (22.464, 138.240) um, so the markers lie at x 57.642 to
57.680 um in the bank, at the left edge of the tag SRAM gen_way[2]
(placed at x 57.618, orientation N). The bank's GDS read there (a script in
the work folder, not committed) gives:

.. code-block:: text

   M4  signal wires into the SRAM's pins, ending at x 57.642 (pin 24 nm deep)
   M4  grid via VIA45_1_2_58_58 at x 57.680 to 57.784, same rows
   M5  VDD strap at x 57.672 to 57.792

The SRAM's supply rails run on M4 across the macro on the rows of its
signal pins, 48 nm in from the pin edge. With the grade's strap pitch of
4.32 um and the 1.0 GHz offset, strap 13 stands just inside the edge of the
two right-hand tag SRAMs, and its grid vias to the rails stand 38 nm from the
signal pins. At 5.4 um the nearest strap stands 2.8 um from that edge. The
router keeps no such distance to the grid's vias.

Fix
===

flow/scripts/macro_via_clear.tcl, set as the grade bank's hook before the
final report: each grid via whose M4 shape stands within 48 nm in x (and
the M4 line spacing of 24 nm in y) of an SRAM signal pin is taken out of
the routed database before the final files are written. Each rail keeps the
via of strap 14 over the same macro. Signal wiring, cells and extraction do
not change, and the bank's views came out byte for byte equal to those that
the top was laid out with. On the 1.0 GHz bank's routed database the script
finds no such via (it was run there once in a scratch session, and the
1.0 GHz configuration does not set it).

The final stage's log reads "Macro grid vias taken out beside SRAM signal
pins: 24.", all at x 57.680 um, 12 at each of gen_way[2] and gen_way[3].

Figures
=======

The bank's sign-off (make signoff-dcw_bank_f1100, 4 threads) gave SIGNOFF
PASS, with its drc on the same 36 windows as before:

==============================  ============  ============
Figure                          run G         drc-1
==============================  ============  ============
setup at SS                     +9.7          +9.7
hold                            +10.0         +10.0
drop VDD                        0.95%         1.27%
drop VSS                        1.30%         1.30%
==============================  ============  ============

The worst VDD drop moved to gen_way[3] (60.658, 29.184 um), between the
edge whose vias were taken out and strap 14, still within the level's 1.5%.
The top's drc, which runs on the whole die, is the check that covers the
SRAM edges (run record dcw_top_f1100 grt-1, step 6).
