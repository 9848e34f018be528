Checklist results
=================

Each target of the specification against its measured figure on the final layouts of
both levels of release 2.0. Figures of the layouts come from ``make signoff`` of release
2.0 (run r018, commit 63fe577: SIGNOFF PASS at both levels, every own check passing), whose own
checks ran on the same layouts. Release 2.0's first sign-off, run r016, is superseded at the
top; the partition's layout is the same in both. Release 1.1's figures are in run record r013. Slack is the worst over every
path of the mode, with 5% on-chip variation, the specification's clock uncertainty and
the extraction's parasitics. Timing of the top treats the partitions as their timing
models, and flat timing reads both netlists with their own parasitics.

Timing
------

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
------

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
-----------------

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

Open items
----------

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

No item of sign-off is pending.
