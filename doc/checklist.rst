Checklist results
=================

Each target of the specification against its measured figure on the final layouts of
both levels of release 2.2, from ``make signoff`` of release 2.2 (run r027, commit 859edc6:
SIGNOFF PASS at both levels, every own check passing), whose own checks ran on the same
layouts. The partition's layout is the same bytes as in run r025. Slack is the worst over every path of the mode, with 5% on-chip variation, the
specification's clock uncertainty and the extraction's parasitics. Clock figures are at
the slow corner, midway between early and late, on the routed layouts' extraction. Timing
of the top treats the partitions as their timing models, and flat timing reads both
netlists with their own parasitics. The earlier builds of 2.2 (runs r023 to r025) are in their run
records. Release 2.1's figures follow under `Release 2.1`_,
release 2.0's under `Release 2.0`_; release 1.1's are in run record r013.

Release 2.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 8 10

   * - target
     - required
     - measured (r027)
     - result
     - source
   * - power at the peak workload, typical corner
     - at most 208.4 mW (4% under 2.1), the top's own logic not rising; locked ceilings 48.1 mW (partition) and 221.4 mW
     - 202.38 mW (2.1: 217.09 mW), 6.8% less; partition 44.88 mW (``u_rx3``); top's own 22.85 mW (2.1: 28.31 mW)
     - met
     - ``chiton_top`` and ``chiton_rx`` power, goals
   * - partition clk latency, midway, slow
     - at most 1.3 ns
     - 1.031 ns (late 1.082 ns; 2.1: 1.817 and 1.908 ns)
     - met
     - latency file, r027
   * - partition clk tree
     - at least 40% fewer cells than 813, less wire than 90.7 mm, power at most 5.08 mW
     - 623 cells (-23%), 7 levels, 89.6 mm, 4.873 mW; the fanout limit of 8 needs 560 cells at least
     - power and wire met; cells missed
     - ``runs/clocks/r027-rx_tree.txt``, ``runs/power/r027-chiton_rx-u_rx3.txt``
   * - top clk mean insertion at its registers
     - at most 2.4 ns
     - 2.058 ns (2.1: 2.998 ns extracted)
     - met
     - ``make check-clocks-top``
   * - top clk tree
     - at least 40% fewer cells than 2,287, less wire than 273.1 mm, power at most 5.03 mW
     - 986 cells (-57%), 11 levels, 261.0 mm, 4.071 mW
     - met
     - ``runs/clocks/r027-top_tree.txt``, ``runs/power/r027-chiton_top.txt``
   * - axil_clk and jtag_tck trees
     - no rise over 0.479 and 0.046 mW
     - 0.355 and 0.038 mW; axil_clk 0.108 ns after clk's mean (0 to 0.3 ns allowed)
     - met
     - ``runs/power/r027-chiton_top.txt``, ``make check-clocks-top``
   * - timing generator's settings and shadows
     - gated, about 1.9 mW less
     - ``u_timing`` 2.833 -> 0.869 mW
     - met
     - ``runs/power/r027-chiton_top.txt``
   * - skew at the registers, gated registers included
     - partition 0.15 ns, top 0.265 ns
     - partition 0.149 ns; top 0.247 ns
     - met
     - ``make check-clocks-rx``, ``check-clocks-top``
   * - partitions' registers from the top's mean
     - -0.15 to 0 ns
     - -0.132 to -0.020 ns
     - met
     - ``make check-clocks-top``
   * - core clock, every mode, partition
     - 6.667 ns; setup and hold at least +0.090 ns
     - setup +0.220 ns, hold +0.137 ns (func, mbist, scan_capture); scan_shift +22.577 ns and +0.137 ns; 84 of 84 slack items
     - met
     - ``chiton_rx`` slack
   * - core clock, every mode, top
     - as above
     - setup +0.362 ns (``u_buf1``'s read data into ``read_data[17]``), hold +0.129 ns (func, mbist, scan_capture); scan_shift +1.667 ns and +0.129 ns; 84 of 84 slack items, gating checks among them
     - met
     - ``chiton_top`` slack
   * - flat timing across the hierarchy
     - every mode at slow and fast, at least +0.090 ns
     - setup +0.220 ns, hold +0.129 ns; scan_shift setup +1.683 ns; no net unannotated
     - met
     - ``make flat-timing``
   * - port registers against the mean clock
     - within 300 ps
     - partition +0.090 ns, top -0.132 ns
     - met
     - ``make check-clocks-rx``, ``check-clocks-top``
   * - outlines, pins and taps
     - 2.1's, as die-area goals
     - goals 3 of 3 and 4 of 4; taps on 2.1's positions
     - met
     - goals, ``make check-floorplan-rx``, ``check-floorplan-top``
   * - static IR drop
     - 0.6% in a partition, 1.0% at the top
     - partition 0.075% (VDD), 0.052% (VSS); top 0.808% and 0.805%
     - met
     - ``chiton_rx`` and ``chiton_top`` ir
   * - supply current at each tap
     - recorded
     - 168.6 mA a rail; VDD south 51.2%, VSS south 56.0%; each tap in the integration notes
     - recorded
     - ``make tap-currents``
   * - channels, decap
     - at most 30 um; decap in every gap
     - 30.00 um; no gap at either level
     - met
     - ``make check-decap-rx``, ``check-decap-top``
   * - spare cells
     - about 1%, every flop within 150 um of a group
     - partition 1.19%, 111.1 um; top 1.65%, 126.7 um
     - met
     - ``make check-spares-rx``, ``check-spares-top``
   * - DRC, LVS, antennas, density on the merged GDS
     - clean
     - clean at both levels; fill spacing kept
     - met
     - drc, lvs, antenna checks, ``make check-fill-rx``, ``check-fill-top``
   * - the kit's extra DRC rules
     - recorded
     - top GDS of r027 (run on r026's, the same bytes): 272 rules, no violation (8,073 s on 4 threads beside other runs); partition GDS of r025, the same bytes as r027's: 272 rules, no violation (3,346 s on 3 threads)
     - met
     - ``make drc-extra-rx``, ``drc-extra-top``
   * - scan
     - eight chains a level, shift and capture on both final netlists
     - pass
     - met
     - ``make check-scan-rx``, ``check-scan-top``
   * - MBIST
     - all ten SRAMs from the TAP on the final netlists
     - pass, status 0x06
     - met
     - ``make check-mbist-rx``, ``check-mbist-top``
   * - faults of ``STATUS.DROPPED``
     - each caught
     - 6 of 6
     - met
     - ``chiton_top`` faults
   * - mutants
     - 85% and 70% at each level
     - partition 26 of 30 and 16 of 20, top 27 of 30 and 17 of 20
     - met
     - mutants checks
   * - coverage
     - 90% of lines and branches
     - partition 98.5% and 98.9%, top 98.6% and 96.6%
     - met
     - coverage checks
   * - release bars
     - SIGNOFF PASS with ``--release`` at both levels
     - SIGNOFF PASS at ``chiton_rx`` (30 checks, record 15 of 15) and ``chiton_top`` (32 checks, record 16 of 16)
     - met
     - ``signoff run --release``
   * - release 2.1 buildable
     - rebuilt from d6b34a3 equal to r021's views
     - 26 of 26 the same bytes, in the working repository (r023, 1,118 s) and as a new user in a clean clone with an empty HOME (619 s)
     - met
     - ``make release-2.1-compare``

The four port defects of the earlier builds (readout before ``prof_done``, the result
order after a stall, the deskew line after a short core reset, ``MBIST_STATUS`` at the end
of a test) are mended, each with a test that fails on the previous RTL: ``make unit-accum``,
``unit-merge``, ``unit-deskew`` with ``unit-proof-deskew``, and ``unit-tap``. Open items of
2.2: the partition's tree against its cell target (below the fanout limit's bound), the
locked bench's gaps and mutant survivors, and timing models without on-chip variation
(README, Open).

Release 2.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 8 10

   * - target
     - required
     - measured (r021)
     - result
     - source
   * - power at the peak workload, typical corner
     - at least 10% under release 2.0 on the most active basis: 222.49 mW
     - 217.09 mW (2.0: 247.21 mW on the ``u_rx3`` basis, r020), 12.2% less; partition
       47.20 mW (``u_rx3``), the other copies 45.82 to 46.49 mW; top's own 28.31 mW
       (2.0: 30.66 mW)
     - met
     - ``chiton_top`` and ``chiton_rx`` power, r020
   * - core clock, every mode, partition
     - 6.667 ns; setup and hold at least +0.090 ns
     - setup +0.152 ns, hold +0.125 ns (func, mbist, scan_capture); scan_shift
       +22.455 ns and +0.125 ns; 84 of 84 slack items
     - met
     - ``chiton_rx`` slack
   * - core clock, every mode, top
     - as above
     - setup +0.241 ns, hold +0.106 ns (func, mbist, scan_capture); scan_shift +0.712 ns
       and +0.106 ns; 84 of 84 slack items, gating checks among them
     - met
     - ``chiton_top`` slack
   * - ``m_axis_tready``'s worst path
     - fixed at its cause
     - +0.241 ns (to ``m_axis_tdata[45]``; 2.0: +0.090 ns to ``queue_read[2]``)
     - met
     - ``chiton_top`` slack
   * - flat timing across the hierarchy
     - every mode at slow and fast, at least +0.090 ns
     - setup +0.152 ns, hold +0.106 ns; scan_shift setup +0.813 ns; no net unannotated
     - met
     - ``make flat-timing``
   * - top clock insertion
     - within 0.1 ns of 2.0's 2.994 ns
     - 3.031 ns, skew 0.265 ns; axil_clk 2.979 ns; sign-off's clk arrival 2.998 ns (2.0:
       2.966 ns)
     - met
     - ``make check-clocks-top``, ``chiton_top`` clocks
   * - partitions' balance
     - their registers near the top's clk mean
     - latency 1.908 ns late, 1.817 ns midway; registers -0.141 to -0.030 ns from the top's
       mean
     - met
     - ``make check-clocks-top``
   * - port registers against the mean clock
     - within 300 ps
     - partition +0.063 ns, top +0.184 ns
     - met
     - ``make check-clocks-rx``, ``check-clocks-top``
   * - outlines, pins and taps
     - 2.0's: 1614.72 x 661.50 um and 2335.20 x 2782.08 um as die-area goals
     - goals 2 of 2 and 3 of 3; floorplans 0.528 and 0.357; taps on 2.0's positions
     - met
     - goals, ``make check-floorplan-rx``, ``check-floorplan-top``
   * - static IR drop
     - 0.6% in a partition, 1.0% at the top, towards the 0.9% aim
     - partition 0.068% (VDD), 0.048% (VSS); top 0.862% and 0.858%
     - met
     - ``chiton_rx`` and ``chiton_top`` ir
   * - supply current at each tap
     - recorded
     - 180.9 mA a rail; VDD south 51.7%, VSS south 56.5%; each tap in the integration
       notes
     - recorded
     - ``make tap-currents``
   * - channels, decap
     - at most 30 um; decap in every gap
     - 30.00 um; no gap at either level
     - met
     - ``make check-decap-rx``, ``check-decap-top``
   * - spare cells
     - about 1%, every flop within 150 um of a group
     - partition 1.16%, 111.9 um; top 1.34%, 125.6 um
     - met
     - ``make check-spares-rx``, ``check-spares-top``
   * - DRC, LVS, antennas, density on the merged GDS
     - clean
     - clean at both levels; fill spacing kept
     - met
     - drc, lvs, antenna checks, ``make check-fill-rx``, ``check-fill-top``
   * - the kit's extra DRC rules
     - recorded
     - partition GDS of r021: 272 rules, no violation (3,291 s); top GDS of r021: 272 rules, no violation (9,103 s)
     - met
     - ``make drc-extra-rx``, ``drc-extra-top``
   * - scan
     - eight chains a level, shift and capture on both final netlists
     - pass
     - met
     - ``make check-scan-rx``, ``check-scan-top``
   * - MBIST
     - all ten SRAMs from the TAP on the final netlists
     - pass, status 0x06
     - met
     - ``make check-mbist-rx``, ``check-mbist-top``
   * - faults of ``STATUS.DROPPED``
     - each caught
     - 6 of 6
     - met
     - ``chiton_top`` faults
   * - mutants
     - 85% of 30 and 70% of 20 at each level
     - partition 26 of 30 and 16 of 20, top 26 of 30 and 18 of 20
     - met
     - mutants
   * - coverage
     - 90% of lines and branches
     - partition 98.7% and 99.1%, top 98.8% and 97.0%
     - met
     - coverage
   * - four-state check of the control outputs after reset
     - no X or Z
     - pass
     - met
     - ``make sim-x``
   * - throughput
     - four 150 MS/s streams (598 input samples per us)
     - 599.9
     - met
     - bench ``workload``
   * - cells
     - about 15,000 a partition, 14,000 in the top, 74,000 in all
     - 14,825, 12,848, 72,148 logic cells
     - met
     - size checks
   * - release 2.0 still builds
     - from its commit, equal to r018's views
     - all 26 views the same bytes (``make release-2.0-compare``, 1,255 s, and 1,123 s in a
       clean clone)
     - met
     - ``runs/handoff/r021-release-2.0-compare.txt``

