.. ===========================================================================
.. dcw_walker-cts-3.rst : walker gating threshold and root gate
.. ===========================================================================

==================================================
dcw_walker cts-3: gating threshold of the walker
==================================================

The record dcw_walker-cts-2 left the walker's root gate 120.1 ps at SS from
its slowest port register, against the budget of about 100 ps in section 9.4
of the specification, and named the cause: synthesis gave every enable of at
least four bits its own ICGx1 gates, 504 of them for 2,857 flops, so every
port register sat two buffer levels and a gate below the root gate. This
attempt changes the walker's gating in synthesis alone. The bank keeps the
gating of its netlist, and its layout, views and ECO start are as before.

1 Register groups and plan
==========================

The walker's 2,915 flops were grouped by enable from the synthesized netlist
of the frozen RTL (its register record and the ENA net of each gate), and
its 563 port registers were found as the clock port check finds them (the
registers behind the inputs and in front of the outputs). There are 47
enables. None mixes port registers with core registers, which made the split
below possible without any RTL change. The table gives the groups.

=======================================  =======  =====  ==========  =====  ========  ========
Registers                                Enables  Flops  Port flops  Plan   Gates 64  Gates 16
=======================================  =======  =====  ==========  =====  ========  ========
pointer entry, pbase and gen             16       800    0           gate   16        64
pointer entry, vbase                     16       704    0           gate   16        48
resolve check, select and sum stages     3        542    0           gate   10        35
lane skid registers                      1        210    0           gate   4         14
staged layout and staged vbase words     2        59     0           gate   2         4
lane registers, address and fields       2        206    206         mux    0         0
request and request skid registers       2        164    164         mux    0         0
MMU request and response registers       2        95     95          mux    0         0
cfg_rdata, command data and address      3        77     77          mux    0         0
root gate only or ungated                \-       58     21          \-     \-        \-
=======================================  =======  =====  ==========  =====  ========  ========

The port registers keep their enable multiplexers (the synthesis script
leaves them out of its gating), so that they hang on the root gate's
tree with no inferred gate between. The multiplexer adds some 20 ps at SS, and every input keeps at
least 320 ps of the cycle after its input delay (the register inputs, at
650 ps). Every other enable keeps a gate, with at least 8 bits behind one.
The gates columns give the count with at most 64 and at most 16 flops
behind one gate.

Before the runs, two thresholds were worked out from the table:

==============================  ======  ======================  =================
Setting                         Gates   Flops behind a gate     Expected tree
==============================  ======  ======================  =================
4 bits or more (43decee)        504     5 to 6                  gate needs a leaf
8 bits or more, 64 a gate       48      27 to 62, mean 48.2     tree behind gate
8 bits or more, 16 a gate       165     up to 16, mean 14.0     gate drives alone
==============================  ======  ======================  =================

Synthesis gave 48 gates with 598 flops on the root gate alone at 64 flops
a gate, and 165 gates at 16, as planned.

2 Runs
======

Each trial was built from synthesis to the clock tree stage in a build folder
of its own at 8 threads, judged there, and the two that looked best were
routed. The figures below are the clock port check (make check-clock on the
routed walker: root gate to the port registers, mean and max), the root
gate's enable slack and the flow's own worst setup and hold slack, all at SS
but hold at FF.

=====  ====================================================  =============
Trial  Change                                                Judged at
=====  ====================================================  =============
1      port registers ungated, 8 bits or more, 64 a gate,    routed
       inferred gates as ICGx2
2      as 1, inferred gates as ICGx8DC, to drive 50 flops    clock tree
3      as 1, root gate ICGx8DC, leaf clusters on BUFx16f     clock tree
4      port registers ungated, 8 bits or more, 16 a gate,    routed
       inferred gates as ICGx4, leaf clusters on BUFx16f
=====  ====================================================  =============

At the clock tree stage (wires estimated from placement):

==========================  ===========  ===========  =========  =========
Clock tree stage at SS      setup        hold FF      mean arr.  spread
==========================  ===========  ===========  =========  =========
43decee (record cts-2)      +20.4        \-           \-         \-
trial 1                     +25.0        +10.0        182.3      20.3
trial 2                     +18.6        +9.3         188.9      33.2
trial 3                     +20.5        +8.7         193.0      19.5
trial 4                     +30.9        +9.8         185.7      37.1
==========================  ===========  ===========  =========  =========

The tree builder balances the branches behind the gates against the rest of
the tree. In trial 1 every gate had a tree of its own behind it (root gate,
two buffers, gate, leaf), and the port registers were delayed to match, with
a fourth buffer in their branches. Trial 2 showed that a stronger gate does
not remove its leaf buffers, since the builder still split each gate's 50
flops into two clusters. Trial 3 gave the root gate more drive, but the
builder added a buffer in front of it and kept the same levels below. Trial
4 keeps the groups small enough for an x4 gate to drive most of them alone,
so the gated branches and the port registers' branches both end after two
tree levels and a leaf or gate.

The routed walker, against the layout of release 1.0 (the same figures in
its build at 81e6146):

========================================  ===========  =========  =========
Routed walker at SS                       release 1.0  trial 1    trial 4
========================================  ===========  =========  =========
clock gates (inferred)                    504          48         165
root gate to port registers, max          120.1        111.8      113.0
root gate to port registers, mean         101.0        107.6      105.2
root gate enable slack                    +59.3        +48.9      +89.4
worst setup slack (flow report)           +14.1        +11.9      +22.8
worst hold slack at FF (flow report)      +14.5        +11.7      +12.3
standard cells                            11,078       11,142     11,126
SLVT share                                8.3%         4.5%       5.2%
========================================  ===========  =========  =========

