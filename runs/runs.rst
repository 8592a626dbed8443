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
means the stage did not produce the figure. A commit marked (step) names the
commit that holds the last of a series of settings tried in turn, each of
them built and judged before the next, and its record gives each step.
The f1100 rows are runs of the 1.1 GHz speed grade's levels, whose run
records are dcw_bank_f1100 final-1 (both partitions) and dcw_top_f1100 grt-1
(the top, with each step); the f1100-G rows give the sign-off command's own
slack and DRC count of the grade's levels; the f1100-4 rows are the layouts
of run records dcw_walker_f1100 root-1, dcw_bank_f1100 drc-1 and
dcw_top_f1100 grt-1 (step 6); the skew-1 rows are the grade top of run
record dcw_top_f1100-skew-1, built in the clone of the regport-1 rows with
the fill clock gates' buffers chosen by the port registers' skew, and the
sign-off command's slack from its timing and clock checks alone. The clean-1, clean-5, clean-6, clean-7,
clean-8, clean-9 and clean-10 rows give the sign-off command's own
slack of each level in the clean make signoff (signoff-clean-1.rst,
signoff-clean-5.rst, signoff-clean-6.rst, signoff-clean-7.rst,
signoff-clean-8.rst, signoff-clean-9.rst, signoff-clean-10.rst), and its DRC
count; the clean-11 rows give the same for the steps of make signoff that
ran in a clean clone of eb765a4 (signoff-clean-11.rst). The regport-1 rows are the walker and top layouts of the register
port change (run record regport-1), built in a clone, with the 1.0 GHz
walker and top built again at 4b20d67 with the walker's root level
collapsed.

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
   * - final-2
     - d8e5bb9 (step)
     - dcw_top
     - GDS, M8 every 6 um
     - +8.8
     - 0
     - +19.6
     - \-
     - 0
     - 2663.1
   * - final-3
     - d8e5bb9 (step)
     - dcw_top
     - GDS, M9 every 8 um
     - +2.9
     - 0
     - +17.9
     - \-
     - 0
     - \-
   * - final-4
     - d8e5bb9 (step)
     - dcw_top
     - GDS, M7 every 4.8 um
     - +34.7
     - 0
     - +11.2
     - 19
     - 0
     - \-
   * - final-5
     - d8e5bb9 (step)
     - dcw_top
     - GDS, M7 0.8 um wide
     - -9.8
     - -81.7
     - +17.7
     - \-
     - 0
     - \-
   * - final-6
     - d8e5bb9
     - dcw_top
     - GDS, repair margin
     - +8.7
     - 0
     - +17.6
     - \-
     - 0
     - \-
   * - final-7
     - 5342952
     - dcw_top
     - GDS, M7 every 2.4 um
     - +9.9
     - 0
     - +15.9
     - \-
     - 0
     - 2613.0
   * - place-5
     - 625712f
     - dcw_walker
     - detailed placement, request register region
     - +24.0
     - 0
     - \-
     - \-
     - \-
     - 1837.6
   * - cts-2 (step)
     - 7c37668
     - dcw_walker
     - clock tree, six trees tried
     - +22.3
     - 0
     - \-
     - \-
     - \-
     - \-
   * - final-3
     - 7c37668
     - dcw_walker
     - GDS and views
     - +14.1
     - 0
     - +14.5
     - \-
     - 0
     - 1953.4
   * - final-8
     - bb86b0d
     - dcw_top
     - GDS, partition clock buffers
     - +20.9
     - 0
     - +13.3
     - \-
     - 0
     - 2638.1
   * - eco-1
     - 13af94c
     - dcw_bank_eco
     - ECO stage to GDS and views
     - +0.8
     - 0
     - +11.6
     - \-
     - 0
     - 2760.8
   * - clean-1
     - 0870ee7
     - dcw_bank
     - GDS and sign-off from a clean checkout
     - +27.4
     - 0
     - +10.6
     - \-
     - 0
     - 2757.7
   * - clean-1
     - 0870ee7
     - dcw_walker
     - GDS and sign-off from a clean checkout
     - +20.3
     - 0
     - +14.3
     - \-
     - 0
     - 1953.4
   * - clean-1
     - 0870ee7
     - dcw_top
     - GDS and sign-off from a clean checkout
     - +26.4
     - 0
     - +11.4
     - \-
     - 0
     - 2638.1
   * - clean-1
     - 0870ee7
     - dcw_bank_eco
     - GDS and sign-off from a clean checkout
     - +12.3
     - 0
     - +10.7
     - \-
     - 0
     - 2760.8
   * - clean-1
     - 0870ee7
     - dcw_top_eco
     - GDS and sign-off from a clean checkout
     - +26.4
     - 0
     - +11.4
     - \-
     - 0
     - 2638.1
   * - cts-3 trial 1
     - 135a337 (step)
     - dcw_walker
     - routed, final report
     - +11.9
     - 0
     - +11.7
     - 0
     - 0
     - 1906.6
   * - cts-3 trial 2
     - 135a337 (step)
     - dcw_walker
     - clock tree
     - +18.6
     - 0
     - +9.3
     - \-
     - \-
     - \-
   * - cts-3 trial 3
     - 135a337 (step)
     - dcw_walker
     - clock tree
     - +20.5
     - 0
     - +8.7
     - \-
     - \-
     - \-
   * - cts-3 trial 4
     - 135a337
     - dcw_walker
     - routed, final report
     - +22.8
     - 0
     - +12.3
     - 0
     - 0
     - 1932.4
   * - eco-2
     - 7c58277
     - dcw_bank_eco
     - ECO stage, routed
     - +10.7
     - 0
     - +11.6
     - \-
     - 0
     - 2760.8
   * - clean-4
     - b45eb05
     - dcw_bank
     - GDS and sign-off from a clean checkout
     - +27.4
     - 0
     - +10.6
     - \-
     - 0
     - 2757.7
   * - clean-4
     - b45eb05
     - dcw_walker
     - GDS and sign-off from a clean checkout
     - +25.8
     - 0
     - +12.1
     - \-
     - 0
     - 1925.3
   * - clean-4
     - b45eb05
     - dcw_bank_eco
     - GDS and sign-off from a clean checkout
     - +22.0
     - 0
     - +10.7
     - \-
     - 0
     - 2760.8
   * - clean-3
     - 68f5dcc
     - dcw_walker
     - sign-off FAIL on the outline goal
     - +24.2
     - 0
     - +12.2
     - \-
     - 0
     - 1932.4
   * - clean-4
     - b45eb05
     - dcw_top
     - GDS, final report (sign-off running)
     - +21.2
     - 0
     - +18.1
     - \-
     - 0
     - 2550.1
   * - clean-5
     - 44462f6
     - dcw_bank
     - GDS and sign-off PASS from a clean checkout
     - +27.4
     - 0
     - +10.6
     - \-
     - 0
     - 2757.7
   * - clean-5
     - 44462f6
     - dcw_walker
     - GDS and sign-off PASS from a clean checkout
     - +25.8
     - 0
     - +12.1
     - \-
     - 0
     - 1925.3
   * - clean-5
     - 44462f6
     - dcw_top
     - GDS and sign-off PASS from a clean checkout
     - +20.6
     - 0
     - +17.4
     - \-
     - 0
     - 2550.1
   * - clean-5
     - 44462f6
     - dcw_bank_eco
     - GDS and sign-off PASS from a clean checkout
     - +22.0
     - 0
     - +10.7
     - \-
     - 0
     - 2760.8
   * - clean-5
     - 44462f6
     - dcw_top_eco
     - GDS and sign-off PASS from a clean checkout
     - +20.6
     - 0
     - +17.4
     - \-
     - 0
     - 2550.1
   * - clean-6
     - 51a1824
     - dcw_bank
     - GDS and sign-off PASS from a clean checkout, repeat
     - +27.4
     - 0
     - +10.6
     - \-
     - 0
     - 2757.7
   * - clean-6
     - 51a1824
     - dcw_walker
     - GDS and sign-off PASS from a clean checkout, repeat
     - +25.8
     - 0
     - +12.1
     - \-
     - 0
     - 1925.3
   * - clean-6
     - 51a1824
     - dcw_top
     - GDS and sign-off PASS from a clean checkout, repeat
     - +20.6
     - 0
     - +17.4
     - \-
     - 0
     - 2550.1
   * - clean-6
     - 51a1824
     - dcw_bank_eco
     - GDS and sign-off PASS from a clean checkout, repeat
     - +22.0
     - 0
     - +10.7
     - \-
     - 0
     - 2760.8
   * - clean-6
     - 51a1824
     - dcw_top_eco
     - GDS and sign-off PASS from a clean checkout, repeat
     - +20.6
     - 0
     - +17.4
     - \-
     - 0
     - 2550.1
   * - cts-4
     - e2830b8
     - dcw_walker
     - GDS and views, root levels by script (record dcw_walker-cts-4)
     - +12.9
     - 0
     - +13.3
     - \-
     - \-
     - \-
   * - eco-3
     - 80cace2
     - dcw_bank_eco
     - ECO stage on the bank with spares (record dcw_bank_eco-eco-3)
     - +9.7
     - 0
     - +13.2
     - \-
     - \-
     - \-
   * - meco-1
     - 46ba0a5
     - dcw_bank_meco
     - metal ECO stage (record dcw_bank_meco-meco-1)
     - +11.4
     - 0
     - +13.2
     - \-
     - \-
     - \-
   * - clean-7
     - 317d26e
     - dcw_bank
     - GDS and sign-off PASS from a clean checkout
     - +16.4
     - 0
     - +13.2
     - \-
     - 0
     - 2797.4
   * - clean-7
     - 317d26e
     - dcw_walker
     - GDS and sign-off PASS from a clean checkout
     - +16.0
     - 0
     - +13.2
     - \-
     - 0
     - 1916.4
   * - clean-7
     - 317d26e
     - dcw_top
     - GDS and sign-off PASS from a clean checkout
     - +12.4
     - 0
     - +16.4
     - \-
     - 0
     - 2848.4
   * - clean-7
     - 317d26e
     - dcw_bank_eco
     - GDS and sign-off PASS from a clean checkout
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-7
     - 317d26e
     - dcw_top_eco
     - GDS and sign-off PASS from a clean checkout
     - +12.4
     - 0
     - +16.4
     - \-
     - 0
     - 2848.4
   * - clean-7
     - 317d26e
     - dcw_bank_meco
     - GDS and sign-off PASS from a clean checkout
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-7
     - 317d26e
     - dcw_top_meco
     - GDS and sign-off PASS from a clean checkout
     - +12.4
     - 0
     - +16.4
     - \-
     - 0
     - 2848.4
   * - f1100-1
     - 51fc963
     - dcw_walker_f1100
     - routed, views
     - +7.5
     - 0
     - +11.9
     - 0
     - 0
     - 1955.6
   * - f1100-1
     - 51fc963
     - dcw_bank_f1100
     - routed, views
     - +2.1
     - 0
     - +12.5
     - 0
     - 0
     - 2807.7
   * - f1100-1
     - 51fc963
     - dcw_top_f1100
     - global route
     - -103.4
     - -6217.3
     - +15.0
     - 0
     - \-
     - 2666.1
   * - f1100-2
     - 7387571
     - dcw_bank_f1100
     - routed, views, 10 ps route margin
     - +10.4
     - 0
     - +12.0
     - 0
     - 0
     - 2806.9
   * - f1100-2
     - b2dd516 (step)
     - dcw_top_f1100
     - routed, GDS
     - +10.8
     - 0
     - +16.2
     - 0
     - 0
     - 3052.9
   * - f1100-3
     - c21a413
     - dcw_top_f1100
     - routed, GDS (step 5c)
     - +12.5
     - 0
     - +16.7
     - 0
     - 0
     - 3041.5
   * - f1100-G
     - 7387571
     - dcw_bank_f1100
     - sign-off PASS
     - +9.7
     - 0
     - +10.0
     - \-
     - 0
     - 2807.6
   * - f1100-G
     - c21a413
     - dcw_top_f1100
     - sign-off FAIL (drc, levels)
     - +13.8
     - 0
     - +16.1
     - \-
     - 22
     - 3041.5
   * - f1100-4
     - bad716b
     - dcw_walker_f1100
     - routed, views (root level collapsed)
     - +9.4
     - 0
     - +12.1
     - 4 edges over the adjusted capacity, with free tracks
     - 0
     - 1935.8
   * - f1100-4
     - bad716b
     - dcw_bank_f1100
     - final files (grid vias cleared)
     - +10.4
     - 0
     - +12.0
     - \-
     - 0
     - 2806.9
   * - f1100-4
     - bad716b
     - dcw_top_f1100
     - routed, GDS (step 6)
     - +19.3
     - 0
     - +16.9
     - 9 edges over the adjusted capacity, with free tracks
     - 0
     - 2926.8
   * - clean-8
     - bad716b
     - dcw_bank_f1100
     - sign-off PASS
     - +9.7
     - 0
     - +10.0
     - \-
     - 0
     - 2807.6
   * - clean-8
     - bad716b
     - dcw_walker_f1100
     - sign-off PASS
     - +13.7
     - 0
     - +10.9
     - \-
     - 0
     - 1936.1
   * - clean-8
     - 2dd3402
     - dcw_top_f1100
     - sign-off PASS (run again after the stop)
     - +13.5
     - 0
     - +16.5
     - \-
     - 0
     - 2929.3
   * - regport-1
     - 0cfe432
     - dcw_walker
     - routed, views
     - +10.9
     - 0
     - +10.8
     - \-
     - 0
     - \-
   * - regport-1
     - 0cfe432
     - dcw_top
     - routed, GDS
     - +16.9
     - 0
     - +16.3
     - \-
     - 0
     - \-
   * - regport-1
     - 0cfe432
     - dcw_walker_f1100
     - routed, views
     - +7.2
     - 0
     - +13.3
     - 4 edges over the adjusted capacity, with free tracks
     - 0
     - 1949.4
   * - regport-1
     - 0cfe432
     - dcw_top_f1100
     - routed, GDS
     - +19.4
     - 0
     - +16.0
     - 5 edges over the adjusted capacity, with free tracks
     - 0
     - 3209.8
   * - regport-1
     - 4b20d67
     - dcw_walker
     - routed, views (root level collapsed)
     - +10.7
     - 0
     - +13.0
     - 1 edge over the adjusted capacity, with free tracks
     - 0
     - 1923.4
   * - regport-1
     - 4b20d67
     - dcw_top
     - routed, GDS
     - +23.3
     - 0
     - +16.3
     - 11 edges over the adjusted capacity, with free tracks
     - 0
     - 2927.1
   * - clean-9
     - d88e847
     - dcw_bank
     - sign-off PASS
     - +16.4
     - 0
     - +13.2
     - \-
     - 0
     - 2797.4
   * - clean-9
     - d88e847
     - dcw_walker
     - sign-off PASS
     - +16.0
     - 0
     - +13.2
     - \-
     - 0
     - 1916.4
   * - clean-9
     - d88e847
     - dcw_bank_eco
     - sign-off PASS
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-9
     - d88e847
     - dcw_bank_meco
     - sign-off PASS
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-9
     - d88e847
     - dcw_bank_f1100
     - sign-off PASS
     - +9.7
     - 0
     - +10.0
     - \-
     - 0
     - 2807.6
   * - clean-9
     - d88e847
     - dcw_walker_f1100
     - sign-off PASS
     - +13.7
     - 0
     - +10.9
     - \-
     - 0
     - 1936.1
   * - clean-9
     - d88e847
     - dcw_top_f1100
     - sign-off PASS
     - +13.5
     - 0
     - +16.5
     - \-
     - 0
     - 2929.3
   * - clean-9
     - d88e847
     - dcw_top
     - sign-off PASS
     - +12.4
     - 0
     - +16.4
     - \-
     - 0
     - 2848.4
   * - regport-1
     - a3a4763
     - dcw_walker
     - routed, views (core five rows shorter)
     - +17.0
     - 0
     - +11.9
     - \-
     - 0
     - \-
   * - regport-1
     - a3a4763
     - dcw_top
     - routed, GDS
     - +21.9
     - 0
     - +17.1
     - \-
     - 0
     - \-
   * - regport-1
     - a3a4763
     - dcw_walker
     - sign-off FAIL (record item only)
     - +24.4
     - 0
     - +10.2
     - \-
     - 0
     - 1911.2
   * - regport-1
     - 0cfe432
     - dcw_walker_f1100
     - sign-off PASS
     - +10.9
     - 0
     - +12.9
     - \-
     - 0
     - 1949.7
   * - regport-1
     - 0cfe432
     - dcw_bank_f1100
     - sign-off PASS
     - +9.7
     - 0
     - +10.0
     - \-
     - 0
     - 2807.6
   * - regport-1
     - 0cfe432
     - dcw_top_f1100
     - sign-off FAIL (port skew 48.8 ps), stopped
     - \-
     - 0
     - \-
     - \-
     - \-
     - \-
   * - skew-1
     - 7b6c85d
     - dcw_top_f1100
     - global route
     - -9.7
     - -47.5
     - +15.0
     - 11 edges over the adjusted capacity, with free tracks
     - \-
     - 2794.2
   * - skew-1
     - 7b6c85d
     - dcw_top_f1100
     - routed, GDS
     - +19.6
     - 0
     - +15.7
     - \-
     - 0
     - 2963.7
   * - skew-1
     - 7b6c85d
     - dcw_top_f1100
     - sign-off slack and clocks PASS (--only)
     - +19.7
     - 0
     - +15.0
     - \-
     - \-
     - \-
   * - clean-10
     - 7b6c85d
     - dcw_bank
     - sign-off PASS
     - +16.4
     - 0
     - +13.2
     - \-
     - 0
     - 2797.4
   * - clean-10
     - 7b6c85d
     - dcw_walker
     - sign-off PASS
     - +24.4
     - 0
     - +10.2
     - \-
     - 0
     - 1911.2
   * - clean-10
     - 7b6c85d
     - dcw_bank_eco
     - sign-off PASS
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-10
     - 7b6c85d
     - dcw_bank_meco
     - sign-off PASS
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-10
     - 7b6c85d
     - dcw_bank_f1100
     - sign-off PASS
     - +9.7
     - 0
     - +10.0
     - \-
     - 0
     - 2807.6
   * - clean-10
     - 7b6c85d
     - dcw_walker_f1100
     - sign-off PASS
     - +10.9
     - 0
     - +12.9
     - \-
     - 0
     - 1949.7
   * - clean-10
     - 7b6c85d
     - dcw_top_f1100
     - sign-off PASS
     - +19.7
     - 0
     - +15.0
     - \-
     - 0
     - 2966.2
   * - clean-10
     - 7b6c85d
     - dcw_top
     - sign-off PASS
     - +24.2
     - 0
     - +16.5
     - \-
     - 0
     - 2772.2
   * - clean-10
     - 7b6c85d
     - dcw_top_eco
     - sign-off PASS
     - +24.2
     - 0
     - +16.5
     - \-
     - 0
     - 2772.2
   * - clean-10
     - 7b6c85d
     - dcw_top_meco
     - sign-off PASS
     - +24.2
     - 0
     - +16.5
     - \-
     - 0
     - 2772.2
   * - clean-11
     - eb765a4
     - dcw_bank
     - sign-off PASS
     - +16.4
     - 0
     - +13.2
     - \-
     - 0
     - 2797.4
   * - clean-11
     - eb765a4
     - dcw_walker
     - sign-off PASS
     - +24.4
     - 0
     - +10.2
     - \-
     - 0
     - 1911.2
   * - clean-11
     - eb765a4
     - dcw_bank_eco
     - sign-off PASS
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-11
     - eb765a4
     - dcw_bank_meco
     - sign-off PASS
     - +16.3
     - 0
     - +13.1
     - \-
     - 0
     - 2802.9
   * - clean-11
     - eb765a4
     - dcw_bank_f1100
     - sign-off PASS
     - +9.7
     - 0
     - +10.0
     - \-
     - 0
     - 2807.6
   * - clean-11
     - eb765a4
     - dcw_walker_f1100
     - sign-off PASS
     - +10.9
     - 0
     - +12.9
     - \-
     - 0
     - 1949.7
   * - clean-11
     - eb765a4
     - dcw_top
     - sign-off PASS
     - +24.2
     - 0
     - +16.5
     - \-
     - 0
     - 2772.2
   * - clean-11
     - eb765a4
     - dcw_top_eco
     - sign-off PASS
     - +24.2
     - 0
     - +16.5
     - \-
     - 0
     - 2772.2
