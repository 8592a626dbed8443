.. ===========================================================================
.. integration.rst : chip integration of the block and its views
.. ===========================================================================

===========================
Tekoa-DCW integration guide
===========================

Tekoa-DCW is the descriptor-set walker and four-bank descriptor cache of one
shader array, built in ASAP7 for a 1.0 GHz core clock. It is delivered as one
hard block, dcw_top, which holds one walker partition (dcw_walker, instance
u_walker) and four bank partitions (dcw_bank, instances u_bank0 to u_bank3).
The GPU carries 48 copies. The block ships in three revisions, base, ECO and
metal ECO, which differ only in the port arbitration of each bank. Every figure below
names the run that produced it, and the runs are listed in section 10.

1 Block
=======

1.1 Levels
----------

The three levels of the block are given in the following table. Outlines are
those of the routed layouts (L1 to L3).

========== ================== ======================= ============= ======================
Level      Instances          Outline                 Routing       SRAMs per instance
========== ================== ======================= ============= ======================
dcw_top    1                  486.0 x 243.0 um        M2 to M7      none of its own
dcw_bank   u_bank0 to u_bank3 101.295 x 101.295 um    M1 to M6      4 x fakeram_32x46,
                                                                    2 x fakeram_256x128
dcw_walker u_walker           67.005 x 67.005 um      M1 to M6      2 x fakeram7_128x64
========== ================== ======================= ============= ======================

The banks stand in a row along the north edge of the top and the walker on
its south edge. M8 and M9 carry power only. The floorplan is derived in the
Tekoa-DCW Specification, section 6.

1.2 Pins
--------

The signal pins of the top lie on the edges given in the following table. The
counts and layers are those of the routed top (L3).

===== ====== ===== ===================================================
Edge  Layer  Pins  Ports
===== ====== ===== ===================================================
south M5     1,146 ``seq_req_``, ``desc_ret_``, clk, rst_n
north M7     568   ``l2_req_``, ``l2_fill_``, above u_bank1 and u_bank2
west  M6     103   ``mmu_req_``, ``mmu_rsp_``
east  M6     108   ``reg_``, clk_reg, rst_reg_n, ``scan_``
===== ====== ===== ===================================================

The bank has its 902 signal pins on M5 along its south edge, and the walker
its 491 signal pins on M4 and M5. Both are connected inside the top only.

2 Ports and budgets
===================

2.1 Top ports
-------------

Every port and its function is listed in the Tekoa-DCW Interface
Specification, section 1. A budget is a port delay counted from the mean
clock arrival at the port registers. An input budget is the time used outside
the block before the pin, and an output budget the time needed outside after
the pin. The constraints set the minimum delay of every port to 0 and take the
reference pin with the procedure that the sign-off command provides, which picks
the register of the port's clock whose arrival lies nearest the mean. The
budgets of the top in func mode are given in the following table.

============================================== ==== ======= =========
Ports                                          Dir  Clock   Budget
============================================== ==== ======= =========
``seq_req_`` (valid, id, bind, set, binding,   in   clk     400 ps
mask, index)
seq_req_ready                                  out  clk     450 ps
``desc_ret_`` (valid, id, status, data)        out  clk     450 ps
mmu_req_ready, ``mmu_rsp_`` except ready       in   clk     500 ps
``mmu_req_`` except ready, mmu_rsp_ready       out  clk     500 ps
l2_req_credit, ``l2_fill_``                    in   clk     550 ps
``l2_req_`` (valid, id, addr)                  out  clk     500 ps
scan_en, scan_in[11:0]                         in   clk     450 ps
scan_out[11:0]                                 out  clk     450 ps
reg_req, reg_we, reg_addr, reg_wdata,          in   clk_reg 9,000 ps
scan_in[12]
reg_ack, reg_rdata, scan_out[12]               out  clk_reg 9,000 ps
============================================== ==== ======= =========

The register port and the scan ports have 45% of their clock's period. In
shift mode every port has 45% of the 10 ns period (4,500 ps), counted from
clk_reg for the register port, rst_reg_n and chain 12 and from clk for all
others. The resets are constrained as given in section 3.2. Every input is
driven by BUFx2_ASAP7_75t_R and every output drives 5 fF. The sign-off runs
S1 to S3 found every port budget met in both modes.

2.2 Partition port budgets
--------------------------