Open at release 2.1:

* The timing generator's settings and shadows keep their hold multiplexers (about
  1.9 mW): gated, they raised the top's mean clock insertion to 3.121 ns (run record r021).
* The clock trees grew with the new gates and were not made smaller; downsizing was not
  tried.
* After a core reset shorter than the deskew, the deskew line does not keep the samples
  taken before the reset; the locked bench does not reach the case (mended in 2.2).
* The partition's setup margin fell from +0.530 to +0.152 ns on the accumulator's add;
  the cause was not analysed.
* The testbench and its limits, the mutant survivors and the timing models' lack of
  on-chip variation, as under release 2.0 below.

Release 2.0
-----------

The rows below are release 2.0's figures (run r018, commit 63fe577).

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 8 10

   * - target
     - required
     - measured
     - result
     - source
   * - core clock, func, partition
     - 6.667 ns: setup at slow, hold at fast
     - setup +0.530 ns, hold +0.148 ns
     - met
     - ``chiton_rx`` slack
   * - core clock, func, top
     - as above
     - setup +0.090 ns (release 1.1: +0.115 ns; below), hold +0.127 ns
     - met
     - ``chiton_top`` slack
   * - mbist mode, partition and top
     - as above
     - partition +0.530 ns and +0.148 ns, top +0.090 ns and +0.127 ns
     - met
     - slack
   * - scan_capture mode, partition and top
     - as above
     - partition +0.530 ns and +0.148 ns, top +0.090 ns and +0.127 ns
     - met
     - slack
   * - scan_shift mode at 25 MHz, partition and top
     - 40 ns, setup and hold
     - partition +22.47 ns and +0.149 ns, top +0.764 ns and +0.127 ns
     - met
     - slack
   * - hold after the ECO round
     - at least release 1.1's: +0.105 ns in the partition, +0.090 ns at the top
     - +0.148 ns and +0.127 ns
     - met
     - slack
   * - partitions' core reset from its stage
     - 2.5 ns at the top, recovery inside, in all four modes
     - recovery +2.99 ns and removal +0.22 ns into the partitions in func and mbist, in the flow's extraction of the final layout; in the scan modes the partitions take the ``rst_n`` pin
     - met
     - ``chiton_rx`` and ``chiton_top`` slack
   * - AXI4-Lite clock, derived, synchronous
     - 13.334 ns (75 MHz)
     - clocks 44 of 44, axil_clk -0.036 ns from clk's mean
     - met
     - ``chiton_top`` clocks, slack
   * - JTAG TCK, asynchronous
     - 50 ns (20 MHz), crossing wires within 6.667 ns
     - crossings 10 of 10
     - met
     - ``chiton_top`` crossings
   * - clock trees
     - axil_clk balanced to clk at the crossing registers
     - partition 1.835 ns mean, 0.133 ns skew; top clk 2.994 ns mean, 0.472 ns skew, axil_clk 0.033 ns; the partitions' registers -0.144 to -0.035 ns from the top's clk mean
     - met
     - ``chiton_rx`` and ``chiton_top`` clocks
   * - west edge inputs (ADC samples, trigger)
     - input delay 3.0 ns
     - sdc 40 of 40, slack 84 of 84; converter inputs hold above the top's worst, +0.127 ns
     - met
     - ``chiton_top`` slack
   * - east edge stream outputs
     - output delay 4.1 ns
     - +0.944 ns (``m_axis_tuser[0]``)
     - met
     - ``chiton_top`` slack
   * - east edge AXI4-Lite
     - 6.0 ns each way
     - sdc 40 of 40, slack 84 of 84
     - met
     - ``chiton_top`` slack
   * - passing bus, north in and south out
     - 3.8 ns each side
     - at least +0.944 ns, the worst output path of the top
     - met
     - ``chiton_top`` slack
   * - JTAG on the south edge
     - 10 ns each way
     - sdc 40 of 40, slack 84 of 84
     - met
     - ``chiton_top`` slack
   * - port registers against the mean clock
     - within 300 ps
     - partition -0.056 ns; top -0.144 ns (``u_rx0``); ``adc_trigger``'s register moved from +0.389 to -0.062 ns by the post-tree script, the flow's figures (r016: +0.381 ns)
     - met
     - ``make check-clocks-rx``, ``check-clocks-top``
   * - flat timing across the hierarchy
     - every mode at slow and fast
     - setup +0.156 ns in func, mbist and scan_capture, +0.830 ns in scan_shift, hold +0.127 ns, no net unannotated (r016: -0.166 ns)
     - met
     - ``make flat-timing`` on the runs' parasitics