At FF trial 4 reads 78.3 ps at its slowest port register.

3 Outline
=========

The walker's outline came from a core utilization of 54% of the netlist's
cells, and the new netlist has 2.6% less cell area, so the trials were built
on a die of 66.45 um square instead of the 67.005 um of RTL freeze. The
sign-off run of the first clean make signoff of release 1.1 failed the
outline goal on it (die_area_um2 4415.6, at least 4440), with every other
check passing, the equivalence check among them. The walker's settings now
give the outline itself (DIE_AREA and CORE_AREA, the core from 1.08 to
65.88 um as before), and trial 4 was built again on it. On that die its
tree came inside the budget, as the following table shows. The cause of the
15.6 ps between the two dies is traced below.

========================================  ==========  =========
Routed walker                             trial 4     b45eb05
========================================  ==========  =========
die                                       66.45 um    67.005 um
root gate to port registers, max, SS      113.0       97.4
root gate to port registers, mean, SS     105.2       94.5
root gate to port registers, max, FF      78.3        65.5
root gate enable slack, SS                +89.4       +88.3
worst setup slack (flow report)           +22.8       +24.0
worst hold slack at FF (flow report)      +12.3       +12.2
standard cells                            11,126      11,086
SLVT share                                5.2%        5.0%
========================================  ==========  =========

The difference between the dies was traced in a timer session on each routed
database (the b45eb05 layout from the clean run signoff-clean-5, the 66.45 um
layout rebuilt at ebb44f4 with 3 threads, whose clock port check gave 113.0
and 105.2 ps again), with the check's SS libraries and routed SPEF. Both
trees put the port registers three buffers below the root gate, and the root
gate, the clock pin and the port registers stand within 0.3 um (registers
within 3 um) of the same places. The difference lies in the first level. On
the 66.45 um die the tree builder put one BUFx16f beside the gate, which
drives all 18 second-level buffers over 199 um of wire (62 fF, 55 ps output
slew). On the 67.005 um die the gate drives three BUFx12f itself, each
feeding part of the die over 45 to 94 um. The gate is then 7.4 ps slower,
which the figure does not count, since it starts at the gate's output. The
slowest path of each die, in ps at SS:

==============================  ==========  ==========
Gate output to port register    66.45 um    67.005 um
==============================  ==========  ==========
wire to first level             0.4         1.5
first level cell                29.5        23.5
wire to second level            12.7        5.6
second level cell               28.9        28.3
wire to leaf                    7.9         6.6
leaf cell                       29.1        29.5
wire to register                4.5         2.3
total                           113.0       97.4
==============================  ==========  ==========

The first level gives 12.0 of the 15.6 ps at the slowest register and 9.3
of the 10.7 ps between the means. The rest comes from the south-edge request
registers, which on the smaller die hang on a second-level buffer in the
far south-east corner. The difference is already there at the clock tree
stage (116.2 against 101.3 ps max, wires estimated from placement), and
both dies route their clock on M5 and M6.

To see how firm the figure is, the clock tree stage alone was run again from
each die's placement with the root gate moved by 0.054 to 2.16 um after the
floorplan hook had placed it. On the signed-off placement the figure at that
stage ranged from 100.2 to 107.3 ps max (101.3 unmoved). The worst case, the
gate 0.54 um south, adds a tree level for 221 port registers. The routed
figures ran 3.2 to 3.9 ps below the clock tree stage, so that case would
route at some 103 to 104 ps, over the budget. It was not routed, and why
the builder picks one top level or the other could not be seen from
outside it. The 97.4 ps holds for the routed walker of release 1.1, but a
rebuild that moves its placement can land on either side of 100 ps, and the
clock port check must be read again after any change to the walker's
netlist, floorplan or placement settings. The trace scripts were run
outside the project's flow and are not project targets.

4 Result
========

The walker at b45eb05 meets the budget of section 9.4 at SS, with 2.6 ps in
hand at its slowest port register, and gives the root gate's enable 29 ps
more slack than release 1.0, with more setup slack. It is kept. What sets
the figure now is the tree's own depth below the root gate: three BUFx12f
driven by the gate, a BUFx12f level and the leaf, about 29 ps a level at
SS (section 3). A port register
cannot sit higher in the tree than the gated flops without a skew that the
paths from the gated core into the lane registers have no room for (their
setup slack at the clock tree stage was +18 to +31 ps).

Its complete sign-off is in the clean runs of release 1.1 (signoff-clean-4
and signoff-clean-5).

5 Power
=======

make checks-idle was run on the routed top of release 1.0 (the build of
81e6146) and on a top rebuilt around the trial 4 walker on its smaller die,
with everything else unchanged. The walker of b45eb05 has the same netlist,
and its power is in the clean run. The figures are standard-cell power at TT over the
testbench's busy and idle windows, from its report by level.

===================================  ===========  =========
Standard cells at TT                 release 1.0  trial 4
===================================  ===========  =========
walker, sustained workload           3.918 mW     3.535 mW
walker, idle                         0.081 mW     0.069 mW
whole block, sustained workload      36.883 mW    36.493 mW
whole block, idle                    0.612 mW     0.601 mW
idle against workload (limit 15%)    1.66%        1.65%
===================================  ===========  =========

The coarser gating did not raise the busy figure. The 542 port flops that
lost their gates are the lane, request and MMU registers, which load in most
busy cycles anyway, and the 339 fewer gates save their own clock pins and
leakage. The walker's SRAMs are unchanged at 5.64 mW busy. In the clean run
of b45eb05 (signoff-clean-4) the walker's cells took 3.501 mW busy, and the
whole block's idle power was 1.74% of 35.923 mW.
