Runs
====

One row for each run that decided something. Slack is at slow_1p08V_125C in func mode
with 5% OCV and 0.25 ns uncertainty, in ns; hold is at the same corner with ideal clocks
until a clock tree exists. Areas are of the synthesized netlist, SRAMs included.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area, um2
   * - :doc:`r001-first-synthesis`
     - chiton_rx
     - synthesis, five tap counts
     -
     -
     -
     -
     -
     - 454,058 to 528,385
   * - :doc:`r002-partition-placement`
     - chiton_rx
     - detailed placement, before setup repair
     - -1.039
     - -7.579
     -
     -
     -
     - 490,671
   * - :doc:`r002-partition-placement`
     - chiton_rx
     - detailed placement with setup repair
     - +0.242
     - 0
     - -0.604
     -
     -
     - 475,207
   * - :doc:`r003-top-placement`
     - chiton_top
     - detailed placement with setup repair
     - +0.325
     - 0
     - -0.490
     -
     -
     - 540,357 own
   * - :doc:`r004-partition-route`
     - chiton_rx
     - GDS, flow timing
     - +0.068
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 54% utilization after routing
   * - :doc:`r005-top-global-route`
     - chiton_top
     - global route, stopped
     -
     -
     -
     - about 190,000
     -
     -
   * - :doc:`r006-top-route`
     - chiton_top
     - GDS; partial sign-off
     - -0.007
     - -0.013
     - -1.443 (scan_shift)
     - 0
     - 0
     - die 2335.68 x 2797.20 um
   * - :doc:`r007-partition-signoff`
     - chiton_rx
     - whole sign-off
     - +0.382
     - 0
     - +0.074
     - 0
     - 0
     - cell area 377,970 um2