The budgets of the partitions are derived from those of the top. For a port
that continues to a top port, the top's wire and logic between the two pins
are added to the top's budget. For a port between two partitions, or between
a partition and a top register, the period is shared, and each partition
keeps at least 250 ps inside. The func budgets are given in the following
table. The reasoning behind each share is given in the Tekoa-DCW
Specification, sections 9.2 and 9.3.

========= ===================================== ======= ======== ====== ==========================================
Partition Ports                                 In (ps) Out (ps) Inside Derivation
========= ===================================== ======= ======== ====== ==========================================
walker    ``seq_req_`` inputs                   450              550    top 400 ps and 50 ps of top wire
walker    seq_req_ready                                 500      500    top 450 ps and 50 ps of top wire
walker    ``mmu_`` inputs and outputs           600     600      400    top 500 ps and about 100 ps for 150 um of
                                                                        top wire (estimate)
walker    ``lane_`` outputs                             750      250    path S5, the walker keeps 250 ps
walker    lane_grant                            550              450    round trip through the top's arbitration
walker    ``cfg_`` inputs, wake                 650              350    top flops and logic across the band
walker    cfg_ack, cfg_rdata, flush_req                 750      250    into top flops
walker    bank_busy, ans_late, rst_n            600              400    from top flops and the reset synchronizer
bank      ``lookup_`` inputs                    750              250    path S5, the bank keeps 250 ps
bank      lookup_ready, lookup_busy, ``ret_``,          750      250    the bank keeps 250 ps from clock to pin
          ``miss_``, ret_late
bank      ret_grant, miss_grant                 650              350    round trip through the return crossbar
                                                                        or the L2 arbiter
bank      ``fill_``, wake                       650              350    fill register of the top and the 512-bit
                                                                        bus along the bank row
bank      flush, rst_n                          600              400    from a top flop and the reset synchronizer
both      scan_en, ``scan_in``, ``scan_out``    450     450      550    as the top's scan ports
========= ===================================== ======= ======== ====== ==========================================

In shift mode every port of a partition has 45% of the 10 ns period. The
budgets stand in the sign-off configurations of the partitions and were met
in S1 and S2.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other and are given in the following
table. Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Every
cell and net carries a 5% OCV derate, early and late.

======= ========== ========== ======================================================
Clock   Func       Shift      Logic
======= ========== ========== ======================================================
clk     1.0 ns     10 ns      walker, banks, crossbars, L2 arbiter, fill register,
                              core side of the register port, chains 0 to 11
clk_reg 20 ns      10 ns      bus side of the register port, chain 12
======= ========== ========== ======================================================

The constraints set no clock latency. Budgets count from the clock arrival at
the port registers, which the routed trees give. The mean arrival of clk at
its sinks, measured from the clock pin of each level, is given in the
following table.

========== ============ ============ =========== =========== ====
Level      Mean, SS     Mean, FF     Spread, SS  Spread, FF  Run
========== ============ ============ =========== =========== ====
dcw_top    428.5 ps     238.0 ps     40.0 ps     27.2 ps     L3
dcw_bank   172.9 ps     107.7 ps     47.3 ps     30.6 ps     L1
dcw_walker 165.2 ps     98.5 ps      58.7 ps     39.9 ps     L2
========== ============ ============ =========== =========== ====

The top's tree delays each partition's clock pin by one buffer where the
pin's arrival plus the midpoint of the partition view's insertion delay lies
more than half a buffer before the mean of the top's own registers at SS,
so that flat timing and the top's own timing count their port budgets from
nearly the same mean arrival.

The clock port check (C) gives the arrival of clk_reg at the top's 80 port
registers on that clock: mean 236.9 ps at SS and 132.0 ps at FF. The only
paths between the clocks belong to the register port. Its request and
acknowledge pass two-stage synchronizers while address, data and read data are
held stable, so each crossing is bounded to 1,000 ps without clock latency and
has no hold check. The clk_reg period must be at least three clk periods
(Tekoa-DCW Specification, section 5.3).

3.2 Resets
----------

Both resets are active low and may be asserted at any time. Each passes a
two-stage synchronizer in the top, as given in the following table, whose
flops run on the ungated clock and are not on a scan chain.

========= ======= ====================== ============== ===========================
Reset     Clock   Synchronizer           Minimum pulse  Reaches
========= ======= ====================== ============== ===========================
rst_n     clk     u_core_reset_sync      2 clk cycles   top logic two edges after it
                                                        is sampled low, and each
                                                        partition one edge later
