.. ===========================================================================
.. dcw_walker-cts-2.rst : walker root gate to port registers
.. ===========================================================================

==================================================
dcw_walker cts-2: root gate to port registers
==================================================

Section 9.4 of the specification budgets about 100 ps of insertion delay
between a partition's root gate and its port registers. The routed walker of
commit 43decee took 138.0 ps at SS to its slowest port register (mean
133.2 ps, make checks-clock). Its tree had 557 buffers for 2,915 sinks, with
leaves of five or six pins and a depth of 5 to 8 levels. A port register's
clock passed the root gate at the south edge, three BUFx12f levels, one of
the 504 ICGx1 gates that synthesis gives each enable, and a BUFx4 leaf
behind that gate:

.. code-block:: text

   2   12.1  38.8  27.4 1034.8 ^ u_root_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
  10   41.4  47.8  33.7 1068.5 ^ clkbuf_1_0__f__03044_/Y (BUFx12f_ASAP7_75t_SL)
  21   34.6  40.3  37.9 1106.4 ^ clkbuf_leaf_0__03044_/Y (BUFx12f_ASAP7_75t_SL)
   1    0.5  13.2  29.3 1135.7 ^ clockgate$_490/GCLK (ICGx1_ASAP7_75t_R)
   5    2.0  13.6  22.0 1157.7 ^ clkbuf_0__03534_/Y (BUFx4_ASAP7_75t_SL)

The ICGx1 gates cannot drive their flops, so each got a leaf buffer of its
own, one level more under every gate. Three changes were each built from the
placed walker in a separate folder and judged at the clock tree stage, with
the tree's wires estimated on M5 at SS. The figures are root gate to the
563 port registers, the root gate's enable slack, and the stage's worst
setup and hold slack at SS.

==================================================  ============  ======  ======  ======
Clock tree at the clock tree stage                  mean / max    enable  setup   hold
==================================================  ============  ======  ======  ======
43decee, ICGx1 gates, root gate at the clock pin    138.0 / 149.3  +44.0   +20.4   +29.0
1: ICGx2 gates drive their flops alone (RVT)        132.6 / 143.5  +57.9   +31.9   +28.7
1: as 1, gates in SLVT                              118.6 / 136.2  +67.8   +34.5   +31.0
2: as 1 in SLVT, root gate at its sinks' centre     97.8 / 117.1   +54.9   +20.4   +34.0
3: as 2, x12f and x16f only, slew aim 60 ps         115.9 / 125.6  +26.9   +17.4   +31.2
3: as 2, x8 to x16f, slew aim 50 ps                 103.1 / 115.4  +45.9   +22.3   +33.0
==================================================  ============  ======  ======  ======

The first change took the tree from 557 buffers to 74 and gained about
15 ps with SLVT gates. The second moved the root gate from the south edge to
the centre of its 3,419 sinks, with the ungated wire from the clock pin up
to it, which took off one tree level. The third tried fewer and stronger
levels. Only x12f and x16f buffers with a slew aim of 60 ps left a tree of
skew 44 ps, and x8 to x16f buffers with a 50 ps aim gave the best maximum,
so the layout keeps that with the first two changes. The gates are built
into the tree as RVT cells and move to SLVT before global routing, because
the clock tree stage's repair picks out RVT gates only, and that script is
shared with the bank, whose layout the ECO starts from.

The routed walker of 7c37668 (make final-dcw_walker, make checks-clock, and
the walker's complete sign-off runs, at 43decee and in the clean make
signoff at 0870ee7):

=========================================  =========  =========
Figure at SS                               43decee    7c37668
=========================================  =========  =========
root gate to port registers, max           138.0      120.1
root gate to port registers, mean          133.2      101.0
clock to port registers, spread            15.1       19.1
worst setup slack at SS (sign-off)         +27.6      +20.3
worst hold slack at FF (sign-off)          +13.9      +14.3
=========================================  =========  =========

The figure still misses the budget by 20 ps at its slowest register and
stands in the pending list. What limits it is the 504 gates. Each holds
about five flops, and the tree must reach all of them through the gate, so
a port register sees at least two buffer levels and a gate under the root
gate, some 95 ps at SS for the nearest and 120 ps for the farthest. Fewer,
larger gates would need a change of the synthesis script's gating, which
was not tried. At FF the figure is 85.6 ps, within the budget.

The bank's root gate takes 150.4 ps to its slowest port register at SS
(mean 131.4 ps, make checks-clock on the bank of 557ad07), with no budget
stated for it, beside an S8 loop slack of 95.0 ps at SS (dcw_bank-final-1).
