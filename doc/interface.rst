Chiton-PPD interface
====================

This page gives every port and register of ``chiton_top`` and ``chiton_rx``, and the
outcome wherever two requests can meet on one address or resource. Cycle numbers count
rising clk edges as in :doc:`specification`. Releases 2.1 and 2.2 keep every port and
register of release 2.0.

Ports of chiton_top
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - east, centre
     - core clock, 150 MHz (6.667 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - east, centre
     - core reset, active low
   * - ``adc0_sample`` .. ``adc3_sample``
     - in
     - 16 each
     - clk
     - west
     - IF samples of receivers 0 to 3, two's complement, one per cycle
   * - ``adc_trigger``
     - in
     - 1
     - clk
     - west
     - external trigger; a rise starts a period
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - east
     - stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - last beat of a packet
   * - ``m_axis_tuser``
     - out
     - 4
     - clk
     - east
     - [1:0] receiver, [2] type (0 result, 1 profile), [3] marked after a drop
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - stream ready
   * - ``axil_clk``
     - in
     - 1
     -
     - east
     - register bus clock, clk divided by two (75 MHz, 13.334 ns)
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - east
     - register bus reset, active low
   * - ``s_axil_*``
     - 
     - 
     - axil_clk
     - east
     - AXI4-Lite slave: ``awaddr[11:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``,
       ``araddr[11:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``,
       ``rvalid``, ``rready``
   * - ``cal_in``
     - in
     - 144
     - clk
     - north
     - passing calibration bus
   * - ``cal_out``
     - out
     - 144
     - clk
     - south
     - ``cal_in`` two clk cycles later
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - 
     - 1 each
     - jtag_tck
     - south
     - IEEE 1149.1 TAP; ``jtag_tdo`` changes on the falling edge of ``jtag_tck``;
       ``jtag_trst_n`` is asynchronous; ``jtag_tdo`` is a plain output with no enable
       (see `JTAG TAP`_)
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan modes
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - 1 to shift
   * - ``scan_in``
     - in
     - 8
     - clk
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - south
     - chain outputs, 0 while ``scan_en`` is low
   * - supply
     -
     -
     -
     - north, south
     - three VDD and three VSS taps on TopMetal2 at each edge

Port budgets and the drivers and loads assumed at the ports are in
:doc:`integration`.

Ports of chiton_rx
------------------

Every port except ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out`` is registered inside the partition next to its pin. For a cycle *t* at the
top's ports, the partition captures ``adc_sample`` = *x[t]* at edge *t* and the ``tg_*``
flags of cycle *t* at edge *t + 2*. A run's ``cfg_*`` values are captured at the
partition's pins at edge *A*, the first cycle after the previous run's last period (for
the first run after ``CTRL.RUN`` is set, *A = E + 4*), and they stay until the next run's
values arrive. *A* equals the first cycle *T_0* of the run's first period with the
internal timer and lies at or before it with external triggers, so no cycle between the
two is inside a period. The register rule that follows from *A* is given under
`Write rules`_. ``cfg_deskew`` applies from cycle *A* on: the gate register
joins *x[t - d]* with the new *d* for every *t* >= *A*. The partition loads
``cfg_enable`` and ``cfg_nco_*`` into its own copies when the flags of cycle *T_0* reach
its NCO.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's core reset from its register beside the partition, active low, timed
   * - ``adc_sample``
     - in
     - 16
     - IF sample, west edge
   * - ``tg_gate``
     - in
     - 1
     - cycle is inside the window
   * - ``tg_window_start``
     - in
     - 1
     - first cycle of the window
   * - ``tg_period_start``
     - in
     - 1
     - first cycle of a period
   * - ``tg_period_end``
     - in
     - 1
     - last cycle of a period
   * - ``tg_run_first``
     - in
     - 1
     - the period is the first of its run (held for the whole period)
   * - ``tg_run_last``
     - in
     - 1
     - the period is the last of its run (held for the whole period)
   * - ``tg_half``
     - in
     - 1
     - profile half of the run (held for the whole run)
   * - ``cfg_enable``
     - in
     - 1
     - receiver takes part in the run
   * - ``cfg_deskew``
     - in
     - 4
     - sample delay *d*, cycles
   * - ``cfg_nco_freq``
     - in
     - 32
     - NCO frequency word *F*
   * - ``cfg_nco_phase``
     - in
     - 16
     - NCO phase offset *PH*
   * - ``cfg_nco_reload``
     - in
     - 1
     - clear the NCO phase at every period start, not only at the run's first
   * - ``prof_rd_valid``
     - in
     - 1
     - one readout request in this cycle
   * - ``prof_rd_bin``
     - in
     - 8
     - bin of the request
   * - ``prof_rd_ready``
     - out
     - 1
     - one pulse for each request that the partition has served (credit return)
   * - ``prof_data_valid``
     - out
     - 1
     - one pulse for each served request, in request order
   * - ``prof_data``
     - out
     - 64
     - ``{Q sum, I sum}`` of the bin, or zero above the half's bin count
   * - ``prof_done``
     - out
     - 1
     - one-cycle pulse: a run has finished and drained
   * - ``prof_done_half``
     - out
     - 1
     - half of the finished run, valid with ``prof_done``
   * - ``pip_valid``
     - out
     - 1
     - one-cycle pulse: a point-in-pulse result
   * - ``pip_i``, ``pip_q``
     - out
     - 40 each
     - boxcar sums of the period, two's complement
   * - ``mbist_start``
     - in
     - 1
     - level: a rise starts a memory test, a fall ends any test in progress
   * - ``mbist_busy``
     - out
     - 1
     - a test is running
   * - ``mbist_done``
     - out
     - 1
     - the last test completed; held until the next start or reset
   * - ``mbist_fail``
     - out
     - 1
     - the last completed test found a fault; held with ``mbist_done``
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - 
     - test ports, buffered from their pins, not registered
   * - ``VDD``, ``VSS``
     -
     -
     - TopMetal1 straps

Profile readout
~~~~~~~~~~~~~~~

The merger may have at most eight requests outstanding, counted from its
``prof_rd_valid`` pulse until the matching ``prof_rd_ready`` pulse. The partition queues
up to eight requests and serves them in order. ``prof_data_valid`` follows each service
after a fixed latency, in the same order, so the merger knows the bin of every returned
word by counting. A request served in the cycle in which ``prof_done`` is output, or
later, reads the newly finished half. The merger therefore ignores every word returned
for requests that it issued before a ``prof_done`` that ends its copy.

A request served before the first ``prof_done`` after a core reset or a memory test
returns no defined value. After a core reset such a request reads half 0, which the
first run is already filling, and after a memory test it reads zeros. The merger never
issues a request then.

Registers
---------

The register map of releases 2.0, 2.1 and 2.2 is that of release 1.1, unchanged.

The register file is a 32-bit AXI4-Lite slave with a 12-bit byte address. Addresses are
word aligned; ``awaddr[1:0]`` and ``araddr[1:0]`` are ignored. Bytes whose ``wstrb`` bit
is 0 keep their value. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4350_5044
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: runs follow each other while set; [1] ``TRIG_EXT``: 1 for
       external triggers, 0 for the internal timer
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``RUNNING``: a run is in progress or waits for its first trigger;
       [1] ``MBIST_ACTIVE``: the memory test holds the core; [2] ``HALF``: receiver 0's half
       in its current or last run; [3] ``DROPPED``: a profile or a point-in-pulse result
       has been dropped since the last core reset; [7:4] ``PROFILE_HALF``: for each
       receiver, the half of its last finished profile (``prof_done_half`` at its last
       ``prof_done``)
   * - 0x00C
     - ``RUN_COUNT``
     - RO
     - 0
     - runs completed since the core reset, modulo 2^32
   * - 0x010
     - ``PERIOD``
     - RW
     - 1024
     - [20:0] *P*
   * - 0x014
     - ``WIN_DELAY``
     - RW
     - 0
     - [19:0] *D*
   * - 0x018
     - ``WIN_WIDTH``
     - RW
     - 1024
     - [20:0] *W*
   * - 0x01C
     - ``REPEAT``
     - RW
     - 16
     - [14:0] *N*
   * - 0x020
     - ``TRIG_IGNORED``
     - RO
     - 0
     - [15:0] triggers ignored inside a period of a run with external triggers,
       saturating; with the internal timer triggers are not counted
   * - 0x024
     - ``PROFILE_DROPS``
     - RO
     - 0
     - [15:0] profiles dropped, saturating
   * - 0x028
     - ``RESULT_DROPS``
     - RO
     - 0
     - [15:0] point-in-pulse results dropped, saturating
   * - 0x040 + 0x10 *r*
     - ``RX_NCO_FREQ`` *r*
     - RW
     - 0
     - [31:0] *F* of receiver *r* (0 to 3)
   * - 0x044 + 0x10 *r*
     - ``RX_NCO_PHASE`` *r*
     - RW
     - 0
     - [15:0] *PH* of receiver *r*
   * - 0x048 + 0x10 *r*
     - ``RX_CTRL`` *r*
     - RW
     - 0x1
     - [0] ``ENABLE``; [1] ``NCO_RELOAD``; [7:4] ``DESKEW`` *d*

The status counters and ``RUN_COUNT`` live in the clk domain and are cleared by a core
reset. ``STATUS``, ``RUN_COUNT`` and the counters are read directly across the
synchronous clk to axil_clk boundary.

``STATUS.DROPPED`` is set at the clk edge at which ``PROFILE_DROPS`` or ``RESULT_DROPS``
counts a drop, and also at every drop that a saturated counter no longer counts. Only a
core reset clears it. Reads, AXI resets, TAP resets and memory tests leave it set, so
software can poll ``STATUS`` alone and read the counters only when ``DROPPED`` is 1.

Write rules
~~~~~~~~~~~

A write takes effect at the axil_clk edge at which it is accepted. The slave answers
``OKAY`` (0) or ``SLVERR`` (2), and a refused write changes nothing:

* ``PERIOD`` not a multiple of four, below 64 or above 2^20; ``WIN_WIDTH`` of 0 or above
  2^20; ``REPEAT`` of 0 or above 2^14: refused.
* ``PERIOD``, ``WIN_DELAY``, ``WIN_WIDTH`` or ``REPEAT`` while ``CTRL.RUN`` or
  ``STATUS.RUNNING`` is 1: refused.
* ``CTRL`` with ``RUN`` = 1 while *D* + *W* > *P*, *W* > *P* or *N P* < 1,280 + 8 *N*,
  or while ``STATUS.MBIST_ACTIVE`` is 1: refused.
* Any write to a read-only or unmapped address: refused. A read of an unmapped address
  returns 0 with ``SLVERR``.

The rules judge the value that the register would hold after the write, with its byte
strobes applied, not ``wdata`` alone. While ``RUN`` is 0, for example, a write of
``CTRL`` with ``wdata[0]`` = 1 and ``wstrb[0]`` = 0 leaves ``RUN`` at 0, so it is taken
whatever the run rule says.

``RX_*`` registers may be written at any time. A run uses the values written before the
previous run's last period ended, at edge *A* (see `Ports of chiton_rx`_), or before
*E* + 4 for the first run after ``CTRL.RUN`` is set. With the internal timer that point
is the run's first cycle. With external triggers it can lie well before the run's first
trigger, and a write accepted between the two applies to the run after next. For a write
accepted within the eight clk cycles before that point, the order is free: the value
takes effect in the one run or in the next.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave takes a write when ``awvalid`` and ``wvalid`` are both high. It raises
``awready`` and ``wready`` together for one cycle, and ``bvalid`` from the next cycle
until ``bready``. It takes a read when ``arvalid`` is high and raises ``rvalid`` from the
next cycle until ``rready``, with ``rdata`` as the register stood at the edge that took
the read. One write and one read may be in progress at once, and a new transfer of a
kind is taken only after the response of the previous one of that kind has been
accepted.

When a read and a write of the same register are taken at the same edge, the read
returns the value from before the write. Write and read responses are independent, so
their order on the bus is free.

No transfer is taken while the core or the register file is in reset (see
:doc:`specification`). A response that is pending when the core reset arrives is still
delivered; one pending when the AXI reset is applied is dropped.

Stream
------

``m_axis_*`` follows AXI4-Stream: a beat passes at each edge with ``tvalid`` and
``tready`` high, and ``tvalid``, ``tdata``, ``tlast`` and ``tuser`` hold while
``tready`` is low.

.. list-table::
   :header-rows: 1

   * - packet
     - beats
     - ``tdata``
     - ``tuser[2]``
   * - point-in-pulse result
     - 2
     - beat 0: I sum, beat 1: Q sum, each sign-extended to 64 bits
     - 0
   * - profile
     - 256
     - beat *b*: ``{Q sum[31:0], I sum[31:0]}`` of bin *b*
     - 1

``tuser[1:0]`` holds the receiver (0 to 3). ``tuser[3]`` is 1 on every beat of the
packet that follows a dropped one of the same type and receiver in that receiver's own
order, which is the first packet after the gap. Older results of that receiver, still in
the FIFO when the drop occurs, are delivered unmarked ahead of it. A core reset clears a
pending mark, so the first packet after the reset is not marked. Results of one receiver
leave in period order, and results that reach the merger in the same cycle leave in
receiver order. A receiver's profiles leave
in run order. When the stream is held off, results queue in the 32-entry FIFO, in which a result
stays until its second beat is loaded onto the port, so a stall keeps 32 results before
the next is dropped. Profiles wait in their buffers or in their receivers' SRAM halves
until the drop rules of :doc:`specification` apply. At every packet boundary on the
stream a waiting result goes out before the next profile, also after a stall.

``rst_n`` is the stream's reset and must reset the stream's receiver too. A core reset
lowers ``m_axis_tvalid`` with the merger's own reset, so a packet in progress ends
without ``tlast`` and is lost. AXI4-Stream allows ``tvalid`` to fall before its handshake
only in reset.

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
``0001``. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0010
     - 32 bits, 0x0C1D_0001
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit ``RUN``: Capture-DR loads its value, Update-DR sets it
   * - ``MBIST_STATUS``
     - 1001
     - 8 bits, read only: [0] busy (a test is requested or running), [1] done,
       [2] passed (done with no fault),
       [7:3] fault of engines 0 to 4 (receivers 0 to 3, readout buffers)
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

A rise of ``MBIST_CTRL.RUN`` requests a test; clearing it ends any test in progress.
After a core reset a test starts only on a new rise. ``done`` and ``passed`` hold through
clearing ``MBIST_CTRL.RUN`` and through Test-Logic-Reset until the next rise. A test
ended early leaves ``done`` at 0, and a core reset clears the whole status.

``MBIST_STATUS`` crosses into the TCK domain through synchronisers. Its bits are stable
once ``done`` reads 1. In the clk domain ``done`` rises two edges after the other bits
have taken their final values, and on the TCK side it passes one synchroniser stage more
than they do, while they are held for as long as ``done`` reads 1. A capture that reads
``done`` = 1 therefore holds the final ``busy``, ``passed`` and fault bits. At the end of
a test ``busy`` falls, and ``passed`` and the fault bits appear, up to two jtag_tck
cycles before ``done`` reads 1, so a tester polls ``done`` and takes the result from the
capture in which ``done`` reads 1. After ``jtag_trst_n`` is released, captures at the
first three rising jtag_tck edges read 0.

``jtag_tdo`` is a plain output with no output enable. It changes on the falling edge of
``jtag_tck`` and reads 0 outside Shift-IR and Shift-DR, where IEEE 1149.1 asks for an
inactive TDO. A chip that brings it to a TDO pin must drive that pin through a
three-state pad buffer enabled only in Shift-IR and Shift-DR, updated on the falling
edge of TCK, from a TAP state follower of its own or from the chip's TAP controller.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write of one register at the same edge
     - the read returns the old value
   * - write of a timing register during a run
     - refused with ``SLVERR``
   * - write of an ``RX_*`` register during a run
     - taken; applies to the run launched at the end of this run's last period (free
       within the eight cycles before that end)
   * - ``CTRL.RUN`` cleared during a run
     - the run completes; no further run starts. A clear accepted within the last eight
       cycles of the run's last period is free: the next run may start, and then
       completes all *N* periods
   * - ``CTRL.RUN`` cleared and set again during a run
     - the next run follows back to back if ``RUN`` reads 1 at the decision point of
       :doc:`specification` (Timing generator); otherwise the timer stops, and a later
       set starts a first run at *E* + 4
   * - trigger inside a period
     - ignored and counted; the period keeps its length
   * - MBIST requested during traffic
     - waits for the run boundary, the drained receivers and an idle merger; clears
       ``CTRL.RUN``
   * - AXI transfer during MBIST
     - taken; ``CTRL.RUN`` = 1 refused while ``STATUS.MBIST_ACTIVE`` is 1
   * - stream held off
     - results queue (32 kept, counting the one whose first beat waits on the port; then
       dropped and counted); profiles wait, then drop whole as in :doc:`specification`
   * - readout request while the accumulator uses the SRAM
     - accumulation first; the request is served in the SRAM's next free cycle
   * - ``prof_done`` during a copy
     - the copy is abandoned, the old profile dropped and counted, and the new one copied
