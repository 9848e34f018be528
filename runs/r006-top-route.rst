r006: top routed after widening the top column
==============================================

The congestion map of r005 showed the overflow in the top column alone, almost all of it
vertical: the partitions' port nets, the passing bus and the top's logic competed there
with the TopMetal1 supply straps. The measured overflow was 142,278 tracks,
most on Metal2 (163% of capacity), then Metal4 and TopMetal1. Three causes showed: the
64 converter input buffers were legalised into the channel, 1.6 mm from their pins, so
each net crossed a partition twice; 1,300 to 1,600 vertical wires crossed the column's
mid-height against about 920 tracks, where the two readout buffers also took 119 um of
its width; and the east pins were spread behind the buffers.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - overflow, tracks
   * - before
     -
     - 142,278
   * - c
     - port strip west of the partitions, column utilization 0.45
     - 53,723
   * - d
     - utilization 0.40, east pins beside the buffers
     - 24,277
   * - e
     - utilization 0.36
     - 12,288
   * - f
     - readout buffers to the column's north-east and south-east corners
     - 5,372
   * - final
     - region density 0.45, layer adjustments set per layer
     - 815 against the held-back margin, none against real tracks

The die became 2335.68 x 2797.20 um with a 650.40 um column. Detailed routing finished
with no violations and no antenna violations (1,047 diodes at the partition edges).
The clk tree puts the top's registers at 3.165 ns mean, the partitions' registers at
+0.024 to +0.056 ns from it, and the farthest port register at +0.172 ns; axil_clk is
balanced to clk within 24 ps by four delay cells at its root.

A partial sign-off run on the routed top (``signoff_top_1``, excerpt in
``runs/signoff/``) gave:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   36 of 37 items passed  (scan_out port buffers)
   FAIL  slack        78 of 84 items passed
         setup/func/slow_1p08V_125C: -0.006794 ns, u_merge.read_pointer[4] to u_merge.g_queue[4].stored[25]
         hold/scan_shift/slow_1p08V_125C: -1.4426 ns, u_tap.mbist_run to u_mbist.u_run_sync.first
   PASS  clocks       44 of 44 items passed

The hold miss is the memory-test request crossing from jtag_tck into clk. In scan_shift
both clocks are the 40 ns scan clock in phase, so the crossing is timed as a same-clock
path, and jtag_tck's tree is about 1.4 ns shorter than clk's at that synchroniser. A delay
on that one net, placed by the ECO stage, is the planned fix; it was not made in this
run. The two setup endpoints miss by under 7 ps. The earlier partial run
(``top_probe1``) on the previous layout also showed clock slew at one readout buffer's
clock pin and load on one timing-generator output; neither appears here.

Not run on the top: the whole sign-off (bench, gatesim, equivalence, power, IR drop,
DRC and LVS on the merged GDS).