rst_reg_n clk_reg u_reg_reset_sync       2 clk_reg      bus side of the register
                                         cycles         port and the acknowledge
                                                        synchronizer
========= ======= ====================== ============== ===========================

Each partition registers its rst_n once more before use. In func mode the
reset ports are bounded to 1,000 ps without clock latency and have no hold
check, because their only loads are the synchronizers. In shift mode both are
held at 1 by case analysis. The outcome of each reset at the ports is given
in the Tekoa-DCW Interface Specification, section 7.

4 Modes
=======

The block has two modes, each with its own constraints. In func mode scan_en
is held at 0 by case analysis, so scan flops take their functional input and
every clock gate follows its enable. In shift mode scan_en is held at 1, so
scan flops take their scan input and every clock gate is held open. Both
clocks then run at 100 MHz, and at the top rst_n and rst_reg_n are held at 1
by case analysis. The partition views are written with scan_en left free, so
that both modes can be timed on them.

5 Scan chains
=============

The block has 13 scan chains. Chain i runs from scan_in[i] to scan_out[i], and
no chain mixes the two clocks. The chains are stitched by location after the
first global placement of each level, spare flops included, each in a chain
of its own clock. The chains are given in the following table, with the
lengths written by the placements of the layouts of L1 to L3.

======= ==================== ======= ===== =========
Chains  Level                Clock   Flops Inverted
======= ==================== ======= ===== =========
0, 2,   u_bank0 to u_bank3,  clk     1,982 no
4, 6    chain 0 of each
1, 3,   u_bank0 to u_bank3,  clk     1,982 no
5, 7    chain 1 of each
8, 9    u_walker             clk     1,462 no
10      top core logic       clk     952   no
11      top core logic       clk     952   no
12      top clk_reg logic    clk_reg 82    no
======= ==================== ======= ===== =========

In the ECO and metal ECO revisions chain 1 of each bank (chains 1, 3, 5 and
7) holds the three age flops of the port arbiter and the spare flop of the
ECO's group as well, 1,986 flops in all, and still shifts its pattern
unchanged.

Every scan flop shifts the inverse of its scan input, so a chain of odd
length delivers the complement of what was shifted in. The scan shift check
(make checks-scan) passed every chain at each level on these layouts (C). The
chain order is written beside each placed layout as scan_chains.txt and is not
part of the hand-off folder.

6 Power
=======

6.1 Supply pins
---------------

Every level has one supply, VDD, and one ground, VSS, on the layers given in
the following table. There are no power domains and no switches.

========== ====== ============================================================
Level      Layer  Form
========== ====== ============================================================
dcw_top    M9     straps of the M8 and M9 mesh, 2 um wide, every 8 um for
                  each net, fed from bump sites at a pitch of 40 um for each
                  rail
dcw_bank   M6     pins of the partition straps, met by the top's M7 drops
dcw_walker M6     pins of the partition straps, met by the top's M7 drops
========== ====== ============================================================

6.2 Static IR drop
------------------

The drop inside a partition adds to the drop of the top at its pins, so the
limit of 3% per rail is shared out as 1.5% for the top and 1.5% for each
partition (Tekoa-DCW Specification, section 7). The sum of the top
and its worst partition is checked against 3%. The recorded figures are given
in the following table. They were taken at the power of the sustained
workload, with the SRAM powers that the specification assumes.

=================== ========= =========== =========== =====
Level               Limit     VDD         VSS         Run
=================== ========= =========== =========== =====
dcw_top             1.5%      1.02%       1.15%       S3
ECO top             1.5%      1.02%       1.15%       S5
metal ECO top       1.5%      1.02%       1.15%       S7
dcw_bank            1.5%      1.41%       1.36%       S1
dcw_walker          1.5%      0.52%       0.55%       S2
ECO bank            1.5%      1.41%       1.36%       S4
metal ECO bank      1.5%      1.41%       1.36%       S6
top and bank        3%        2.43%       2.51%       C
ECO top and bank    3%        2.43%       2.51%       C
metal ECO, the same 3%        2.43%       2.51%       C
=================== ========= =========== =========== =====

The sum adds the bank, which is the worse partition. The power of the
workload at TT recorded by the sign-off runs is 172.0 mW for the whole block
(S3), 38.0 mW for one bank (S1) and 11.8 mW for the walker (S2).

7 Revisions
===========

7.1 Base and ECO
----------------

