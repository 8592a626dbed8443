.. ===========================================================================
.. dcw_top_f1100-grt-1.rst : first closure of the 1.1 GHz top
.. ===========================================================================

==========================================================
dcw_top_f1100 grt-1: L2 wires, clock tree and fill enable
==========================================================

The 1.1 GHz top was built on the 1.0 GHz outline, pins and partition places,
with the grade's constraints of specification section 13 and the grade's
routed bank and walker. Each step below was built from the floorplan or the
clock tree stage to global route at 8 threads and judged there, since the
flow refuses detailed routing below -30 ps. The figures are the flow's own
(OCV derates and 30 ps setup uncertainty at SS). The class lists come from
a timing session on the saved global-route database of each step, with
every endpoint below 0 ps grouped by start and end.

1 First run and cause
=====================

The first run (commit 51fc963, no grade-specific placement) read -103.4 ps
at global route with a TNS of -6,217 ps. The failing classes:

=========  =====  ===========================================================
Worst ps   Ends   Class
=========  =====  ===========================================================
-102.7     86     l2_fill_valid to the enables of the fill register's clock
                  gates
-84.4      2      l2_fill_data to the fill register
-51.2      2      scan_in to u_bank0's scan inputs
-36.6      4      mmu_rsp_id to the walker
-34.6      2      bank scan outputs to scan_out
=========  =====  ===========================================================

The L2 pins stand on the north edge above banks 1 and 2, and the fill
register in the band under the bank row. No cell can stand over a bank, and
repair had put the repeaters of the L2 nets in the channels beside the
banks. l2_fill_data[370] went from its pin 50 um west along the north strip,
down the channel between banks 1 and 2 through ten BUFx6f at 14 um steps,
and back east to its register, 300 ps where the straight M7 wire over the
bank takes about 30. Its hold slack at FF was +123.7 ps, so the buffers were
not hold repair. The enable path had the same detour and then four levels
of buffers to 86 clock gates:

.. code-block:: text

                      550.0  988.0 ^ input external delay
     1    5.0   42.6   18.2 1006.2 ^ l2_fill_valid (in)
     1   14.7   32.3   28.2 1034.4 ^ input649/Y (BUFx6f_ASAP7_75t_SL)
     1   20.3   26.3   34.0 1068.4 ^ rebuffer13796/Y (BUFx12f_ASAP7_75t_SL)
     ...
                19.8    2.3 1232.7 ^ clockgate$_75/ENA (ICGx1_ASAP7_75t_R)
                30.7    1.4 1225.4 ^ clockgate$_75/CLK (ICGx1_ASAP7_75t_R)
                      -65.4 1130.0   library setup time
                             -102.7   slack (VIOLATED)

The clock gate also samples its enable about 120 ps before the register that
the port budget counts from: one gated branch (the gate and the buffer behind
it, some 70 ps) and 5% of the 420 ps RVT tree each way.

2 Steps
=======

Each step kept the ones before it.

====  ================================================================  ======  =======
Step  Change                                                            WNS     TNS
====  ================================================================  ======  =======
0     none (commit 51fc963)                                             -103.4  -6217.3
1     each L2 net gets a port buffer in the north strip and a drop      -78.5   -3866.2
      buffer at the top of the band under its pin, the wire between
      them kept from repair; the fill clock gates on l2_fill_valid
      take SLVT (setup 42 ps in place of 57)
2     clock tree of SLVT buffers (the list had to go in CTS_ARGS; a     -56.9   -2532.2
      first try with CTS_BUF_LIST alone built RVT again)
3     the fill clock gates take the edge through two BUFx4 SLVT, a      -21.4   -518.8
      partition clock pin over 30 ps late moves up the tree
3b    as 3 with three delay buffers                                     -8.7    -43.4
4     on the grade bank rebuilt with its 10 ps route margin, settings   -39.1   -1314.5
      of 3b
4b    as 4 with a hold margin of 10 ps in place of 15 (taken back)      -42.4   -1389.2
5     l2_fill_valid's enable tree planned, three delay buffers taken    -48.1   -600.4
      out
5b    as 5 with the three delay buffers again (commit b2dd516)          -9.5    -372.2
5c    as 5 with two delay buffers (commit c21a413)                      -15.6   -419.8
====  ================================================================  ======  =======

Step 3b routed at +3.5 ps setup at SS and +17.2 ps hold at FF, on the first
grade bank. That bank then failed sign-off by 0.6 ps (run record
dcw_bank_f1100-final-1), and on the bank rebuilt with its route margin the
same settings stopped at the route gate (step 4). There the worst class was
the walker's MMU outputs: two hold buffers that hold repair had put on each,
128 ps at SS, while the same path read +115.2 ps of hold at FF and +267.3 at
SS on that database, so the buffers answered a state of an earlier repair
and not a hold need of the routed top. A lower hold margin (4b) did not
help, and the fill register's inputs were then short of hold at SS by
28.5 ps behind the delayed gates. Step 4b was taken back.

In step 5 the enable tree is planned: the drop buffer of l2_fill_valid
(BUFx16f SLVT) drives one BUFx12f SLVT for each run of at most 20 loads
along x, at the run's middle, with the repair's 24 buffers taken out. Alone
it read -48.1 ps. The branch nets reach 128 ps of slew over runs that are
spread in y, which raised the gate's setup to 53.6 ps. With the three delay
buffers again (5b) the enable met at global route within the gate.

3 Result
========

