r003: top placement
===================

The top was placed on a 2109.12 x 2812.32 um die with the four partitions as placed
abstracts (placement-time views with ideal clocks) in a column at the west, 30 um
channels, and a top column 423.84 um wide at 54.8%. Setup met in every mode at the slow
corner: +0.325 ns in func, mbist and scan_capture, +9.06 ns in scan_shift. The worst path
is a readout buffer's read into its capture register (``u_merge.u_buf0.read_data[61]``).

In the scan modes, ``test_mode`` passes ``rst_n`` around the reset synchronisers
straight to the register slave's ready outputs, and the 7 ns bound on the reset input
failed by 1.5 ns. The three resets are held at 1 by case analysis in scan_shift and
scan_capture, with the reason in the constraints; they stay timed in func and mbist.

Not checked here: timing through the partitions' clock latency (the views have ideal
clocks), hold, and the TopMetal1 width between the two readout buffers, which is 84 um
for VDD and 72 um for VSS against about 100 um planned.