Layout
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 8 10

   * - target
     - required
     - measured
     - result
     - source
   * - partition outline
     - rectangle of whole rows nearest 52%, frozen at RTL freeze, die at most
       1,160,000 um2
     - 1614.72 x 661.50 um (1,068,137 um2), 0.519 at the floorplan
     - pass
     - ``chiton_rx`` goals, ``make check-floorplan-rx``
   * - top outline
     - frozen at RTL freeze, die at most 7,055,000 um2
     - 2335.20 x 2782.08 um (6,496,714 um2), top column 0.360 at the floorplan
     - pass
     - ``chiton_top`` goals
   * - channels between partitions
     - plain, at most 30 um
     - 30.00 um
     - met
     - ``make check-decap-top``
   * - wires of the top column
     -
     - 45.5% of the vertical tracks at mid-height (58.0% by the guide), 16.5% and 13.2% across the south and north buffers
     -
     - ``make column-wires-top``
   * - routed wire length
     -
     - 909,906 um and 3,196,169 um
     -
     - ``chiton_rx`` and ``chiton_top`` routing
   * - signal and grid layers, partition
     - signals Metal1 to Metal5, grid on Metal5 and TopMetal1
     - signals Metal2 to Metal5, supplies on TopMetal1
     - met
     - ``chiton_rx`` routing, ``make check-floorplan-rx``
   * - TopMetal2 at the top
     - power only
     - supplies only
     - met
     - ``chiton_top`` routing, ``make check-floorplan-top``
   * - static IR drop, partition
     - 0.6% at the workload (its share of 2% at 1.25 times)
     - 0.072% (VDD), 0.047% (VSS)
     - met
     - ``chiton_rx`` ir
   * - static IR drop, top, partitions counted
     - 1.0% at the workload
     - 0.954% and 0.950%
     - met
     - ``chiton_top`` ir
   * - supply current at each tap
     -
     - VDD 200.0 mA, 51.7% south; VSS 199.9 mA, 56.6% south
     -
     - ``make tap-currents``
   * - static IR drop, both levels together
     - 1.6% at the workload (2% at 1.25 times)
     - 1.026% (VDD)
     - met
     - both ir checks
   * - antennas
     - none on the final GDS
     - 0 nets at both levels
     - met
     - antenna checks
   * - fill density
     - the kit's rules on every layer
     - density rules met at both levels
     - met
     - drc checks
   * - fill spacing across tile edges
     - TM1Fil.b and TM2Fil.b 3.00 um, M1Fil.b to M5Fil.b 0.42 um, AFil.b 0.42 um,
       GFil.c 0.80 um
     - no pair too close: 305,312 and 1,869,128 fill shapes
     - met
     - ``make check-fill-rx``, ``check-fill-top``, ``fill-selftest``
   * - decap
     - decap in every gap it fits
     - no gap without decap
     - met
     - ``make check-decap-rx``, ``check-decap-top``
   * - spare cells
     - about 1% of cells, every flop within 150 um
     - 1.24% and 112.2 um; 1.28% and 125.7 um
     - met
     - ``make check-spares-rx``, ``check-spares-top``
   * - DRC, merged GDS
     - clean
     - clean at both levels (590 rules and density)
     - met
     - drc checks
   * - the kit's extra DRC rules (left out by sign-off, as at a release)
     -
     - no violation of the 272 rules at either level on r016's GDS, TM1Fil.b included (run record r017); r018's top GDS: no violation (run record r019)
     -
     - ``make drc-extra-rx``, ``drc-extra-top``
   * - LVS, merged GDS
     - clean
     - 10 of 10 and 11 of 11
     - met
     - lvs checks
   * - shapes off the 5 nm grid
     - none outside the kit's cells
     - only inside the kit's SRAM cells
     - met
     - ``make check-offgrid-top``

