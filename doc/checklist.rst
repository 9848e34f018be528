Checklist results
=================

Each target of the specification against its measured figure on the final layouts of
both levels of release 1.1. Every figure comes from run r013: ``make signoff`` in a clean
clone of commit 8de1cf2, whose sign-off runs are ``chiton_rx`` and ``chiton_top`` (verdicts
SIGNOFF PASS at both levels) and whose own checks ran on the same layouts. The top is
release 1.0's with a metal-only ECO; where a figure differs from release 1.0's (run r011),
the row says so. Slack is the
worst over every path of the mode, with 5% on-chip variation, the specification's clock
uncertainty and the extraction's parasitics. Timing of the top treats the partitions as
their timing models; flat timing reads both netlists with their own parasitics.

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
     - 7.5 ns: setup at slow, hold at fast
     - setup +0.162 ns, hold +0.105 ns
     - pass
     - ``chiton_rx`` slack
   * - core clock, func, top
     - as above
     - setup +0.115 ns, hold +0.090 ns (as in 1.0); the new paths of 1.1 have at least
       +3.19 ns of setup and +0.31 ns of hold
     - pass
     - ``chiton_top`` slack, the ECO's log
   * - mbist mode, partition and top
     - as above
     - partition +0.162 / +0.105 ns, top +0.115 / +0.090 ns
     - pass
     - slack
   * - scan_capture mode, partition and top
     - as above
     - partition +0.162 / +0.108 ns, top +0.115 / +0.090 ns
     - pass
     - slack
   * - scan_shift mode at 25 MHz, partition and top
     - 40 ns, setup and hold
     - partition +22.557 / +0.108 ns, top +0.602 / +0.090 ns
     - pass
     - slack
   * - AXI4-Lite clock, derived, synchronous
     - 15 ns (66.7 MHz)
     - 15 ns in every mode but scan_shift, timed with clk; clocks 44 of 44 items
     - pass
     - ``chiton_top`` clocks, slack
   * - JTAG TCK, asynchronous
     - 50 ns (20 MHz)
     - 10 of 10 crossing items
     - pass
     - ``chiton_top`` crossings
   * - west edge inputs (ADC samples, trigger)
     - input delay 3.0 ns
     - budget set by the mode constraints (sdc 40 of 40 items) and every path met (slack 84 of 84 items)
     - pass
     - ``chiton_top`` slack
   * - east edge stream outputs
     - output delay 4.1 ns
     - worst output setup +1.795 ns over all outputs at slow
     - pass
     - ``chiton_top`` slack
   * - east edge AXI4-Lite
     - 6.0 ns each way
     - budget set by the mode constraints (sdc 40 of 40 items) and every path met (slack 84 of 84 items)
     - pass
     - ``chiton_top`` slack
   * - passing bus, north in and south out
     - 3.8 ns each side
     - met; worst output ``cal_out[108]`` +1.795 ns
     - pass
     - ``chiton_top`` slack
   * - JTAG on the south edge
     - 10 ns each way
     - budget set by the mode constraints (sdc 40 of 40 items) and every path met (slack 84 of 84 items)
     - pass
     - ``chiton_top`` slack
   * - port registers against the mean clock
     - within 300 ps
     - partition +0.044 ns (239 port registers), top -0.080 ns (773)
     - pass
     - ``make check-clocks-rx``, ``check-clocks-top``
   * - flat timing across the hierarchy
     - every mode at slow and fast
     - worst setup +0.115 ns (func, mbist and scan_capture at slow), +0.517 ns in scan_shift; worst hold +0.090 ns (every mode at fast); no net unannotated
     - pass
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
     - rectangle, 52% at the start, frozen at RTL freeze
     - 1614.72 x 665.28 um (the locked goal), 0.520 at the floorplan
     - pass
     - ``chiton_rx`` goals, ``make check-floorplan-rx``
   * - top outline
     - frozen at RTL freeze
     - 2335.20 x 2797.20 um (the locked goal)
     - pass
     - ``chiton_top`` goals
   * - channels between partitions
     - plain, at most 30 um
     - 30.00 um each
     - pass
     - ``make check-decap-top``
   * - signal and grid layers, partition
     - signals Metal1 to Metal5, grid on Metal5 and TopMetal1
     - as required
     - pass
     - ``chiton_rx`` routing, ``make check-floorplan-rx``
   * - TopMetal2 at the top
     - power only
     - supplies only
     - pass
     - ``chiton_top`` routing, ``make check-floorplan-top``
   * - static IR drop, partition
     - 0.6% at the workload (its share of 2% at 1.25 times)
     - 0.064%
     - pass
     - ``chiton_rx`` ir
   * - static IR drop, top, partitions counted
     - 1.0% at the workload
     - VDD 0.853%, VSS 0.80% from the six VDD and six VSS taps
     - pass
     - ``chiton_top`` ir
   * - supply current at each tap
     - 
     - VDD south 33.05, 29.25, 29.44 mA and north 31.27, 28.05, 28.18 mA (south edge 51.2%);
       VSS south 36.15, 29.47, 29.76 mA and north 31.44, 26.48, 25.93 mA (south edge 53.2%);
       the six taps of a rail carry its 179.3 mA
     - 
     - ``make tap-currents``
   * - static IR drop, both levels together
     - 1.6% at the workload (2% at 1.25 times)
     - 0.917% (0.853% + 0.064%)
     - pass
     - both ir checks
   * - antennas
     - none on the final GDS
     - none at either level
     - pass
     - antenna checks
   * - fill density
     - the kit's rules on every layer
     - DRC clean with the density rules at both levels
     - pass
     - drc checks
   * - decap
     - decap in every gap it fits
     - no run of plain fill that takes a decap, at either level
     - pass
     - ``make check-decap-rx``, ``check-decap-top``
   * - spare cells
     - about 1% of cells, every flop within 150 um
     - partition 1.24%, 112.2 um; top 1.39% still free after the ECO took 6 cells (1.41% in
       1.0), 125.3 um
     - pass
     - ``make check-spares-rx``, ``check-spares-top``
   * - DRC, merged GDS
     - clean
     - partition 0 markers; top 3 of 3 items with the partitions from their own run
     - pass
     - drc checks
   * - the kit's extra DRC rules (left out by sign-off, as at a release)
     - 
     - partition none of 272 rules; top one violation of TM1Fil.b, two TopMetal1 fill
       boxes 1.9 um apart where two fill tiles meet, also in release 1.0
     - open
     - ``make drc-extra-rx``, ``drc-extra-top`` (run record r013)
   * - LVS, merged GDS
     - clean
     - partition 10 of 10, top 11 of 11 items
     - pass
     - lvs checks
   * - metal-only change of release 1.1
     - no cell added, removed, moved or resized; base layers unchanged
     - 0 cells added, removed, resized or moved; 16 nets rerouted (5 new); masks Metal1 to
       Metal5 and Via1 to Via4, no base layer
     - pass
     - ``chiton_top`` frozen, ``make check-metal-eco``, ``mask-list``
   * - the partition's views
     - those of release 1.0
     - 13 of 13 files equal, the GDS by its layout hash
     - pass
     - ``make partition-compare``
   * - shapes off the 5 nm grid
     - none outside the kit's cells
     - only in the kit's SRAM cells, none in the project's cells
     - pass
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
     - partition engine done without fault after 5,136 cycles; the TAP reads MBIST_STATUS 0x06 (done, passed, no fault in any of the five engines) on the top's final netlist
     - pass
     - ``make check-mbist-rx``, ``check-mbist-top``
   * - scan
     - full scan, eight chains a level
     - every flop a scan flop; eight chains of 463 to 464 flops in a partition and of 2,533 to 2,541 at the top through the partitions, shifted and captured on the final netlists; the spare flop that holds ``DROPPED`` keeps its place in its chain
     - pass
     - ``make check-scan-rx``, ``check-scan-top``
   * - throughput
     - four 133 MS/s streams and a profile per receiver per run
     - 533.3 input samples per us
     - pass
     - bench ``workload``
   * - cell counts
     - about 15,000 a partition and 14,000 in the top's logic, 74,000 in all
     - partition 14,612, top's own logic 13,826, all levels 72,274 (logic cells without buffers from synthesis of the 1.1 RTL; 13,793 and 72,241 in 1.0, whose cells the layout keeps)
     - pass
     - size checks
   * - mutants
     - 85% of the draw over all modules, 70% of the control draw
     - partition 26 of 30 (86.7%) and 16 of 20 (80%), top 28 of 30 (93.3%) and 17 of 20 (85%)
     - pass
     - mutants checks
   * - coverage
     - 90% of lines and branches
     - partition 98.7% and 99.1%, top 98.7% and 96.9%
     - pass
     - coverage checks
   * - four-state check of the control outputs after reset
     - no control output unknown
     - no control output unknown after reset
     - pass
     - ``make sim-x``

Open items
----------

No target of the specification misses, and no sign-off item is pending. The kit's extra
DRC rules, which sign-off leaves out, find one fill spacing at the top (above), which is
open. Four mutants of the partition's draw survive,
each argued in run record r010, and the partition's score passes; runs from random
register values do not catch them either (``make bench-random``). Sign-off's draw put no
mutant on the new lines of 1.1. The release run with sign-off's release bars is recorded
apart from this table (run r014).
