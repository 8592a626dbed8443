.. ===========================================================================
.. spares-1.rst : spare cell groups in every level
.. ===========================================================================

==================================================
spares-1: spare cell groups in every level
==================================================

The spare groups of specification section 12.5 are placed by
flow/scripts/spare_cells.tcl after the first global placement of each level,
before the scan stitch, and legalized with the rest. The first run of the
query placed only 6 groups in the bank, since the grid points near the data
SRAMs and between the tag SRAMs fell on rows cut by the halos. A point on a
keep-out now moves by up to a quarter of the pitch, which gave 16.

1 Groups
========

The counts of the routed levels are given in the following table, read from
each final DEF of the build that the clean run of release 1.2 repeats.

=========== ===== ====== ===== ============ ========== ==========
Level       Pitch Groups Cells Flops behind Flops on   Flops on
                                root gate    ungated clk clk_reg
=========== ===== ====== ===== ============ ========== ==========
dcw_bank    20 um 16     275   16           3          \-
dcw_walker  20 um 7      122   7            3          \-
dcw_top     30 um 58     989   55           3          3
=========== ===== ====== ===== ============ ========== ==========

Each group holds the cells of section 12.5 (two INVx2, two BUFx2, two
NAND2x1, two NOR2x1, two AOI21x1, two OAI21x1, one XOR2x1, one XNOR2x1, one
AO22x1, one SDFHx1 and one TIELOx1, all RVT), and the three groups nearest
each root gate one SDFHx1 more. The block holds 2,211 spare cells, 4 x 275 +
122 + 989. The routed DEFs show every spare with its master unchanged, so
no repair swapped a spare's threshold or size.

A reading of the routed top's DEF against the partition places found none
of the 989 top spares in a channel between the banks, over a partition or
in the strip under the bank row.

2 Effects
=========

The layouts with spares gave the following figures in the flow's final
reports, setup at SS and hold at FF in ps. The sign-off figures against
release 1.1's are in the clean run record of release 1.2.

========================== ========================================
Level                      with spares
========================== ========================================
bank setup / hold          +12.3 / +13.3
walker setup / hold        +12.9 / +13.3
top setup / hold           +8.3 / +17.5
walker root gate, SS max   129.0 ps with the builder's tree, 89.4 ps
                           with record dcw_walker-cts-4
========================== ========================================

The bank's figure includes the S8 allocation net kept whole for the ECO
(record dcw_bank_eco-eco-3). A first build with spares and without that net
kept read +18.6 ps, against +25.0 ps in the clean run R2 of release 1.1. The
spare flops behind the gates add no clock power while the gates are closed,
and the idle power of the metal ECO revision read 1.82% of the workload's
(make checks-meco), against 1.74% in release 1.1.
