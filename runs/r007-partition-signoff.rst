r007: partition sign-off
========================

The whole sign-off of ``chiton_rx`` ran twice on the routed partition. The first run
(``full_rx_1``) failed every simulation-based check because the top's RTL had just gained
``STATUS[7:4]`` and the testbench did not yet expect it; the gate simulation also failed
from random starts, because the design's assertions checked registers before the core
reset had acted. With both mended, the second run (``full_rx_2``, excerpt in
``runs/signoff/``) passed:

.. code-block:: text

   lock design size structure antenna equiv placement grid crossings lvs routing
   macros bench rtl power parasitics corners slack (84 of 84) ir coverage
   exceptions constrained clocks sdc gatesim (20 of 20)

and failed ``electrical`` on the eight ``scan_out`` ports, which leave the scan-enable
gate with no output buffer. The run stopped without a verdict while the DRC deck was
running, so ``drc`` and ``mutants`` were run again alone (``rx_drc_mut``). In the
first run DRC failed only TM2.c, the TopMetal2 density, because the partition left
TopMetal2 empty for the top's straps; with TopMetal2 fill in bands clear of those straps
the rerun passed DRC with the density rules (the kit's extra rules left out, as at a
release). Mutants stay at 25 of 30 in the draw over all modules, listed as open.
``record`` needs a whole run and has none yet.

Worst setup slack was +0.382 ns and worst hold slack +0.074 ns in the first run.
