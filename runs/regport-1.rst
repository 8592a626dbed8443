.. ===========================================================================
.. regport-1.rst : register port mend and its new layouts
.. ===========================================================================

=========================================================
regport-1: register port mend, tests and the new layouts
=========================================================

Failing tests
=============

Two behaviours of the register port broke the interface specification in
the base, ECO and metal ECO revisions and in the speed grade, which all use
the base walker and top. Neither showed in the testbench of release 1.2 or
1.3. The two runs that show them were added to the testbench at commit
0cfe432 and were run on the RTL of commit 57bb4d4 (that of both releases)
with the new testbench:

.. code-block:: text

   layout_order (6 failures)
   BENCH FAIL at 2224.250 ns: lane 0 id 10 (accepted in cycle 1748): status 2 data 0...,
     expected [status 0 address 0x54a00400004c0 (bank 3 set 4 half 0)]
   reset_regport (406 failures)
   BENCH FAIL at 21598.476 ns: PTR_HI write, reset of 2 cycles 1 cycles after the MMU
     answer: performed again, expected not performed again
     summary: PTR_HI performed again up to 86 cycles after the answer (2-cycle reset),
     8 (100-cycle); layout up to 96 / 18
   BENCH FAIL at 28563.348 ns: reg_ack fell while the request was still high

The other twelve runs passed on that RTL with the new testbench, and all
fourteen pass on the RTL of 0cfe432 (make bench; the random run also with
seeds 1, 2, 3, 11 and 29). The ECO and metal ECO benches pass with all
fifteen runs each, and eco_arb still fails on the revision before each.

Causes and fixes
================

A write of half 1 of a layout word took the layout SRAM in the first cycle
in which S1 to S4 moved. The requests that waited in S1 and in the request
skid register then read the new word, although they had been accepted long
before reg_req of the write rose. The store now sets the marks of a pointer
write at its decode and asks for the SRAM only once no mark is left
(specification, sections 2.2 and 3.2).

A core reset cleared the request synchronizer and the core side's
acknowledge. After the reset the core side saw the bus side's request, still
1 until the bus side sampled reg_req low, and performed again an access that
the master had already seen acknowledged. Both ends of the handshake are now
reset by rst_reg_n alone (specification, section 5.3): the bus side's
synchronized reset passes a second synchronizer on clk, the core side keeps
a finished flag across a core reset, its acknowledge to clk_reg comes from a
flop held at 0 while the core is in reset, and reg_ack, once raised, stays 1
until reg_req falls.

A review of the changed plan, by one reviewer who read only the
requirements and the changed sections, found eight faults in the first
version of the change (design review rows P1 to P8). The acknowledge
hold-back, the clk-side reset taken from the bus side's synchronized reset
and the text of interface sections 6.8, 7.1 and 7.3 came from it before the
commit.

The test measured where a core reset stops repeating an access, at the
ports and with no wait, at clk periods of 0.8 to 1.3 ns and with resets of 2
and 100 cycles. The figures went into interface section 7.1.

=============================== ============================== ============
Access                          Performed again if rst_n is    Either
                                first sampled low at the end
                                of
=============================== ============================== ============
PTR_HI write                    cycle a (MMU answer) or before \-
layout store (half 1)           cycle r + 2 or before          cycle r + 3
=============================== ============================== ============

Layouts
=======

The walker and top of both grades were laid out from the RTL of 0cfe432 in a
clone whose files other than the documents equal that commit, with 8 flow
threads (make final-dcw_walker gds-dcw_top final-dcw_walker_f1100
gds-dcw_top_f1100). The bank's layouts do not change. The flow's final
reports give the following figures, setup at SS and hold at FF in ps,
against the layouts of d88e847 (run record signoff-clean-9).

================ =============== =============== =============== ===============
Level            Setup before    Setup after     Hold before     Hold after
================ =============== =============== =============== ===============
dcw_walker       +12.9           +10.9           +13.3           +10.8
dcw_top          +8.3            +16.9           +17.5           +16.3
dcw_walker_f1100 +9.4            +7.2            +12.1           +13.3
dcw_top_f1100    +19.3           +19.4           +16.9           +16.0
================ =============== =============== =============== ===============

The standard-cell counts went from 10,967 to 11,196 (walker), 21,765 to
21,856 (top), 11,135 to 11,240 (grade walker) and 25,052 to 27,977 (grade
top). The grade top's repair after global routing started at -42.3 ps
(u_bank0/fill_data[360] and the clock gate enables of the fill path) and
added 5,625 buffers to meet it, where the layout of d88e847 started with
positive slack there. The grade walker's root level moved 12 buffers up and
took out no branch buffer, against 27 and 4 before.

The project's clock port check then read the 1.0 GHz walker's root gate to
its slowest port register in 106.0 ps at SS (min 90.7, mean 99.4), against
the budget of 100 and 89.4 ps on d88e847, at the walker and at u_walker in
the top alike. Its root level had replaced 3 builder buffers by 4 and moved
no pass-through buffer up (1 and 6 on d88e847), so the builder's tree had
changed shape with the placement, as on the grade walker before (run record
dcw_walker_f1100 root-1), which reads 87.2 ps on the same RTL with
CTS_ROOT_BRANCHES = collapse. Commit 4b20d67 sets it for the 1.0 GHz walker
too. Its root level then moved 12 buffers up, and the check reads 84.5 ps at
SS and 62.2 ps at FF. That walker reports +10.7 ps setup and +13.0 ps hold,
and the top built on it +23.3 ps and +16.3 ps.

