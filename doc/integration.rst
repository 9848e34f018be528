Integration notes
=================

Chiton-PPD is delivered as one hardened block, ``chiton_top``, holding four hardened
``chiton_rx`` partitions. This page states what the block assumes of its surroundings.

Clocks
------

``clk`` is the 133.33 MHz core clock. ``axil_clk`` must be made outside by dividing
``clk`` by two, with its rising edges on ``clk``'s rising edges. The divider's output may
lag ``clk`` at the pins by 0 to 0.3 ns. This offset is added to the clock uncertainty of the
crossings that it shortens, and the block's axil_clk tree is balanced to clk at the registers where the two
meet. ``jtag_tck`` runs at up to 20 MHz and is asynchronous to both.

In the scan modes (``test_mode`` = 1) all three clocks must be driven at the scan rate
(25 MHz for shift) and in phase with ``clk``. Capture runs at speed on ``clk``.

Resets
------

The three resets are independent and active low. Each may be asserted at any time, and
the clocks must keep running while it is held, for at least eight ``clk`` cycles.
``rst_n`` and ``axil_rst_n`` are synchronised inside the block; ``jtag_trst_n`` resets
the TAP asynchronously. Their effects are given in :doc:`specification`, section
Resets. In ``test_mode`` the synchronisers are bypassed and the reset pins act directly,
so the tester must hold them high during shift and capture.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every input is
assumed to be driven by ``sg13g2_buf_4`` and every output to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, ns
     - output delay, ns
   * - ``adc*_sample``, ``adc_trigger``
     - clk
     - 0.0 to 3.0
     -
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - clk
     -
     - 0.0 to 4.1
   * - ``m_axis_tready``
     - clk
     - 0.0 to 4.1
     -
   * - ``s_axil_*``
     - axil_clk
     - 0.0 to 6.0
     - 0.0 to 6.0
   * - ``cal_in``, ``cal_out``
     - clk
     - 0.0 to 3.8
     - 0.0 to 3.8
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - jtag_tck
     - 0.0 to 10.0
     - 0.0 to 10.0 (``jtag_tdo`` launched on the falling edge)
   * - ``scan_in``, ``scan_en``, ``scan_out`` in scan_shift
     - clk at 40 ns
     - 0.0 to 16.0
     - 0.0 to 16.0
   * - ``rst_n``, ``axil_rst_n``, ``jtag_trst_n``
     - asynchronous
     - bounded at 7.0 ns to the first synchroniser stage
     -

``test_mode`` is static, and ``scan_en`` is held at 0 outside scan_shift.

Partition budgets
~~~~~~~~~~~~~~~~~

Every ``chiton_rx`` port except the clock, reset and test ports is registered next to its
pin, so each side of the boundary owns one register and the wire between them. The
budgets are set so that the top's path and the partition's path together fit in the
7.5 ns period with the 0.25 ns uncertainty.

.. list-table::
   :header-rows: 1

   * - partition ports
     - budget, ns
     - left inside the partition
     - left to the top
   * - ``adc_sample``
     - input 3.5
     - 3.75 ns to the input register
     - 3.5 ns, of which the top's port takes 3.0
   * - ``tg_*``, ``cfg_*``, ``prof_rd_*``, ``mbist_start``
     - input 4.5
     - 2.75 ns to the pin register
     - 4.5 ns from the top's register, for about 1.1 mm of wire
   * - ``rst_n``
     - input 3.5
     - 3.75 ns for the reset tree (recovery)
     - 3.5 ns from the top's reset register
   * - ``prof_*``, ``pip_*``, ``mbist_*`` outputs
     - output 5.0
     - 2.25 ns from the pin register's clock
     - 5.0 ns to the top's register
   * - ``scan_in``, ``scan_en``, ``scan_out`` in scan_shift
     - 16.0
     - 24 ns
     - 16 ns

Supply
------

Power enters through three VDD and three VSS taps on TopMetal2 at each of the north and
south edges, over the top column. The static drop limit is 2% per rail at 1.25 times the
peak workload, which is 1.6% at the workload's power, shared as 0.6% inside a partition
and 1.0% in the top's grid. TopMetal2 carries power only.
