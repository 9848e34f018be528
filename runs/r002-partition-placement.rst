r002: partition placement
=========================

The first placement of ``chiton_rx`` (31 taps, 15,940 cells) on a 1614.72 x 669.06 um die
at 51.7% reached detailed placement at -1.039 ns WNS and -7.579 ns TNS. The worst paths
ran from ``u_nco.accumulator[17]`` to ``u_nco.sine_index[7]``, about 21 cells deep, and
were slow mainly through long wires between the NCO and the table logic, which the
placer had spread along the west half of the band.

The flow had no setup repair between detailed placement and the timing report. A
repair step after detailed placement (``flow/scripts/place_repair.tcl``) took the
partition to +0.242 ns with no RTL change. The run was repeated at 27 taps with the same
result.

.. code-block:: text

   u_accum.u_ram_even.read_data[47]/D     6.92    6.68    0.24 (MET)
   u_halfband.pair_sum[0][33]/D           6.89    6.56    0.33 (MET)
   u_halfband.operand[7][17]/D            6.88    6.48    0.40 (MET)

The worst path is now the SRAM read into its capture register beside the SRAM pins,
as planned. Hold is -0.604 ns with ideal clocks and is left to the clock tree step.
Scan shift meets with 32.7 ns to spare; chains are not stitched yet.
