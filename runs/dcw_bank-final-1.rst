.. ===========================================================================
.. dcw_bank-final-1.rst : routed bank, GDS and its first sign-off runs
.. ===========================================================================

=================================================
dcw_bank final-1: routed bank and sign-off
=================================================

The bank of grt-2 was routed in detail, repaired on its extracted wires,
filled, extracted and streamed to GDS. The router left no marker, and the
repair after routing raised the worst hold slack at FF from 3.8 ps to
10.7 ps for 6 ps of setup slack. The final report reads the extraction
for each corner:

.. code-block:: text

   worst setup slack slow                   25.0 ps
   worst hold slack fast                    11.6 ps
   mean clock arrival slow                 170.4 ps
   SLVT share                                7.1 %
   router markers                              0
   S8 loop setup slack slow              95.0 ps

The worst setup ends are port paths (miss_addr out, lookup_addr in), each
through two cells. The S8 loop from the registered tag reads keeps 95 ps at
SS, against the 30 ps that the ECO's arbitration needs. The six SRAM clock
pins, hung on the register tree after it was built, are clocked 25 to 31 ps
after the flops' mean arrival at SS (mean of early and late edges).

The first sign-off run failed every timing, power and drop check at once:

.. code-block:: text

   ERROR parasitics   0 of 1 items passed, 24 s
           error run: openroad exited with 1: [ERROR STA-1670]
           .../parasitics/SS.spef line 17335, syntax error

The names of the clock buffers that the tree stage adds for the SRAMs were
made from the SRAM instance names with dots and brackets replaced, but the
tag SRAMs' names also hold the escaping backslashes of gen_way\[0\]. The
net names carried them into the extraction, which OpenROAD cannot read. The
names now keep letters and digits alone. The second run passed every check
but one:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 598 s
           fail all: 66.667 % (at least 85), 20 of 30 caught
   SIGNOFF FAIL dcw_bank (not signed off): 26 passed; failed: mutants

The surviving mutants lie in the tag array's pseudo-LRU, the fill and miss
order queues and the answer path's held id. They are faults that the
testbench does not observe, which no layout change can mend, so the row
stands in signoff/pending.

The following table compares the two sign-off runs.

==============================  ===========  ===========
Figure                          run 1        run 2
==============================  ===========  ===========
Checks passed                   16           26
Setup slack (sign-off, SS)      not timed    +27.4 ps
Hold slack (sign-off)           not timed    +10.6 ps
Power of the workload           not run      37.45 mW
Cell area                       2757.7 um2   2757.7 um2
==============================  ===========  ===========

Both runs were whole runs of ``signoff run signoff/dcw_bank.toml`` on the
same layout. Flat timing with the top and the partition views in the top's
flow were not part of them.
