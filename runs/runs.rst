Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice_place_1
     - wpf_slice
     - global placement, global route estimate
     - -16.4
     - -37.7
     - not analysed
     - 0
     - not run
     - 6,463 um2 cells, 52.1% utilization
   * - slice_cts_1
     - wpf_slice
     - scan and clock tree, before repair
     - -85.5
     - -3,047
     - -62.1
     - not run
     - not run
     - not recorded
   * - top_place_1
     - wpf_top
     - global placement, global route
     - -308.0 (-21.3 at placement)
     - -565.6
     - not analysed
     - see congestion map
     - not run
     - not recorded