Step 5b routed (commit b2dd516) at +10.8 ps setup at SS, +42.5 ps hold at
SS and +16.2 ps at FF in the flow's final report, with 25,007 cells, 16.7%
SLVT and no router marker. The project's flat timing of the grade (make
checks-flat FLAT_LEVEL=dcw_top_f1100, both netlists and the extraction of
each copy) read +1.3 ps setup at SS in func mode, +35.5 ps hold at SS and
+11.9 ps at FF on it. Its sign-off passed the slack check (36 of 36 items)
and failed the port skew of the clocks check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.054693 ns (at most 0.04545), u_fill.fill_data[507]$_DFFE_PP_/CLK
   at 0.46, mean 0.4053; 114 of 1633 port registers over

The fill register's flops are port registers, and the three delay buffers
put them 54.7 ps after the mean arrival against 5% of the period. That
sign-off run was stopped before its end, since the next layout replaced the
files under it. Step 5c keeps two delay buffers and routed at +12.5 ps
setup at SS, +43.2 ps hold at SS and +16.7 ps at FF. The project's clock
port check read the top's port registers at 373.4 to 435.9 ps at SS
(mean 403.1, spread 32.8 ps), and the flat timing +5.8 ps setup at SS,
+35.5 ps hold at SS and +11.9 ps at FF. The sign-off result of step 5c is
in section 5.

Counted from the final DEFs, with fillers, taps and partitions left out,
the top of release 1.2 (the clean-7 build) has 21,823 cells of its own, of
which 13,781 are buffers (BUF and HB cells, clock tree included). The
grade's has 25,065 and 15,892. The 568 planned L2 wires took their
repeaters out of the channels, but hold repair added more buffers than the
plan removed (593 in the tree stage and 535 at global route in step 5b).

4 What was not done
===================

- The scan, MMU and return buses were not planned by script. They met at
  global route in step 5b without it, and their repeaters are repair's.
- The enable tree's runs are formed along x only. A run that spreads in y
  gives the slow branch nets of step 5.
- The delayed fill gates shift the fill register 60 ps late, which the
  fill distribution into the banks pays for. Its slack was not listed
  separately in step 5b.
- The top's closure rests on the exact partition views: the same settings
  gave +3.5 ps routed on one bank and -39.1 ps at global route on the bank
  rebuilt with 10 ps more setup in hand. A change to either partition needs
  the top rebuilt and judged again.

5 Sign-off of step 5c
=====================

The sign-off command on the layout of commit c21a413 (started 16:54) passed
slack (setup +13.8 ps at SS, hold +16.1 ps at FF), clocks with the port
skew, power, LVS and every check that had ended when this record was
written, and failed drc:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3258 s
        fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (80.11, 151.93)
        in dcw_top, (80.11, 151.16) in dcw_top, (80.11, 152.69) in dcw_top and 19 more

The markers lie inside u_bank0 over a tag SRAM. The bank's own sign-off ran
its deck on 36 of its 121 windows and passed, so the grade's bank probably
carries them too, most likely from the 4.32 um strap pitch over the SRAM's
M4 pins. The cause was not confirmed and the markers stand in the pending
list. The run ended with SIGNOFF FAIL on drc and levels. The top's drop
read 1.05% on VDD and 1.15% on VSS, and make checks-ir-f1100 gave sums of
2.00% and 2.46% with the bank (at most 3%). The levels check failed because
the grade walker's GDS had been streamed again at 15:32 (its route stage
reran when the partition route repair hook changed) after the walker's
sign-off run of 15:16, so no walker run had judged that file.
The walker's sign-off was run again on its current GDS after the top's run
(18:10) and gave SIGNOFF PASS. The top's levels check has not been run
again since.

6 Step 6: new walker, bank GDS and channel clearing
====================================================

Three changes came after the sign-off of step 5c, with the top's settings
of step 5c otherwise unchanged:

* the grade walker's tree with every buffer below the second level moved up
  (run record dcw_walker_f1100 root-1), which changed its views;
* the grade bank's grid vias beside the tag SRAMs' signal pins taken out
  before its final files (run record dcw_bank_f1100 drc-1); its views came
  out byte for byte equal, so only its GDS changed;
* on the first layout with the new walker (global route not recorded,
  routed +21.2 ps setup at SS and +15.9 ps hold at FF in the flow) the
  project's floorplan check failed: legalisation had put three fill data
  registers into the channel between banks 2 and 3, at x 351.3 um and y 147
  to 154 um, where global placement had left them overlapping bank 2. A
  step before detailed placement (flow/scripts/channel_clear_top.tcl) now
  moves every cell other than a repeater out of the channels to below the
  strip under the bank row; its log reads "Cells other than repeaters moved
  out of the channels: 3.". The sign-off run started on the first layout
  was stopped, since the layout was to change.

The layout with all three, at 8 threads in the checkout:

==============================  ==============
Figure                          step 6
==============================  ==============
setup at SS, global route       +2.6
setup at SS, routed (flow)      +19.3
hold at FF, routed (flow)       +16.9
router markers                  0
standard cells                  25,052
flat timing, func SS setup      +12.0
flat timing, func SS hold       +35.9
flat timing, func FF hold       +12.2
channel contents                0 cells other than repeaters
u_walker root gate to port regs 86.6 ps at SS (budget 100)
==============================  ==============

The flat timing and clock port figures are from make checks-f1100 on these
layouts. The sign-off of this layout is that of the clean make signoff of
the release commit.

7 Sign-off of step 6
====================

The layout of step 6 was signed off in a clean clone (run record
signoff-clean-8): SIGNOFF PASS dcw_top_f1100 on commit 2dd3402, with setup
+13.5 ps at SS, hold +16.5 ps, drop 1.05% on VDD and 1.15% on VSS, and the
port registers of clk within 44.0 ps of their mean at SS against 45.5. Its
drc found no marker on the 245 windows that it drew, and its levels check
read PASS from both grade partitions. The run before it, on bad716b, failed
only on the two rows that the pending list then still held for drc and
levels.