In the base revision a waiting fill always takes the lookup input of its bank.
In the ECO revision a lookup wins unless the fill at the head of the bank's
fill order has waited four cycles or no fill-buffer entry will be free after
the cycle. The change waits for the L2 owner's approval of a four-cycle hold
on fills, so both revisions ship, with the metal ECO revision of section 7.4
for the later eight-cycle hold. The base and ECO revisions are compared in
the following table.

==================== ========================== =================================
Item                 Base                       ECO
==================== ========================== =================================
Bank port arbiter    fill first                 lookup first, 3-bit age counter
                                                per bank (about 40 gates and 3
                                                flops)
Fill on l2_fill in f holds the input in f+3     holds it in f+7 and f+8 with a
                     and f+4                    free entry
Hit latency          11 cycles                  11 cycles
Ports, outline, pins as built                   frozen, unchanged
and macros
Clock tree and grid  as built                   frozen, three flops added on an
                                                existing leaf
Walker and top       as built                   the base's, with the ECO bank
                                                merged into the top's GDS
==================== ========================== =================================

The exact arbitration of the ECO revision, with the cycles of fills queued
behind one another, is given in the Tekoa-DCW Specification, section 12. Its three new flops join an existing leaf of the
bank clock and the nearest scan chain of the bank, so one chain of each bank
grows by three flops.

7.2 Make targets
----------------

Each revision is built from a clean checkout with the targets given in the
following table.

====================== ============================================================
Target                 Builds
====================== ============================================================
make final-dcw_bank    routed base bank, its database, netlist, extraction and GDS
make final-dcw_walker  routed walker, the same files
make views-dcw_bank    LEF and Liberty at SS, TT and FF of the routed bank
make views-dcw_walker  LEF and Liberty at SS, TT and FF of the routed walker
make gds-dcw_top       routed top with the partitions' GDS merged
make eco-src           the ECO revision's RTL and testbench, patched onto a copy
make eco-bench         the twelve testbench runs and eco_arb on that copy
make eco-layout        the ECO stage on the routed base bank, to GDS
make eco-views         LEF and Liberty at SS, TT and FF of the ECO bank
make gds-dcw_top_eco   the base top's layout with the ECO bank's GDS merged
make checks-eco        the project's checks on the ECO revision
make meco-src          the metal ECO revision's RTL and testbench, patched onto a
                       copy of the ECO revision's
make meco-bench        the twelve testbench runs and eco_arb at eight cycles
make meco-layout       the metal ECO stage on the routed ECO bank, to GDS
make meco-views        LEF and Liberty at SS, TT and FF of the metal ECO bank
make gds-dcw_top_meco  the base top's layout with the metal ECO bank's GDS merged
make checks-meco       the project's checks on the metal ECO revision
make signoff           the three revisions rebuilt, signed off and checked
make handoff-base      the hand-off folder of the base revision (section 8)
make handoff-eco       the hand-off folder of the ECO revision
make handoff-meco      the hand-off folder of the metal ECO revision
make handoff           the three folders
====================== ============================================================

The hand-off targets only read the routed layouts. They never start the
layout flow, and they stop with the list of missing files when a layout has
not been built.

7.3 State of the ECO revision
-----------------------------

The ECO stage adds 38 cells to the routed base bank, 27 of logic and a
spare group of 11, and 15 hold buffers, removes the arbiter's two old gates,
resizes six cells (the inverter on fill_wins among them, in place) and moves
none, 53 added or moved against the limit of 200. The figures of the ECO
revision are given in the following table, from runs S4, S5 and C.

================================ ============================================
Figure                           ECO revision
================================ ============================================
sign-off, ECO bank               SIGNOFF PASS, setup +16.3 ps SS, hold
                                 +13.1 ps FF (S4)
sign-off, ECO top                SIGNOFF PASS, setup +24.2 ps SS, hold
                                 +16.5 ps FF (S5)
worst path at SS, ECO stage      +9.7 ps, through the S8 allocation and
                                 fill_wins
router markers and DRC           0 and 0 in the ECO bank
static drop, ECO bank            1.41% (S4)
flat timing                      setup +9.7 ps SS, hold +18.6 ps SS and
                                 +11.9 ps FF (C)
idle power                       1.71% of the workload's at TT (C)
hit throughput and latency       4 descriptors per cycle, 11 cycles
================================ ============================================