The floorplan check then read the walker's starting utilization at 52.9%
(2,221 of 4,199 um2) against 54 +- 1.0, since synthesis maps the new RTL
into 125 fewer cells (8,750, with 504 fewer LVT and 226 more RVT cells) than
the release RTL (8,875, 53.2%). The outline and pins stay as fixed at RTL
freeze, and commit a3a4763 moves the core's north edge five rows down, from
65.88 to 64.53 um, which gives 54.0% (2,221 of 4,112 um2). That walker
reports +17.0 ps setup and +11.9 ps hold at 64.7% placed utilization, with
the same root level (84.5 ps at SS), and the top built on it +21.9 ps and
+17.1 ps.

Sign-off
========

The sign-off command ran on the walkers of this RTL in the same clone, with
4 threads each. Its figures are given in ps in the following table, hold at
FF.

========================== ============ ======= ====== ===== ========
Layout                     Verdict      Setup   Hold   Drop  Mutants
========================== ============ ======= ====== ===== ========
dcw_walker, first          SIGNOFF PASS +13.9   +9.3   0.55% 90%
dcw_walker, 4b20d67        SIGNOFF PASS +13.2   +12.8  0.55% 90%
dcw_walker, a3a4763        SIGNOFF FAIL +24.4   +10.2  0.55% 90%
dcw_walker_f1100           SIGNOFF PASS +10.9   +12.9  0.60% 90%
========================== ============ ======= ====== ===== ========

The run on the walker of a3a4763 failed on one item of its record check
alone, which compares each figure with runs/signoff.csv when a run does not
write it: "fail core_area_um2: 4111.6, recorded as 4199 (within 84)". The
recorded core is that of the release, so the item fails on the intended
change of the core. Every other check passed (27 of 28). The runs of make
signoff write the record with --record, so the next one records the new
core.

The project's checks ran in the same clone without the drop sums, which
need the tops' sign-off. make checks-f1100 passed in full: flat timing,
scan through all 13 chains, SLVT 7.2%, root gates (grade walker 87.2 ps at
SS), idle power 2.11%, reset four-state simulation and floorplan. On the
1.0 GHz layouts of a3a4763 make checks passed in full: utilization 54.0%,
flat timing +17.0 ps setup at SS and +11.9 ps hold at FF, SLVT 8.9%, root
gates (walker 84.5 ps at SS), idle power 1.71%, and the top's port
registers spread 17.2 ps at SS. The ECO and metal ECO layouts built on them
(make eco-layout eco-views gds-dcw_top_eco meco-layout meco-views
gds-dcw_top_meco) passed make checks-eco and checks-meco in full: flat setup
+9.7 and +11.4 ps at SS, hold +11.9 ps at FF, idle power 1.71%, both tops'
DEF and bank LEF equal to the base's, and no cell added or moved by the
metal ECO.

The base top of a3a4763 also ran the sign-off command's design, structure,
equiv, bench and crossings checks alone (--only), which all passed; the
crossings check took the new entry for the clk-side synchronizer of the bus
side's reset. A second such run of its rtl, coverage, mutants and gatesim
checks passed too: lines 99.5% and branches 99.5%, mutants 90% of all and
85% of control ones, as on d88e847. The top's layout checks, timing, power,
drop and drc were not run.

The grade's bank (unchanged) and top of 0cfe432 then ran the sign-off
command in the same clone, 4 and 8 threads side by side. dcw_bank_f1100
gave SIGNOFF PASS. The grade top failed its clocks check on port skew:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 5147 s
           fail port_skew/func/SS/clk: 0.048838 ns (at most 0.04545),
           u_fill.fill_data[12]$_DFFE_PP_/CLK at 0.3697, mean 0.3208;
           6 of 1634 port registers over

Size, structure, design, equiv, rtl, bench, coverage, crossings, gatesim,
placement, mutants, lvs, power, slack, parasitics, electrical, corners,
constrained, exceptions and sdc had passed by then. The run was stopped by
hand at that point, before its grid, ir, macros, drc, routing and levels
checks had ended. On d88e847 the same figure was 44.0 ps, with 1.5
ps of margin. The fill-data port registers at the top now sit 49 ps behind
the mean, on the layout whose repair after global routing added 5,625
buffers, so the grade top needs its port registers balanced again (the
skew step of its tree stage) before the clean run.

The routed pictures of the walker, the top and the grade's walker and top
in doc/images are of these layouts, and runs/excerpts/regport-1-final.txt
and runs/excerpts/regport-1-signoff.txt hold the heads of their final
timing reports and the verdict lines of the sign-off runs above.

Not run or not checked
======================

* The sign-off of the four tops of 0cfe432 and the project checks of its
  revisions have not run yet. No layout of 0cfe432 is signed off as a whole,
  and releases 1.2 and 1.3 keep both defects.
* The reset sweep runs with no traffic, so an access that waits for marked
  requests, for a stalled S2 or for a drain is not swept (row P1). A reset
  inside a low-half write, a CTRL write cut by a reset, a read cut by a reset
  (P4) and the two resets overlapping during an access (P2) are not run.
* The new runs were timed on the RTL only (reset_regport 2.5 s, 388,299
  cycles). Their time on the netlists shows in the sign-off bench.
