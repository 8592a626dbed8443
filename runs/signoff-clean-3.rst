.. ===========================================================================
.. signoff-clean-3.rst : first clean make signoff of release 1.1
.. ===========================================================================

==================================================
signoff clean-3: walker outline below its goal
==================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit 68f5dcc with
an empty build folder, from 15:11:41 UTC. The layouts of both revisions took
12 minutes, and the three partition runs started side by side at 15:24:15
with 5 threads each. Their verdict lines:

.. code-block:: text

   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dcw_walker (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The walker failed one goal:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2/min: 4415.6 (at least 4440)

Its floorplan took the outline from a core utilization of 54%, and the
walker's new gating (dcw_walker-cts-3) gave a netlist with less cell area,
so the die shrank from 67.005 to 66.45 um square. Every other check of the
walker passed, the equivalence of the new netlist with the frozen RTL among
them, with setup +24.2 ps at SS, hold +12.2 ps at FF and 11.79 mW. The ECO
bank passed with setup +22.0 ps at SS and hold +10.7 ps at FF, and 27 cells
added or moved.

The run was stopped at 15:57, when both tops had started on the walker of
the wrong outline, and the project's checks had not finished. The walker's
settings now give the outline of RTL freeze (commit b45eb05), and the clean
run of release 1.1 was started again (signoff-clean-4).