The ECO changes the bank partition alone, and its frozen items are those
of the ECO bank's sign-off configuration. The ECO top takes no change of its
own, so its configuration has no [frozen] table. Its layout files are the
base top's, copied by make, and make check-eco-top-frozen shows that its
DEF and the bank LEF equal the base's byte for byte.

The ECO revision keeps every port and budget of sections 2 to 6, because its
outline, pins and clock tree are frozen.

7.4 Metal ECO revision
----------------------

The metal ECO revision takes the L2 owner's later approval of an eight-cycle
hold on fills. It is the ECO revision with the age of the bank's port
arbiter grown to four bits, and a fill with a free entry wins after eight
cycles rather than four. It differs from the other two as given in the
following table.

==================== ================================== ==================================
Item                 ECO                                Metal ECO
==================== ================================== ==================================
Fill on l2_fill in f holds the input in f+7 and f+8     holds it in f+11 and f+12 with a
                     with a free entry                  free entry
Clear window of a    f+2 to f+5                         f+2 to f+9
waiting fill
Layout change        cells added on the routed base     wires and vias only, on the routed
                     bank, at most 200                  ECO bank, no cell added, removed,
                                                        resized or moved
New logic            27 cells and a spare group of 11   six cells of that spare group
                     beside the age logic               rewired, one of them the fourth age
                                                        flop
Frozen against       the base bank                      the ECO bank: base layers with fill,
                                                        ports, pins, pin order, outline and
                                                        clock tree
Walker and top       the base's, with the ECO bank      the base's, with the metal ECO bank
                     merged into the top's GDS          merged into the top's GDS
==================== ================================== ==================================

The exact cycles are given in the interface specification, sections 2.4,
4.2, 6.3 and 6.6, and the change cell by cell in the Tekoa-DCW
Specification, section 12.6. The fourth age flop was a spare flop of the ECO
revision, already on the age flops' clock leaf and in chain 1 of each bank,
so the chains are those of the ECO revision. Hit latency, ports, budgets,
outline, pins, clock tree and grid are those of the ECO revision.

7.5 State of the metal ECO revision
-----------------------------------

The metal ECO stage rewires six spares of the ECO's group beside the age
logic and reroutes 11 nets, and the two DEFs give 0 cells added, removed,
resized or moved and no fill changed. The figures are given in the following
table, from runs S6, S7 and C.

================================ ============================================
Figure                           Metal ECO revision
================================ ============================================
sign-off, metal ECO bank         SIGNOFF PASS, setup +16.3 ps SS, hold
                                 +13.1 ps FF, frozen items passed (S6)
sign-off, metal ECO top          SIGNOFF PASS, setup +24.2 ps SS, hold
                                 +16.5 ps FF (S7)
worst path at SS, metal ECO      +11.4 ps, through the S8 allocation and
stage                            fill_wins
static drop, metal ECO bank      1.41% (S6)
flat timing                      setup +11.4 ps SS, hold +18.6 ps SS and
                                 +11.9 ps FF (C)
idle power                       1.71% of the workload's at TT (C)
hit throughput and latency       4 descriptors per cycle, 11 cycles
================================ ============================================

The metal ECO top takes no change of its own either. make
check-meco-top-frozen shows that its DEF and the bank LEF equal the base's
byte for byte, so the metal ECO bank keeps the ECO bank's pins and abstract.

7.6 Spare cells
---------------

Every level holds groups of spare cells for later metal-only changes, on a
grid of 20 um in the partitions and 30 um at the top, and the ECO revision
adds a group of 11 SLVT cells beside the age logic of each bank. Their
inputs are tied low, their outputs unloaded, and each spare flop is a link
of the scan chain of its clock. The groups are listed in the Tekoa-DCW
Specification, section 12.5, and each hand-off folder lists every spare
cell with its place (section 8).

7.7 Speed grade at 1.1 GHz
--------------------------

The speed grade is the base revision closed at 1.1 GHz (clk period 0.909
ns) as three levels of its own, dcw_bank_f1100, dcw_walker_f1100 and
dcw_top_f1100. It has the base revision's RTL, cycles, ports, pins,
outlines, partition places, scan chains and modes, and it takes the place of
the 1.0 GHz block in a GPU whose core clock runs at 1.1 GHz. The ECO and
metal ECO revisions are not built at 1.1 GHz. The grade's bank took the ECO
stage in a trial with +6.5 ps at SS in the layout flow's report, but that
trial is not signed off, so the grade takes a later ECO only after its own
sign-off. The grade differs from the 1.0 GHz block in the points of the
following table (Tekoa-DCW Specification, section 13).

