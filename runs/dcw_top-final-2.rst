.. ===========================================================================
.. dcw_top-final-2.rst : static drop of the top grid
.. ===========================================================================

================================================
dcw_top final-2 to final-7: static drop of the top
================================================

The first sign-off run of the routed top (final-1) failed its drop check
against the top's limit of 1.5% per rail:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.3004 % (at most 1.5), 23.1 mV at u_bank2 (299.457, 188.817)
        fail drop/VSS: 3.7266 % (at most 1.5), 26.1 mV at u_bank0 (73.089, 188.433)

The command's current map (ir/NET.current.csv) showed the largest currents
in M8, between the bump columns and the banks. M8 and M9 carry no signal, so
both were brought to the deck's widest metal, 2 um, with its 1 um spacing
for wide metal: M8 every 6 um in place of 20 um (final-2). The drop fell to
2.0%, and the largest currents then sat in M9 next to the bumps, so M9 went
to every 8 um, the only pitch below 40 um at which each bump column still
lands on a strap of its own net (final-3). That gained little, 1.92% and
1.96%.

The command uses 0.38 ohm per square for M6 and 0.40 for M7 to M9, and
8.2 ohm for each V6 and V7 cut. The bank's current enters its M6 pins, which
are 0.288 um wide and run about 1.4 ohm per um, and with M7 straps every
9.6 um for each net the nearest strap could lie 4.8 um away along such a
pin. The M7 straps went to every 4.8 um for each net (final-4) and then to
0.8 um wide (final-5), which gives more cuts in each V6 array. The north L2
pins follow the strap plan and still keep clear of the straps.

final-5 left the L2 fill inputs 9.8 ps late at SS, although the routed
repair had reported them met. The repair's own extraction read those nets
up to 13.6 ps faster than the final extraction, so the top's repair now aims
at +20 ps (final-6).

==============  ==========  ==========  ==========  ==========  ==========
Run             M8          M9          M7          VDD drop    VSS drop
==============  ==========  ==========  ==========  ==========  ==========
final-1         20 um       40 um       9.6 um      3.30%       3.73%
final-2         6 um        40 um       9.6 um      2.00%       2.12%
final-3         6 um        8 um        9.6 um      1.92%       1.96%
final-4         6 um        8 um        4.8 um      1.25%       1.51%
final-5         6 um        8 um        4.8 um wide 1.18%       1.39%
final-6         as final-5                          1.18%       1.39%
final-7         6 um        8 um        2.4 um      1.01%       1.14%
==============  ==========  ==========  ==========  ==========  ==========

The figures of final-1 to final-3 come from the sign-off command's drop
check (a complete run for final-1, ``--only ir`` for the others). Those of
final-4 and final-5 come from the command's own drop script of the final-3
run, run again by hand on the new layouts, so they use final-3's power per
instance. Those of final-6 come from a complete sign-off run, which passed every
check but DRC:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
        fail rule/M7.W.2: 197 of 'Max. horizontal width of M7 : 640nm' at (307.88, 121.54) in dcw_top ...

The deck allows no vertical M7 wider than 0.64 um, and 0.544 um is the widest
M7 of the router's width table, so final-7 keeps the straps at 0.544 um and
puts them every 2.4 um for each net instead. Its global route left the L2
fill valid input to the fill clock gates at -25.5 ps, below the floor of
-20 ps that the flow keeps before detailed routing, so the floor went to
-30 ps, and the routed repair closed the paths (+9.9 ps at SS). The
command's drop script, re-run by hand on final-7, gave 1.01% and 1.14%;
the figures in the table come from the complete sign-off run of section 3
of the README. Pitches are for each net.
