Runs
====

One row for each run that decided something. Slack is at slow_1p08V_125C in func mode
with 5% OCV and 0.25 ns uncertainty, in ns; hold is at the same corner with ideal clocks
until a clock tree exists. Areas are of the synthesized netlist, SRAMs included. Rows of
whole sign-off runs give the worst setup and hold over every mode and corner.
``runs/signoff.csv`` is written by ``signoff run --record``, and a later run compares its
main figures with it.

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
   * - :doc:`r008-flow-meets-signoff`
     - chiton_rx
     - GDS, whole sign-off ``rx_full_1``
     - +0.123
     - 0
     - +0.078
     - 0
     - 0
     - cell area 384,027 um2
   * - :doc:`r008-flow-meets-signoff`
     - chiton_top
     - GDS after the ECO stage (flow's figures)
     - +0.138
     - 0
     - +0.081
     - 0
     - 0
     - 79% of the core
   * - :doc:`r009-top-signoff`
     - chiton_rx
     - whole sign-off ``rx_full_3``
     - +0.383
     - 0
     - +0.068
     - 0
     - 0
     - cell area 382,626 um2
   * - :doc:`r009-top-signoff`
     - chiton_top
     - whole sign-off ``top_full_3``
     - +0.123
     - 0
     - +0.102
     - 0
     - 0
     - die 2335.20 x 2797.20 um
   * - :doc:`r010-closure`
     - chiton_rx
     - slack, clocks and electrical ``rx_slack3`` after the partition's ECO stage
     - +0.162
     - 0
     - +0.105
     - 0
     -
     -
   * - :doc:`r010-closure`
     - chiton_top
     - drc ``top_drc4`` on the layout of r009
     -
     -
     -
     -
     - 0
     -
   * - :doc:`r011-make-signoff`
     - chiton_rx
     - whole sign-off in ``make signoff``, SIGNOFF PASS
     - +0.162
     - 0
     - +0.105
     - 0
     - 0
     - cell area 381,541 um2
   * - :doc:`r011-make-signoff`
     - chiton_top
     - whole sign-off in ``make signoff``, SIGNOFF PASS
     - +0.115
     - 0
     - +0.090
     - 0
     - 0
     - cell area 547,611 um2
   * - :doc:`r012-release`
     - chiton_rx
     - release bars, SIGNOFF PASS
     - +0.162
     - 0
     - +0.105
     - 0
     - 0
     - release 1.0
   * - :doc:`r012-release`
     - chiton_top
     - release bars, SIGNOFF PASS
     - +0.115
     - 0
     - +0.090
     - 0
     - 0
     - release 1.0
   * - :doc:`r013-release-1.1`
     - chiton_rx
     - make signoff, SIGNOFF PASS; views equal release 1.0's
     - +0.162
     - 0
     - +0.105
     - 0
     - 0
     - release 1.1 (partition of 1.0)
   * - :doc:`r013-release-1.1`
     - chiton_top
     - metal-only ECO of 1.0, make signoff, SIGNOFF PASS with frozen
     - +0.115
     - 0
     - +0.090
     - 0
     - 0
     - release 1.1
   * - :doc:`r014-release-1.1`
     - chiton_rx
     - release bars, SIGNOFF PASS
     - +0.162
     - 0
     - +0.105
     - 0
     - 0
     - release 1.1
   * - :doc:`r014-release-1.1`
     - chiton_top
     - release bars, SIGNOFF PASS with frozen
     - +0.115
     - 0
     - +0.090
     - 0
     - 0
     - release 1.1
   * - :doc:`r015-release-1.1-rebuild`
     - both
     - ``make release-1.1 release-1.1-compare`` in a clean clone, 26 of 26 views equal to r013's
     -
     -
     -
     -
     -
     - release 1.1
   * - :doc:`r016-release-2.0`
     - chiton_rx
     - make signoff at 6.667 ns, SIGNOFF PASS
     - +0.530
     - 0
     - +0.148
     - 0
     - 0
     - release 2.0
   * - :doc:`r016-release-2.0`
     - chiton_top
     - make signoff at 6.667 ns, SIGNOFF PASS; own checks clocks and flat timing missed
     - +0.106
     - 0
     - +0.107
     - 0
     - 0
     - release 2.0
   * - :doc:`r017-release-2.0`
     - chiton_rx
     - release bars, SIGNOFF PASS
     - +0.530
     - 0
     - +0.148
     - 0
     - 0
     - release 2.0
   * - :doc:`r017-release-2.0`
     - chiton_top
     - release bars, SIGNOFF PASS
     - +0.106
     - 0
     - +0.107
     - 0
     - 0
     - release 2.0
   * - :doc:`r018-release-2.0-clocks`
     - chiton_rx
     - make signoff at 6.667 ns, SIGNOFF PASS, every own check passing; layout as r016
     - +0.530
     - 0
     - +0.148
     - 0
     - 0
     - release 2.0
   * - :doc:`r018-release-2.0-clocks`
     - chiton_top
     - make signoff at 6.667 ns, SIGNOFF PASS, every own check passing (clocks and flat timing mended)
     - +0.090
     - 0
     - +0.127
     - 0
     - 0
     - release 2.0
   * - :doc:`r019-release-2.0`
     - chiton_rx
     - release bars, SIGNOFF PASS
     - +0.530
     - 0
     - +0.148
     - 0
     - 0
     - release 2.0
   * - :doc:`r019-release-2.0`
     - chiton_top
     - release bars, SIGNOFF PASS
     - +0.090
     - 0
     - +0.127
     - 0
     - 0
     - release 2.0
   * - :doc:`r020-release-2.1-baseline`
     - both
     - power and static drop of release 2.0 on the ``u_rx3`` basis, 247.21 mW
     -
     -
     -
     -
     -
     - release 2.0
   * - :doc:`r021-release-2.1`
     - chiton_rx
     - make signoff, SIGNOFF PASS, 47.20 mW (``u_rx3``)
     - +0.152
     - 0
     - +0.125
     - 0
     - 0
     - release 2.1
   * - :doc:`r021-release-2.1`
     - chiton_top
     - make signoff, SIGNOFF PASS, 217.09 mW
     - +0.241
     - 0
     - +0.106
     - 0
     - 0
     - release 2.1
   * - :doc:`r021-release-2.1`
     - chiton_rx
     - release bars, SIGNOFF PASS
     - +0.152
     - 0
     - +0.125
     - 0
     - 0
     - release 2.1
   * - :doc:`r021-release-2.1`
     - chiton_top
     - release bars, SIGNOFF PASS
     - +0.241
     - 0
     - +0.106
     - 0
     - 0
     - release 2.1
   * - :doc:`r022-release-2.2-baseline`
     - both
     - 2.1's clock trees measured, the setup loss and the settings gate's chain traced
     -
     -
     -
     -
     -
     - release 2.1
   * - :doc:`r023-release-2.2`
     - chiton_rx
     - make signoff, SIGNOFF PASS, 45.11 mW (``u_rx3``), latency 1.130 ns
     - +0.199
     - 0
     - +0.138
     - 0
     - 0
     - release 2.2
   * - :doc:`r023-release-2.2`
     - chiton_top
     - make signoff, SIGNOFF PASS, 203.57 mW, clk insertion 2.071 ns
     - +0.459
     - 0
     - +0.121
     - 0
     - 0
     - release 2.2
   * - :doc:`r024-release-2.2`
     - chiton_rx
     - make signoff, SIGNOFF PASS, 45.09 mW (``u_rx3``), latency 1.177 ns, tree 5.013 mW
     - +0.269
     - 0
     - +0.140
     - 0
     - 0
     - release 2.2
   * - :doc:`r024-release-2.2`
     - chiton_top
     - make signoff, SIGNOFF PASS, 204.15 mW, clk insertion 2.053 ns, spread 0.208 ns
     - +0.223
     - 0
     - +0.119
     - 0
     - 0
     - release 2.2
   * - :doc:`r025-release-2.2`
     - chiton_rx
     - make signoff, SIGNOFF PASS, the port defects mended, tree 4.873 mW, spread 0.149 ns
     - +0.220
     - 0
     - +0.137
     - 0
     - 0
     - release 2.2
   * - :doc:`r025-release-2.2`
     - chiton_top
     - make signoff, SIGNOFF PASS, 202.66 mW, clk insertion 2.009 ns, spread 0.223 ns; spare check missed (190.3 um)
     - +0.232
     - 0
     - +0.120
     - 0
     - 0
     - release 2.2
   * - :doc:`r027-release-2.2`
     - chiton_top
     - r026: make signoff of df58241, SIGNOFF PASS at both levels, spare check met (126.7 um), the top's scan check failed (spare flop missing from the chain file)
     - +0.362
     - 0
     - +0.129
     - 0
     - 0
     - release 2.2
   * - :doc:`r027-release-2.2`
     - chiton_rx
     - make signoff, SIGNOFF PASS, layout the same bytes as r025's
     - +0.220
     - 0
     - +0.137
     - 0
     - 0
     - release 2.2
   * - :doc:`r027-release-2.2`
     - chiton_top
     - make signoff, SIGNOFF PASS, every own check passing; spares 126.7 um, 202.38 mW, clk insertion 2.058 ns, spread 0.247 ns
     - +0.362
     - 0
     - +0.129
     - 0
     - 0
     - release 2.2