===================== =================================== ===================================
Item                  1.0 GHz                             1.1 GHz grade
===================== =================================== ===================================
clk                   1.0 ns func, 10 ns shift            0.909 ns func, 10 ns shift
Top port delays       interface specification, in ps      the same ps
Register port, scan   45% of the period                   45% of the period (scan 409 ps)
Maximum delays        1.0 ns                              0.909 ns
Partition budgets     section 2.2                         the same fractions of 0.909 ns,
                                                          sequencer and MMU ports as at 1.0
                                                          GHz (450, 500 and 600 ps)
Mean clock arrival    top registers 428.5 ps at SS (the   316.9 ps at SS (the same report),
                      flow's final report)                port registers at most 40.5 ps
                                                          after their mean (sign-off's port
                                                          skew)
Root gate, walker     84.5 ps at SS                       87.2 ps at SS, the walker's root
                                                          level collapsed to two buffers
Workload power        172.0 mW                            189.6 mW
Bank straps           M5 and M6 every 5.4 um              every 4.32 um
Bank drop             1.41% VDD, 1.36% VSS                1.27% VDD, 1.30% VSS
Walker drop           0.52% VDD, 0.55% VSS                0.57% VDD, 0.60% VSS
===================== =================================== ===================================

The fill register of the grade's top takes the clock later than the top's
other port registers, through one or two delay buffers ahead of each of its
clock gates: as many as keep the gate's latest register within 36 ps of the
port registers' mean arrival at SS. Its flops are port registers of the L2
fill inputs, and the hold budget of l2_fill_* (minimum input delay 0)
counts from the mean arrival.

8 Hand-off folder
=================

make handoff-base, make handoff-eco and make handoff-meco each write one
folder, build/handoff/base, build/handoff/eco and build/handoff/meco, from
the routed databases. Its content is given in the following table.

========= ========================================= ==========================================
Folder    Files                                     Source
========= ========================================= ==========================================
gds       dcw_top.gds, dcw_bank.gds, dcw_walker.gds GDS of each level, the partitions merged
                                                    into the top's
lef       dcw_bank.lef, dcw_walker.lef              abstract of each routed partition
lib       dcw_bank_SS.lib to dcw_walker_FF.lib      timing model of each routed partition at
                                                    SS, TT and FF
verilog   dcw_top.v, dcw_bank.v, dcw_walker.v       netlist of each routed level, fill and
                                                    tap cells left out
odb       dcw_top.odb, dcw_bank.odb, dcw_walker.odb routed database of each level, from the
                                                    final folder of its netlist
def       dcw_top.def, dcw_bank.def, dcw_walker.def the same layouts in DEF
spef      dcw_top_SS.spef to dcw_walker_FF.spef     extraction of each level at SS, TT and FF
sdc       dcw_top_SS.func.sdc to                    plain constraints of each level in each
          dcw_walker_FF.shift.sdc                   mode at SS, TT and FF
spares    dcw_top.csv, dcw_bank.csv, dcw_walker.csv every spare cell of each level with its
                                                    cell, place, orientation and whether it
                                                    is free or used
(top)     MANIFEST.csv                              path, size, SHA-256 and source commit of
                                                    every file
========= ========================================= ==========================================

In the ECO folder the bank's GDS, LEF, Liberty, netlist, database and
extraction come from the ECO bank, and the top's GDS holds the ECO bank. The
metal ECO folder takes the same files from the metal ECO bank, and its bank
spare list marks the six spares that the metal ECO used. A spare counts as
free while it is still on its group's tie net. The
walker's files and the top's netlist, database and extraction are those of
the base revision. The
commit in the manifest is that of the checkout that wrote the folder, marked
dirty when the checkout held uncommitted changes.

Note the following when the files are used:

* The SRAM cells in the GDS are empty. The kit provides abstracts only, so the
  SRAM layouts must be merged by the chip before DRC and LVS.
* The SPEF files are extracted from the final database in one session per
  corner, with the rules and layer values of the layout flow's final stage.
  The kit's extraction rules hold a single model, so the three files of a
  level give every net the same capacitance, and the resistances differ only
  in one or two nets per level, by less than 0.01%. The FF file of each level
  is identical to the final stage's own extraction (H).
* The partition views are written from the func constraints without their
  driving cells, on the routed clock tree, so the clock pins carry the
  insertion delay of section 3.1. Each corner's Liberty view is written in
  a timer session of its own that loads that corner's libraries alone, so
  that the FF view holds the fast corner's clock-to-output and hides no
  hold miss at the top. In the clean run of release 1.1 (44462f6, the run
  record signoff clean-5), the first table entry of the clock-to-output arc
  reads 239.4, 173.9 and 138.1 ps at SS, TT and FF for the walker's
  cfg_ack, and 280.3, 205.2 and 164.6 ps for the bank's lookup_busy.
* The SDC files are plain SDC and source no procedure. The project's
  constraints take the reference pin of each port budget from the routed
  clock tree, as the register whose clock arrival lies nearest the mean.
  Each file was written by the router's timer from the level's final
  database and the hand-off extraction of its corner, after those
  constraints were read, so it holds the clocks, propagated, and every port
  delay with its -reference_pin as a named register clock pin. The register
  differs at each corner, so each corner has a file of its own, to be used
  with the libraries and SPEF of that corner.
* Each SDC file was read back in a fresh timing session on the folder's
  netlist and SPEF, with no sign-off procedure loaded. The read gave no
  warning or error, and the worst setup and hold slack equal those of the
  project's constraints in the same session (runs/handoff-1.rst). Another
  timer may pick another reference register where it reads the project's
  own constraints, so its figures can differ by a fraction of a picosecond
  at the ports. The plain files remove that difference.
* The top's netlist instantiates dcw_bank and dcw_walker, whose netlists are
  in the same folder.

9 Estimates and open items
==========================

9.1 Estimates
-------------

The SRAMs of the kit have a typical Liberty view only. Their arcs carry a 10%
derate each way at SS and FF, so every timing figure of a path through an
SRAM is an estimate. This covers the slack of S1 to S3 and the flat timing of
C, and the arcs of the partition Liberty views that pass an SRAM. The IR drops
and the power of the workload rest on the assumed SRAM powers of the Tekoa-DCW
Specification, section 7 (8 mW per fakeram_256x128, 3 mW per fakeram7_128x64,
2 mW per fakeram_32x46), and are estimates as well. The 100 ps of top wire in
the MMU budgets of the walker is an estimate at 0.65 ps per um.

9.2 Open items
--------------

The register port change (commit 7b6c85d) is signed off at every level of
the three revisions and of the speed grade: each of the ten levels reached
SIGNOFF PASS in one clone of that commit, on the layouts of its clean make
signoff, and every project check passed, the walker's root gate within its
budget (84.5 ps at SS) and the static drop sums among them. The metal ECO
top and the drop sums ran after the make signoff in the same clone, so no
single make signoff ended at all ten levels, and release 1.3 is not called
signed off.

The testbench runs no core reset during an access that waits (for marked
requests, a stalled S2 or a drain), no overlap of the two resets during an
access and no core reset during a read (Tekoa-DCW design review, rows P1,
P2 and P4).

The walker's first tree levels below its root gate are built by script, and
a change to the tree below them can still move the figure, so the clock port
check must be read again after any change to the walker.

10 Runs
=======

The figures of this guide come from the clean make signoff of commit
7b6c85d with an empty build folder (run record signoff clean-10), and
those of the metal ECO top, the drop sums and the hand-off from the runs
that followed it in the same clone. The runs are named in the following
table.

==== ======================================================================
Run  Command and layout
==== ======================================================================
L1   make final-dcw_bank and views-dcw_bank, routed bank and its report
L2   make final-dcw_walker and views-dcw_walker, routed walker
L3   make gds-dcw_top, routed top with the partitions merged
S1   signoff run signoff/dcw_bank.toml --record on L1
S2   signoff run signoff/dcw_walker.toml --record on L2
S3   signoff run signoff/dcw_top.toml --record on L3
S4   signoff run signoff/dcw_bank_eco.toml --record on the ECO bank
S5   signoff run signoff/dcw_top_eco.toml --record on the ECO top
S6   signoff run signoff/dcw_bank_meco.toml --record on the metal ECO bank
S7   signoff run signoff/dcw_top_meco.toml --record on the metal ECO top
C    make checks, checks-eco and checks-meco on these layouts, then make
     checks-ir, checks-ir-eco and checks-ir-meco on the tops' reports
H    make handoff in the same clone on these layouts, with the plain SDC
     read back
==== ======================================================================