Test and function
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 8 10

   * - target
     - required
     - measured
     - result
     - source
   * - MBIST
     - all ten SRAMs from the TAP, passing on the final netlist
     - partition 5,136 cycles; top ``MBIST_STATUS`` 0x06
     - met
     - ``make check-mbist-rx``, ``check-mbist-top``
   * - scan
     - full scan, eight chains a level
     - 463 or 464 flops a chain in the partition, 2,534 to 2,542 at the top through the partitions; shift and capture pass
     - met
     - ``make check-scan-rx``, ``check-scan-top``
   * - throughput
     - four 150 MS/s streams and a profile per receiver per run, at least 598 input
       samples per us
     - 599.9 input samples per us
     - pass
     - bench ``workload``
   * - cell counts
     - about 15,000 a partition and 14,000 in the top's logic, 74,000 in all
     - partition 14,134, top's own logic 13,480, all levels 70,016 (logic cells without
       buffers, synthesis of the 2.0 RTL at high effort)
     - pass
     - size checks
   * - faults of ``STATUS.DROPPED``
     - each of the six caught
     - six of six caught by bench run ``dropped``
     - pass
     - ``chiton_top`` faults
   * - mutants
     - 85% of the draw over all modules, 70% of the control draw
     - 26 of 30 and 16 of 20; 26 of 30 and 18 of 20
     - met
     - mutants checks
   * - coverage
     - 90% of lines and branches
     - 98.7% and 99.1%; 98.7% and 96.9%
     - met
     - coverage checks
   * - four-state check of the control outputs after reset
     - no control output unknown
     - passes
     - met
     - ``make sim-x``

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench is locked for release 2.0, so its known limits stay open. It does not drive
``PROFILE_DROPS`` to saturation, and it checks the cycle in which ``DROPPED`` rises only
to within 8 to 16 cycles. Its twelve runs take about 56 s (r018), over the 40 s at which sign-off
notes that its gate-level and mutant checks grow slow. The mutant draws of 2.0 leave
survivors at both levels (partition 4 of 30 and 4 of 20, top 4 of 30 and 2 of 20), listed
in run record r016, and no test was added for them.

Targets missed at release 2.0:

* The worst setup slack of the top, +0.090 ns on ``m_axis_tready`` to
  ``u_merge.queue_read[2]``, is 25 ps under release 1.1's +0.115 ns. Sign-off counts the
  4.1 ns input budget from the clock at a reference register 0.338 ns after the capturing
  flop's, which leaves 1.65 ns inside the block at 6.667 ns, and 0.36 ns of it goes to the
  delay cells that hold repair puts on the port and at the flop for the fast corner.
  Capture bands, a 0.75 ns slew bound and a 0.15 ns setup margin in the ECO round were
  tried (runs r016 and r018); clocking the flop later was not (run record r018).
* The top's static drop is 0.954% (VDD) and 0.950% (VSS), within the 1.0% bar but above
  the 0.9% that the plan designed the grid for.

The two own checks that r016 missed pass in r018: ``make check-clocks-top`` (the
``adc_trigger`` register moved to an earlier net of the tree) and
``make flat-timing`` (the top's tree now balances the partitions against their registers'
measured latency); see the design review's rows C1 to C3.

Both targets missed at release 2.0 are met in release 2.1 (table above). No item of
sign-off is pending.
