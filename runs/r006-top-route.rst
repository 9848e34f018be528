r006: top routed after widening the top column
==============================================

The congestion map of r005 showed the overflow in the top column alone, almost all of it
vertical: the partitions' port nets, the passing bus and the top's logic competed there
with the TopMetal1 supply straps. The column was widened (die 2332.80 x 2812.32 um
against 2109.12 x 2812.32 um) and the readout buffers moved to its north-east and
south-east corners, which freed the middle of the column for the port nets. Global
routing then converged and detailed routing finished.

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
