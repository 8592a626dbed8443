.. ===========================================================================
.. dcw_bank-grt-1.rst : first global route of the bank, late gate enables
.. ===========================================================================

==========================================
dcw_bank grt-1: inferred clock gate enables
==========================================

The bank was taken on from placement once its RTL had four fill-buffer
entries and registered fill inputs (place-2: +26.3 ps, against -18.0 ps on
fill_entry at place-1). Its first clock tree and global route used the
walker's settings (SLVT tree buffers, root gate at the clock pin). Global
route had no overflow on any layer, but setup missed at SS:

.. code-block:: text

   worst setup slack slow                  -10.5 ps
   total negative slack slow               -57.0 ps

     slack    logic     wire  cells  start          end
     -10.5     50.6      8.6      2  lookup_valid   clockgate$_265/ENA
      -8.3     60.8      6.0      3  lookup_valid   clockgate$_261/ENA
      ...
       4.1    154.6      6.7      5  lookup_valid   u_pipe.s6_valid$_DFF_P_/D

Every failing end is the enable of a clock gate that synthesis inferred for
a register group of the lookup register, whose enable is lookup_valid. The
port's 750 ps count from the flops' mean arrival (203 ps late edge), while
the gate's own clock pin sits one level up the tree (107 ps early edge), and
the RVT ICGx1 wants 70 ps of setup at SS. The lookup register itself, fed
through the same two cells, met by 4 ps. The repair leaves clock gates
alone, since they belong to the tree.

The clock tree stage now gives the SLVT cell of the same size to each gate
whose enable misses setup or comes within 20 ps of it, before the repair
runs. The SLVT gate needs about 23 ps less setup and switches faster. In the
bank that took 396 of 622 gates, and 4 in the walker. The following table
compares the two global routes.

==============================  ==========  ==========
Figure                          grt-1       grt-2
==============================  ==========  ==========
Worst setup slack, SS           -10.5 ps    +20.6 ps
Total negative slack, SS        -57.0 ps    0
Worst hold slack, FF            +10.1 ps    +9.5 ps
Global route overflow           0           0
Standard-cell area              2734.5 um2  2738.2 um2
==============================  ==========  ==========

The SLVT share of the routed bank is 7.1%. Hold at FF stays 0.5 ps under
the 10 ps margin at one end after the global route repair, which the repair
after detailed routing closes (see dcw_bank-final-1). The walker was rebuilt from its clock tree with the same
rule and lost 2.3 ps of routed setup slack to the shifted tree.
