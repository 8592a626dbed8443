.. ===========================================================================
.. runs.rst : table of layout runs
.. ===========================================================================

====
Runs
====

Each row is one run of the layout flow at one level. Slack figures are at SS
with 5% OCV and 30 ps setup uncertainty, in ps; hold is the worst hold slack
at FF where the stage reports it. Overflow is global-route overflow, DRC the
router's violation count, and area the standard-cell area in um2. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - place-1
     - ee8f33c
     - dcw_bank
     - detailed placement
     - -18.0
     - -147.9
     - \-
     - \-
     - \-
     - 2073.5
   * - place-1
     - ee8f33c
     - dcw_walker
     - detailed placement
     - +18.6
     - 0
     - \-
     - \-
     - \-
     - 1839.9
   * - place-1
     - ee8f33c
     - dcw_top
     - detailed placement
     - +38.4
     - 0
     - \-
     - \-
     - \-
     - 2137.7
   * - final-2
     - 591ea5b
     - dcw_bank
     - GDS and views
     - +25.0
     - 0
     - +11.6
     - 0
     - 0
     - 2757.7
   * - final-2
     - 591ea5b
     - dcw_walker
     - GDS and views
     - +23.0
     - 0
     - +14.3
     - 0
     - 0
     - 2012.2
   * - place-2
     - 591ea5b
     - dcw_top
     - failed in detailed placement check (DPL-0033)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - final-1
     - bcc479c
     - dcw_top
     - GDS
     - +9.4
     - 0
     - +16.4
     - 6
     - 0
     - 2673.3
