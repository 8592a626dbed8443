.. ===========================================================================
.. signoff-clean-2.rst : make signoff from a clean checkout of release 1.0
.. ===========================================================================

==================================================
signoff clean-2: release 1.0 from a clean checkout
==================================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` ran in a fresh clone of
commit 175961d (release 1.0) with an empty build folder, from 03:25:58 UTC.
The verdicts it had given when this record was written:

.. code-block:: text

   SIGNOFF PASS dcw_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dcw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dcw_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dcw_top_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record

These equal those of clean-1 at 0870ee7, with dcw_top_eco open only on the
frozen check of its tool row. The project's checks of both revisions were
still running when this record was written, so their results are not part
of it, and the release's figures for them rest on clean-1 and on make
checks-eco at 175961d (signoff-clean-1.rst).
