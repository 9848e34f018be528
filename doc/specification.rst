Chiton-PPD specification
========================

Chiton-PPD is the pulsed-RF detector of a vector network analyzer's receiver ASIC,
built in IHP SG13G2 at 150 MHz. Four identical receiver partitions each take one
16-bit IF sample per cycle, mix it to baseband, filter and decimate the samples inside
the pulse window, accumulate a 256-bin pulse profile in SRAM and form a point-in-pulse
result once per pulse period. The top holds the pulse timing generator that gates all
four receivers, the AXI4-Lite register file, the result merger with two readout
buffers and a 64-bit AXI4-Stream output, memory BIST with a JTAG TAP, and two pipeline
stages of a neighbouring calibration engine's 144-bit bus.

This page describes release 2.2, the speed grade for converters of 150 MS/s with its clock
network rebuilt. Its register map, sizing, ports, outlines and clocks are those of release
2.1 (see `Changes in 2.2`_ and `Changes in 2.1`_), and release 2.0's are those of release
1.1, which runs at 133.33 MHz (see `Changes in 2.0`_).

Ports, registers and the order of events at every port are specified in
:doc:`interface`. Clocking and reset rules for the integrator are in
:doc:`integration`. Faults found in the plan and their fixes are in
:doc:`design_review`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - SRAMs
   * - receiver partition
     - ``chiton_rx``
     - ``u_rx0`` (port 1 reference, a1), ``u_rx1`` (port 1 test, b1),
       ``u_rx2`` (port 2 reference, a2), ``u_rx3`` (port 2 test, b2)
     - 15,000 each
     - ``u_accum.u_ram_even``, ``u_accum.u_ram_odd``
   * - top
     - ``chiton_top``
     - one, holding the four partitions as hardened macros
     - 14,000 of its own
     - ``u_merge.u_buf0``, ``u_merge.u_buf1``

Every SRAM is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um, pins on one long
edge, metal up to Metal4, 5.2 ns clock-to-output at the slow corner), always behind the
wrapper ``sram_256x64``. The cell count of a partition is set mainly by the halfband tap
count ``HB_TAPS``, a parameter of ``chiton_rx`` that takes 23, 27, 31, 35 or 39. Its
value is chosen from the first synthesis so that a partition comes nearest 15,000
cells (see `Size`_).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func, mbist, scan_capture
     - scan_shift
     - relation
   * - clk
     - ``clk``
     - 6.667 ns
     - 40 ns
     - main clock
   * - axil_clk
     - ``axil_clk``
     - 13.334 ns
     - 40 ns
     - clk divided by two outside, rising edges on clk's rising edges
   * - jtag_tck
     - ``jtag_tck``
     - 50.0 ns
     - 40 ns
     - asynchronous to both

axil_clk is synchronous to clk, so paths between the two are timed as one clock and its
divided clock. The outside divider's offset of 0 to 0.3 ns is an integration
assumption. The timer replaces a generated clock's source latency with the measured
one, so the offset is added to the uncertainty of the two crossings that it shortens:
hold from clk to axil_clk and setup from axil_clk to clk. The axil_clk tree is balanced to
clk's insertion delay at the registers where the two meet. Every clock has 0.25 ns of
setup and 0.05 ns of hold uncertainty in every mode. Setup and hold are closed at
slow_1p08V_125C and fast_1p32V_m40C with 5% OCV and extracted parasitics. Power and IR
drop are taken at typ_1p20V_25C. The wire of a crossing between jtag_tck and clk is
bounded at one clk period (6.667 ns).

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - what runs
   * - func
     - 0
     - 0
     - receivers, timing generator, merger and register file; SRAM BIST ports idle
   * - mbist
     - 0
     - 0
     - the MBIST engines own all ten SRAMs through their BIST ports, started and read
       from the TAP
   * - scan_shift
     - 1
     - 1
     - all chains shift at 25 MHz on clk, axil_clk and jtag_tck
   * - scan_capture
     - 1
     - 0
     - one capture at speed (clk 6.667 ns)

The memory test is started from the TAP inside the block, and no port or case analysis
tells mbist from func. Both modes are therefore timed with the same constraints, and in each
of them the functional and the BIST paths into the SRAMs are timed.

In the test modes the integrator drives axil_clk and jtag_tck at the scan clock's rate,
in phase with clk, and ``test_mode`` bypasses every reset synchroniser.

Resets
~~~~~~

Each clock domain has its own reset input: ``rst_n`` for clk, ``axil_rst_n`` for
axil_clk and ``jtag_trst_n`` for the TAP. The clocks must run while a reset is held.

A core reset (``rst_n`` low) returns the receivers, timing generator, merger and MBIST
engines to idle and clears the status counters. It leaves SRAM contents as they are,
marks both profile halves of every receiver empty, and clears ``CTRL.RUN``. It is
applied in two steps so that no port accepts a transfer while the core is in reset:

1. ``rst_n`` is synchronised into the axil_clk domain by ``cell_sync``. Two axil_clk
   edges after ``rst_n`` falls, the AXI4-Lite slave stops accepting transfers.
2. The core reset is then asserted in the top's own logic at the next clk edge, and in
   the four partitions at the clk edge after that. Core registers therefore change only
   at clk edges, and a read that the slave accepted before step 1 captures stable values.

The core reset is released in the top's own logic three clk edges after ``rst_n`` rises,
through a two-flop synchroniser on clk and the core reset register, and in the partitions
one clk edge later. The slave accepts transfers again from the first axil_clk edge after
the core reset has been released in the top's own logic.

Each partition's ``rst_n`` comes from a register of its own (``u_reset.rx_hold[3:0]``),
which is loaded from the core reset register at every clk edge and is placed beside the
partition's ``rst_n`` pin. All four partitions therefore take the reset in the same cycle.
Inside a partition ``rst_n`` is a timed input. The ``test_mode`` bypass comes after this
register, so in the test modes a partition's ``rst_n`` follows the ``rst_n`` pin. With the
bypass ahead of the register, a scan flop would drive the partition's reset, and a shift
through it would reset the partition in the middle of the shift.

An AXI reset (``axil_rst_n`` low) is synchronised by ``cell_sync`` and applied
synchronously on axil_clk. Counting axil_clk edges from the fall of ``axil_rst_n``, the
slave raises no ready after the second edge, and the register file returns to its
defaults and any transfer in progress is dropped without a response at the third.
Counting from the rise, the slave raises a ready at the third edge at the earliest and
takes a transfer at the fourth.
The running core is not disturbed: receivers see settings only through shadow registers
in the clk domain, which are loaded at the start of each averaging run. Because
``CTRL.RUN`` returns to 0, the run in progress completes and no new run starts.

A TAP reset (``jtag_trst_n`` low, or the Test-Logic-Reset state) selects IDCODE and
clears ``MBIST_CTRL``. A memory test in progress then ends, and the SRAMs return to their
functional ports by the same sequence as at the end of a test.

Clock trees
~~~~~~~~~~~

Each level builds its clk tree in three parts: a trunk from the clk pin, a subtree below
every clock gate, and the leaf clusters that drive the registers. Every gate is clocked
from the ungated tree, never from another gate's output, and is placed at the centre of
the registers that it clocks before the tree is built. A gate that clocks a memory is
placed beside the memory's clock pin instead, so that the memory can be clocked ahead of
the registers. The tree builder balances each
gated branch against the ungated registers, so skew is judged at the registers, gated
registers included. The memories join the tree 0.3 ns ahead of the registers' mean
arrival. The figures below are for the slow corner (slow_1p08V_125C) unless stated.

Leaf clusters
  The kit's Liberty limits every net to a fanout of 8, and sign-off applies the limit to
  clock nets too, so a leaf drives at most 8 clock pins. A register's clock pin is
  2.75 fF (sg13g2_sdfrbpq_1). The partition's leaves aim at 0.18 ns of slew at slow (the
  top's at 0.15 ns), which sign-off read as 100 ps at typical on the partition (run r024),
  two thirds of its 150 ps
  limit there. A sg13g2_buf_4 (output slew 0.032 ns plus 1.44 ns/pF) then drives at most
  103 fF, which leaves 81 fF or 560 um of clock wire (0.145 fF/um) beside the 22 fF of 8
  pins, so its 8 registers must lie within a span of about 280 um. A sg13g2_buf_8
  (0.025 ns plus 0.73 ns/pF) drives 212 fF, 1,310 um of wire, a span of about 650 um. The
  partition holds 3,732 registers in 0.82 mm2, so 8 registers lie within about 45 um on
  average, and the fanout limit, not the slew, sets the cluster. The tree builder sizes
  each leaf by its load, so no separate diameter is set. The aim sets the leaves' size
  and with it the tree's power: at the builder's own aim of 0.084 ns the partition's tree
  drew 7.34 mW, at 0.12 ns 5.87 mW, at 0.15 ns 5.19 mW (run r023) and at 0.18 ns 5.01 mW
  (run r024), with the same structure. A slower edge costs the
  registers' own clock power little: their group stayed at 25.34 mW. The fanout limit
  also sets the least number of cells a tree can have: one leaf per 8 registers of each
  gate, one cell per 8 leaves above them, and one cell behind each gate, which is 560
  cells for the partition's 26 gates and 3,732 registers.

Trunk
  The trunk runs on Metal4 and Metal5 at double width and spacing (rule clock_trunk),
  which halves Metal4's resistance to 0.32 ohm/um at about 0.2 fF/um. A segment of
  length L driven by a sg13g2_buf_16 (0.127 ns, 0.31 ns/pF, 16 fF input) takes
  t0 + R(cL + Cin) + rcL^2/2, and its delay per micron is least at
  L = sqrt(2 (t0 + R Cin) / (r c)), about 2 mm. The slew at the segment's end grows
  with L as well: 0.13 ns at 1 mm (0.105 ns from the buffer's drive of 216 fF and
  0.07 ns from the wire), inside the leaves' aim. The trunk's
  buffer distance is therefore 1,000 um, where a segment takes about 0.23 ns.

Latency
  The deepest branch is a gated one. From the partition's clk pin, at the middle of its
  east edge, a gate on the west side is reached through two trunk segments (about
  0.45 ns). The gate, a sg13g2_slgcp_1 driving one buffer (23 fF), adds 0.26 ns. Below
  the halfband's gate, its 939 registers need 118 leaves, 15 and 2 cells above them and
  the buffer behind the gate, four levels of about 0.13 ns. The partition's latency is
  therefore about 0.45 + 0.26 + 0.52 = 1.23 ns, and its bound is 1.3 ns at the middle of
  early and late arrival. A second gate in series would add 0.26 ns and one more level,
  which is why no gate is clocked by another.

The tree builder's skew bound is 0.1 ns. It leaves 0.05 ns of the partition's 0.15 ns
bound, gated registers included, to routing, which the builder puts at about 0.04 ns.

Skew mend
  The builder balances on its own estimate, and the extracted layout can differ by more
  than that margin for single gates and, at the top, single partitions: the partition's
  odd read gate came out 0.114 ns late on the extracted layout at the 0.18 ns aim, where the
  estimate after the tree had it 0.030 ns late. The ECO round therefore mends the tree on
  the extraction (``flow/scripts/clock_mend.tcl``). A gate whose registers lie more than
  0.06 ns after the level's mean takes its clock from above the buffers that pad its
  input. A gate with no such buffer, whose driver also clocks other loads, may take its
  clock from the net above that driver, directly or through a new buffer, or have the
  driver made one or two sizes larger. A partition whose registers lie more than 0.13 ns
  before the top's mean gets a delay cell at its clk pin, and one within 0.02 ns of the
  band's late edge, or after it, loses the buffer that drives its pin. Each candidate is
  judged by the difference that it makes to the placement estimate, applied to the
  extracted arrival, and is refused if it moves another register more than 0.02 ns
  further from the mean.

The top balances its own registers to the partitions' registers, with the partitions'
latency read from the latency file of their routed layout
(``chiton_rx_latency.txt``), and its mean insertion at its registers is the partitions'
clk pin arrival plus that latency. The partitions' registers are kept between 0.15 ns
before the top's mean and the mean itself, because they hold three quarters of the
block's clk registers and so set the flat reference of every port budget.

Data path of a receiver
-----------------------

Each receiver processes one sample per clk cycle. Time is counted in clk cycles at the
top's ports: the sample captured at the ADC ports at clk edge *t* is *x[t]*, and a
trigger captured at ``adc_trigger`` at edge *t* is a trigger at *t*. The timing generator
derives a gate *g[t]* and the period, window and run flags for every cycle *t*. Exactly
four register stages after the ports, the receiver's gate register joins sample
*x[t - d]* with the gate and flags of cycle *t*, where *d* is the programmed deskew
(0 to 15). The sample passes the partition's input register, the deskew output register
and an alignment register on the way. The trigger passes the top's trigger register,
the timing generator's strobe register and the partition's tg input register. All
arithmetic below is defined on this joined stream *s[t] = x[t - d]*, which every later
pipeline stage carries with its flags, so pipeline depth never moves a sample into
another bin, half, period or run.

Deskew
~~~~~~

``rx_deskew`` delays the sample by *d* = ``cfg_deskew`` cycles. A new deskew value
applies from the cycle after the previous run's last period, so every cycle of a run
uses the run's own deskew.

The delay line is a circular buffer of 15 rows of 16 bits. One row is written at each
clk edge, through a clock gate of its own, and the output reads the row *d* samples back
(``sample_in`` itself for *d* = 0). The write pointer has no reset and steps on at every
edge, a core reset included, so the rows keep their order and *s[t] = x[t - d]* holds in
every cycle of a run, across a core reset of any length. The pointer's unused value 15,
which only power-up can leave, writes row 0 and steps on as row 0 does. The deskew and
the read pointer are reset, so the line outputs ``sample_in`` while the core reset is
held.

NCO
~~~

``rx_nco`` holds a 32-bit phase accumulator *phi*. For the sample of cycle *t*:

* *phi[t] = 0* if *t* starts the first period of a run, or starts any period while
  ``NCO_RELOAD`` is set for this receiver;
* otherwise *phi[t] = (phi[t-1] + F) mod 2^32*, where *F* is ``cfg_nco_freq``.

The phase word is *p = (phi[31:16] + PH) mod 2^16*, where *PH* is ``cfg_nco_phase``,
and the table index is *i = p[15:6]* (1,024 points per turn). A quarter-wave table
holds *Q[j] = floor(32767 sin(pi/2 (j + 0.5)/256) + 0.5)* for *j* = 0 to 255
(``scripts/sine_table.py`` prints it). With quadrant *q = i[9:8]* and *j = i[7:0]*:

.. list-table::
   :header-rows: 1

   * - q
     - sin(i)
   * - 0
     - Q[j]
   * - 1
     - Q[255 - j]
   * - 2
     - -Q[j]
   * - 3
     - -Q[255 - j]

and cos(i) = sin((i + 256) mod 1024). Both are signed 16-bit values within +/-32767.

Mixer
~~~~~

``rx_mixer`` forms the 18-bit complex baseband sample in two pipeline stages, with
arithmetic right shifts (rounding half up):

* *I[t] = (s[t] cos(i) + 2^12) >> 13*
* *Q[t] = (-s[t] sin(i) + 2^12) >> 13*

Both lie within -131,068 and 131,068, so no saturation is needed.

Halfband filter
~~~~~~~~~~~~~~~

``rx_halfband`` runs every cycle. Its input is the gated sample *u[t] = (I[t], Q[t])*
while *g[t]* is high and zero otherwise, so the filter sees zeros outside the window and
its delay line holds the end of the previous window only as zeros or as real
in-window samples. With *T* = ``HB_TAPS`` taps and centre *C = (T - 1)/2*, the filter
output centred on cycle *t* is

*acc[t] = sum over k = -C..C of h[k] u[t + k]*, computed separately for I and Q,

*y[t] = sat18((acc[t] + 2^14) >> 15)*, saturated to -131,072 .. 131,071.

The coefficients are symmetric: *h[0] = 16384*, *h[+-2m] = 0* for *m* >= 1, and
*h[+-(2m - 1)] = c_m* for *m* = 1 to *M = (T + 1)/4*. The odd taps of each side sum to
8,192, so the DC gain is exactly one. ``scripts/halfband_coefficients.py`` computed
them (Kaiser window, beta 6):

.. list-table::
   :header-rows: 1

   * - T
     - c_1 .. c_M
   * - 23
     - 10192, -2825, 1151, -434, 122, -14
   * - 27
     - 10265, -3001, 1372, -635, 260, -81, 12
   * - 31
     - 10303, -3113, 1527, -795, 393, -171, 58, -10
   * - 35
     - 10333, -3191, 1638, -919, 509, -263, 120, -44, 9
   * - 39
     - 10350, -3246, 1721, -1015, 606, -349, 187, -89, 35, -8

The filter decimates by two. A decimated output is taken at every cycle *t* at which
*g[t]* is high and *t - w* is even, where *w* is the first cycle of the window holding
*t*. Its index within the window is *k = (t - w)/2*. It carries the window, period, run
and half flags of cycle *t*, the centre tap. Decimation therefore restarts at every
window start, and a window of *W* cycles gives ceil(*W*/2) decimated outputs.

The I and Q delay lines are each split into two banks, the even and the odd entries,
which take the new sample on alternate edges and shift by two entries behind a clock gate
of their own (``u_halfband.g_bank[0]`` and ``g_bank[1]``). A register (``odd_first``)
that toggles at every edge of the halfband's clock tells which bank holds the newest
sample, and the symmetric pairs read both banks in sample order through it. The filter's
output, latency and flags are those of a single line that shifts at every edge.

Profile accumulator
~~~~~~~~~~~~~~~~~~~

``rx_accum`` adds each decimated output with *k* < 256 into bin *k* of the half *h*
that the run accumulates into. The first repetition (period) of a run writes the
sign-extended sample, and later repetitions add to it, modulo 2^32, so no clear pass is
needed. A run has at most 2^14 repetitions, so the 32-bit sums of 18-bit samples cannot
overflow. Each half records how many bins the first repetition of its run wrote (its
bin count). The count changes at the write stage, with the sums, so a run that starts
while readout still reads its half (until ``prof_done`` of the run before) does not
change what that readout returns. Decimated outputs with *k* >= 256 feed the boxcar alone.

Bin *b* of half *h* lies in SRAM *b[0]* (``u_ram_even`` for even bins, ``u_ram_odd``
for odd) at address *{h, b[7:1]}*, as the word *{Q sum[31:0], I sum[31:0]}*.

Decimated outputs of one window arrive every second cycle, alternating between the two
SRAMs, so each SRAM serves one bin every four cycles. The read of a bin and the write of
its new sum are exactly three cycles apart, so with the read in cycle 0 of four, an SRAM
is busy in cycles 0 and 3 and free in cycles 1 and 2. The odd SRAM is busy in cycles 2
and 1 and free in cycles 3 and 0. Accumulation has priority over readout. Because a
period is a multiple of four cycles and every period lasts at least *P* cycles, two
accesses of one SRAM are always at least four cycles apart, also across windows,
periods and runs. SRAM read data is registered beside the SRAM pins, because the read
access, about 5.4 ns at the slow corner, leaves under 1 ns of the period for the wire.
The read register loads ``A_DOUT`` directly, with no load-enable multiplexer in the path.
Its clock is gated instead (``u_read_gate``, enabled by ``read_seen``), so it loads only in
the cycle after a read and holds otherwise. The wrapper clocks that gate from
``ungated_clk``, the clock ahead of any gate of its parent, and ands its enable with
``clk_enable``, the parent gate's enable, so that no gate is clocked by another.

When the last cycle of a run's last period has passed the accumulator's write stage,
the run is finished: the partition pulses ``prof_done`` with the finished half on
``prof_done_half``, and from then on readout reads that half. Readout of bin *b*
returns the stored sums when *b* is below the half's bin count and zero otherwise, so a
short window never returns stale bins. After a core reset and after a memory test both
halves are empty (bin count 0).

Readout requests are served in their order of arrival, each in the first cycle in which
the SRAM of its bin is free. The merger requests bins in the order 0, 2, 1, 3, 4, 6, 5,
7 and so on. The two even bins of each group of four then fall into the even SRAM's
two free cycles and the two odd bins into the odd SRAM's, so readout averages one bin
per cycle while the receiver accumulates, and it realigns by itself after any stall.

Boxcar
~~~~~~

``rx_boxcar`` sums every decimated output of a period (all *k*, not only the first 256)
separately for I and Q into 40-bit signed sums, which hold a period of up to 2^20
cycles. When the last cycle of the period has passed, it presents the sums as one
point-in-pulse result (``pip_valid``, ``pip_i``, ``pip_q``) and starts the next period
from zero. The boxcar is exactly one pulse period long, so its response has zeros at
every multiple of the PRF and the PRF sidelines are rejected.

A receiver whose ``ENABLE`` bit is clear for a run produces neither results nor a
finished profile for that run, and its halfband, accumulator and boxcar clocks are
gated off. Its filter sees zeros for the whole run, so the first outputs of its next
run are computed with zeros in place of the skipped run's samples.

Timing generator
----------------

``top_timing`` produces the gate and flags of all four receivers from one set of
counters, with one output register set per partition, all at the same stage. A run
uses the timing settings *P* (period), *D* (window delay), *W* (window width) and *N*
(repetitions) and the receiver settings, all copied into shadow registers when the run
starts.

Period *n* of a run starts at cycle *T_n*. Its window covers cycles *T_n + D* to
*T_n + D + W - 1*, and the period ends at cycle *T_n + P - 1*. Accepted values:

* *P* from 64 to 2^20 cycles, a multiple of four;
* *W* from 1 to *P*, and *D* + *W* at most *P* (a window equal to *P* holds the gate
  open);
* *N* from 1 to 2^14, with *N P* >= 1,280 + 8 *N*.

The last rule gives the stream time for four 256-beat profiles, the first buffer fill
and the run's point-in-pulse beats (see `Result merger`_).

Let *E* be the edge at which ``CTRL.RUN`` becomes 1, which is the axil_clk edge that
takes the write (and a clk edge). With the internal timer (``CTRL.TRIG_EXT`` = 0) the
first period of the first run starts at *T_0 = E + 4*, and periods follow back to
back: *T_(n+1) = T_n + P*, across runs too. With external triggers a trigger at cycle
*t* (``adc_trigger`` captured high at *t* and low at *t - 1*) starts a period at
*T = t* if no period is in progress and a run is active. A trigger that arrives while a
period is in progress is ignored and counted in ``TRIG_IGNORED``. The first run's first
period waits for a trigger at least four cycles after ``CTRL.RUN`` becomes 1, and a later
run's first period waits for a trigger after the previous run's last period has ended.

Runs follow each other while ``CTRL.RUN`` is 1, each loading fresh shadow copies. Each
receiver's ping-pong half alternates over the runs in which that receiver takes part,
starting at 0 after a core reset, so a run in which a receiver is disabled never hands
it the half that the merger may still be copying. A run that
has started always completes all *N* periods.

Whether another run follows is decided from ``CTRL.RUN`` as it reads at the second clk
edge before the first cycle after a run's last period. If it reads 1 there, the next run
is launched back to back, whatever clears and sets of ``RUN`` the run saw before. A clear
taken at either of the last two edges therefore lets the next run start, and that run
completes all *N* periods. If ``RUN`` reads 0 there, the timer stops, and a later set
starts a first run at *T_0 = E + 4*. With external triggers, a run waiting for its first
trigger is not started once ``RUN`` reads 0.

Result merger
-------------

``top_merge`` delivers two kinds of packet on the 64-bit AXI4-Stream. A point-in-pulse
result is a two-beat packet: I, then Q, each sign-extended to 64 bits. A profile is a
256-beat packet: bin 0 to bin 255, each beat *{Q sum, I sum}*. ``m_axis_tuser`` names
the receiver and the packet type, and marks a packet that follows a dropped one.

Results wait in a 32-entry FIFO, which holds every result of a 256-beat packet at the
shortest period. At each packet boundary on the stream a waiting result goes out first;
otherwise the oldest full readout buffer streams out. The choice is made at the output
register. Profile beats are read ahead from the streaming buffer through the memory and
its read register into a five-beat queue, which carries profile beats alone. A result's
two beats go from the FIFO's head straight into the output register whenever the port
stands at a packet boundary (no beat held, or the held beat ends its packet), ahead of
any queued profile beat, and the result leaves the FIFO when its second beat is loaded.
A queued profile therefore waits behind results that arrive during a stall, and the
queue keeps the stream at one beat per cycle across every boundary. When a receiver reports a finished profile, the
merger copies it into a free readout buffer (``u_buf0`` or ``u_buf1``) by bin number,
requesting bins in the order 0, 2, 1, 3, and so on, and streams the buffer once it is
full. Profiles of several receivers are copied in receiver order.

A profile that has not been copied when its receiver finishes the next run is dropped
whole and counted in ``PROFILE_DROPS``; a copy in progress is abandoned. A result that
finds the FIFO full is dropped whole and counted in ``RESULT_DROPS``. The packet that
follows the dropped one in the same receiver's own order of that type, the first after
the gap, is then marked. Older results of that receiver already in the FIFO leave
unmarked ahead of it. A core reset clears a pending mark. Nothing is delivered corrupted.

With ``m_axis_tready`` held high, one run delivers four profiles in 5 x 256 cycles (the
first buffer fill and four streams, copies overlapping streams) plus two beats per
result, which is the 1,280 + 8 *N* cycles of the run rule.

Latencies
---------

Latencies are counted in clk edges, with cycles numbered as in `Data path of a receiver`_.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - latency
   * - sample *x[t]* at ``adc*_sample``
     - the receiver's gate register
     - four edges, plus the deskew *d*
   * - trigger at ``adc_trigger``
     - the receiver's gate register
     - four edges
   * - flags of cycle *t* in the timing generator
     - ``tg_*`` captured at a partition's pins
     - edge *t + 2*
   * - ``CTRL.RUN`` set at edge *E*, internal timer
     - first period of the first run
     - *T_0 = E + 4*
   * - accumulator read of a bin
     - write of its new sum into the same SRAM
     - three cycles
   * - ``pip_valid`` at a partition's pin, stream idle
     - the result's first beat on ``m_axis_tdata``
     - two edges
   * - ``cal_in``
     - ``cal_out``
     - two edges
   * - ``rst_n`` falling
     - core reset asserted in the top's own logic
     - two axil_clk edges, then the next clk edge
   * - ``rst_n`` falling
     - core reset asserted in the partitions
     - one clk edge after the top's own logic
   * - ``rst_n`` rising
     - core reset released in the top's own logic
     - three clk edges
   * - ``rst_n`` rising
     - core reset released in the partitions
     - four clk edges
   * - ``axil_rst_n`` falling
     - no ready raised
     - from the second axil_clk edge
   * - ``axil_rst_n`` falling
     - register file and responses reset
     - the third axil_clk edge
   * - ``axil_rst_n`` rising
     - first transfer taken
     - the fourth axil_clk edge

The rows from a sample, a trigger, the timing generator's flags, ``CTRL.RUN``, the
accumulator's read and ``cal_in`` give release 1.1's latencies. The four rows of ``rst_n``
give them with the one clk edge that release 2.0 added to the partitions' core reset, at
assertion and at release. The row of ``pip_valid`` is release 2.2's: a result took six
edges before the merger's mend (see `Changes in 2.2`_).

Memory test
-----------

Each receiver's ``rx_mbist`` tests its two SRAMs, and the top's engine (an instance of
the same module inside ``top_mbist``) tests the two readout buffers. Each engine runs
March C- (up: w0; up: r0, w1; up: r1, w0; down: r0, w1; down: r1, w0; up: r0) over all
256 words with two data backgrounds, all zeros and 0x5555_5555_5555_5555 (with their
complements), on both of its SRAMs at once, through the BIST ports.

A test is started from the TAP by writing 1 into ``MBIST_CTRL`` (see :doc:`interface`).
The MBIST controller first clears ``CTRL.RUN`` and waits until the timing generator has
stopped at a run boundary, every receiver has drained, and the merger has streamed every
finished profile and stands at a packet boundary. Only then does it start the five
engines. Writing 0 into ``MBIST_CTRL``, a TAP reset or a core reset ends a test in
progress. After a test, passed, failed or ended early, both profile halves of every
receiver are empty, and runs start again only when software sets ``CTRL.RUN``.

The SRAM wrapper changes ``A_BIST_EN`` only with ``A_MEN`` and ``A_BIST_MEN`` low in the
cycle before and the cycle after the change, as the SRAM datasheet requires, also when a
test ends early and when a core reset arrives: the wrapper then holds both enables low
for one cycle before it clears ``A_BIST_EN``. ``A_CLK`` and ``A_BIST_CLK`` share one
clock net, ``A_DLY`` is tied to 1, and in ``test_mode`` both memory enables are held low
so that scan patterns never reach the arrays.

Test
----

Every flop at both levels is a scan flop. Flops are swapped after the floorplan and the
chains are stitched by location after the first global placement. There are eight chains
at each level. At the top, chain *i* runs through the top's segment *i* and then through
chain *i* of ``u_rx0`` to ``u_rx3``, with a lockup latch wherever a chain crosses a level
or a clock domain. No chain ends on a synchroniser's first stage. ``scan_out`` is gated
by ``scan_en``, so it is constant outside scan_shift, and leaves through an output
buffer. The scan ports are declared in the
RTL with their outputs tied low until the chains are stitched.

Clock gates are instantiated through ``cell_clock_gate`` (``sg13g2_slgcp_1``, test enable
on ``scan_en``) for the halfband, accumulator, boxcar, merger, readout buffers and MBIST
engines, and for the read register of every SRAM wrapper (``u_read_gate``). The wrapper
``sram_256x64`` takes ``scan_en`` for that gate.

Floorplan
---------

The data flow is west to east, so the four partitions stand in one column against the
west edge and the top's own logic fills a column on the east.

.. code-block:: text

                north: cal_in[143:0], 3 VDD and 3 VSS taps over the top column
        +-------------------------------+---+--------------+
        | u_rx0  SRAM even | SRAM odd   |   |              |
  west  |        logic band             |   |  top column  |  east
  adc*  +-------------------------------+ c |  timing gen. |  m_axis_*
        | u_rx1                         | h |  registers   |  s_axil_*
        +-------------------------------+ a |  merger and  |  clk, rst_n
        | u_rx2                         | n |  buffers     |
        +-------------------------------+ n |  bus stages  |
        | u_rx3                         | e |  MBIST, TAP  |
        +-------------------------------+ l +--------------+
                south: cal_out[143:0], jtag_*, test, 3 VDD and 3 VSS taps

A partition's two SRAMs lie side by side along its north edge in R0, so their pins face
south into the logic band. The input register, deskew, NCO and mixer sit at the west,
the halfband in the middle, and the accumulator in a band under the SRAM pins, kept free
for its capture registers by a placement region. The boxcar and the port registers sit at
the east. The partition outline is a rectangle whose height is the whole number of rows
nearest to 52% starting utilization (cells and macros over the core), fixed at RTL freeze.

Channels between partitions, and between the partition column and the top column, are
30 um wide and hold only routing, repeaters and power straps. ``adc_trigger`` runs from
the west edge through the channel between ``u_rx1`` and ``u_rx2`` to the timing
generator, which sits at mid-height on the west side of the top column. The readout
buffers stand upright in the top column with their pins facing the merger. The passing
bus enters above the top column, its two stages lie in the north and south thirds of the
column, and it leaves below. The TAP and MBIST controller lie near the south edge.

Each readout buffer's read register is placed in a band 33.6 um wide along the buffer's
pin side, because the macro's access time leaves under 1 ns for the wire. The band
steers placement alone and is taken off after it, because the clock tree and the ECO round
place cells without regard to it. Each
partition's core reset register (``u_reset.rx_hold[i]``) and the driver of its ``rst_n``
are placed in a small fence on the west edge of the top column, level with the
partition's ``rst_n`` pin:

.. list-table::
   :header-rows: 1

   * - partition
     - fence, x um
     - fence, y um
   * - ``u_rx0``
     - 1664.88
     - 2419.20
   * - ``u_rx1``
     - 1664.88
     - 1727.46
   * - ``u_rx2``
     - 1664.88
     - 1035.72
   * - ``u_rx3``
     - 1664.88
     - 343.98

Power
-----

Each partition has Metal1 followpins, horizontal Metal5 straps (which also cross the
SRAMs' upright Metal4 supply pins) and vertical TopMetal1 straps that are its VDD and
VSS pins. Signals use Metal1 to Metal5 in a partition and up to TopMetal1 at the top.
The top has horizontal TopMetal2 straps across the whole die, 15 um wide in pairs at six
to a partition pitch, joined to the partitions' TopMetal1 pins, and vertical TopMetal1
straps, 20 um of every 48 um per rail, in the top column and channel that carry current
from the taps. The partitions' own TopMetal1 straps are bridged across the channels
between partitions, so that the partition column carries current north and south as well.
TopMetal2 carries power only. Three VDD and three VSS taps lie on TopMetal2 at each of the
north and south edges, each 20 um wide and reaching 20 um into a TopMetal1 strap of its
net. They are the supplies' only pins. The taps stand on the first, middle and last
full-height straps of each net in the top column. Taps on the three straps of each net
nearest the partitions, which draw about four fifths of the current, raised the top's drop
from about 0.95% to 1.06% on the routed 2.0 layout, because the current then enters the
column's grid through three adjacent straps. The partitions' own TopMetal1 pin straps
(3.2 um wide, 32 per net on a 50 um pitch) are too thin to take a tap each. Every ampere enters at the
two edges and runs towards mid-height, where the partitions draw most of it, so the drop
is set by the vertical TopMetal1 and by the TopMetal2 straps that carry the current west
over the partitions.

The limit is 2% static drop per rail at 1.25 times the peak workload. Static drop is
linear in current, so this is 1.6% at the workload's own power, shared as 0.6% inside a
partition and 1.0% in the top's grid. The workload is the bench run with all receivers
profiling, the gate held open and the passing bus toggling.

For release 2.0 the top's static drop was estimated before the outlines were fixed by
scaling release 1.1's result (0.853% at 215.15 mW) with the power and the die height:

*drop = 0.853% x (P / 215.15 mW) x (2782.08 / 2797.20)*

Power rises about an eighth with the clock, which gives about 0.95% against the 1.0%
share. The plan designed the grid for about 0.9% by moving the taps towards the partition
column. On the routed layout that move gave 1.059%, so the taps keep release 1.1's spread
across the column, and the drop is 0.955% (0.954% in run r018, after the clock tree's change). The second lever, a
wider top column with more TopMetal1, is paid from the die-area ceiling and was not taken
in 2.0.

Release 2.1 draws 217.09 mW at the workload with the most active partition copy
(``u_rx3``) counted four times, against 247.21 mW for release 2.0 on the same basis, and
the top's static drop falls with the current to 0.862% on VDD and 0.858% on VSS, under
the 0.9% aim (run r021). Release 2.2 draws 203.57 mW on the same basis, with both clock
trees rebuilt and the timing generator's settings gated, and its drop is 0.813% and 0.810%
(run r023). Built with the four port defects mended and every flop within reach of a
spare group (run r027), it draws 202.38 mW, with a drop of 0.808% and 0.805%.

Size
----

The first synthesis sets ``HB_TAPS`` and the partition outline. Counts are of the
synthesized netlist at the slow corner, with every register kept under its own name,
before scan insertion. Areas include the two SRAMs (186,361 um2).

.. list-table::
   :header-rows: 1

   * - level
     - HB_TAPS
     - cells
     - without buffers
     - area, um2
   * - chiton_rx
     - 23
     - 14,055
     - 13,650
     - 454,058
   * - chiton_rx
     - 27
     - 15,033
     - 14,569
     - 474,064
   * - chiton_rx
     - 31
     - 15,943
     - 15,459
     - 490,292
   * - chiton_rx
     - 35
     - 16,636
     - 16,121
     - 507,930
   * - chiton_rx
     - 39
     - 17,818
     - 17,329
     - 528,385
   * - chiton_top, own logic
     -
     - 14,714
     - 13,830
     - 352,198 (538,560 with the buffers)

``HB_TAPS`` is 27, the count nearest 15,000 cells. The top's own logic is 5% above its
estimate of 14,000 cells; its largest item is the 32-entry result FIFO (2,656 flops).

The partition outline follows from this area at 52% utilization, with the flops counted
at their scan size. The first layout gave a die of 1614.72 x 669.06 um (51.7% at the
floorplan) and a top die of 2109.12 x 2812.32 um with a top column 423.84 um wide, which
did not route.

Release 2.0 is synthesized at high effort. At the default effort the partition's estimate
fell 0.11 ns short of the 6.667 ns period, with ripple carries in the halfband's products.
``HB_TAPS`` stays 27.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells without buffers, 2.0
     - 1.1
   * - chiton_rx
     - 14,134
     - 14,612
   * - chiton_top, own logic
     - 13,480
     - 13,826

RTL freeze
----------

The RTL of release 2.2 is frozen at commit fdb8269 with release 2.0's outlines, pins and
supply taps. It is the RTL of its first freeze (commit 6e6cdfc) with four defects at the
ports mended (see `Changes in 2.2`_). The RTL of release 2.1 is frozen at commit d6b34a3 with release 2.0's
outlines, which the limits of 2.1 and 2.2 hold exactly as die-area goals. The RTL of release 2.0 was frozen with the
outlines below. Both are fixed in their flow
configurations (``DIE_AREA`` and ``CORE_AREA``), and the floorplan scripts only report the
utilization that the synthesized netlist gives inside them.

.. list-table::
   :header-rows: 1

   * - level
     - die, um
     - core, um
     - die area, um2
     - utilization at the floorplan
   * - chiton_rx
     - 1614.72 x 661.50
     - inset 7.68 um east and west, 7.56 um north and south (171 rows)
     - 1,068,137 (at most 1,160,000)
     - 0.519
   * - chiton_top
     - 2335.20 x 2782.08
     - 4.80 22.68 2315.04 2759.40, with the 15.36 um port strip
     - 6,496,714 (at most 7,055,000)
     - 0.360 of the top column

The partition's height is the whole number of 3.78 um rows nearest to 52% utilization of
the 2.0 netlist, which is 171 rows. Its two SRAMs stand side by side along the north
edge with their pins facing south, as in release 1.1. The partition is one row lower than
in release 1.1, and the top, whose core holds the four partitions and three channels in
whole rows, is four rows (15.12 um) lower.

The top keeps the arrangement of release 1.1: the partitions in a column at the west with
30 um channels between them, a 30 um channel, and the top's own column, 649.92 um wide,
with the readout buffers in its north-east and south-east corners. A 15.36 um row strip
west of the partitions holds the converter inputs' port buffers. The column's width is
set by its wiring, not by its cells, so it is kept although its cells fill only 36% of it.
In release 1.1's routed top the column's vertical wires at mid-height use 45% of the
Metal2 and Metal4 tracks (1,190 nets across 2,760 free tracks, 58% by the global route's
guides), and TopMetal1 there carries supply straps alone (27 straps, 20 um wide on a 24 um
pitch). ``make column-wires-top`` counts the wires of the 2.0 layout at mid-height and
across both readout buffers.

The outlines of releases 1.0 and 1.1 were 1614.72 x 665.28 um for the partition (0.520 at
the floorplan in run r008) and 2335.20 x 2797.20 um for the top, with a core of
2310.24 x 2751.84 um and the same column (79% after routing, the partitions counted as
macros). Until run r009 the top's outline was computed from its synthesized area, and the
first freeze gave 2335.68 um and a 650.40 um column. The netlist of r009 gave a column
0.48 um narrower, and that outline was the one fixed.

Release 1.1 changed the top alone, by one register bit (``STATUS.DROPPED``) and the
register in ``top_merge`` that holds it (see `Changes in 1.1`_), and kept the RTL of
``chiton_rx`` from release 1.0. It was taken into the layout as a metal-only ECO of
release 1.0's routed database, in the metal and via layers alone with the top's spare
cells (run record r013). Release 2.0 changes the RTL of both levels and is built from its
sources at both levels. Release 1.1 stays buildable from its commit
(``make release-1.1``).

Changes in 2.2
--------------

* Four defects at the ports, present in the first builds of 2.2 (runs r023 and r024), are
  mended in the RTL:

  - the accumulator sets a half's bin count at its write stage, so a request served in
    the cycles before ``prof_done`` no longer reads zero above bin 0 (see
    `Profile accumulator`_);
  - the merger chooses each packet at its output register, so at every packet boundary
    on the stream a waiting result goes out before the next profile, also after a stall
    (see `Result merger`_); a stall keeps 32 results, where it kept up to 35, and a result
    reaches the port two edges after ``pip_valid`` instead of six;
  - the deskew line's write pointer steps through a core reset, so *s[t] = x[t - d]*
    holds across a reset of any length (see `Deskew`_); release 2.1 lost the samples
    taken before a reset shorter than the deskew;
  - ``MBIST_STATUS`` reads ``done`` only with the other bits final (see
    :doc:`interface`, JTAG TAP).
* The clock skew mend of the ECO round (see `Skew mend`_) also takes gates with no
  buffer of their own above them, and a buffer out of a late partition's clk pin, and the
  ECO round repairs setup to 0.2 ns at both levels.
* After detailed placement each level gives every flop farther than 140 um from a spare
  group a group of its own, in free sites beside it, its flop chained ahead of the nearest
  scan flop of the same clock; the groups laid after the first global placement no longer
  decide alone where the spares stand.

* Both clock trees are built to the plan of `Clock trees`_: a trunk on Metal4 and Metal5 at
  double width and spacing with a buffer every 1,000 um, every clock gate at the centre of
  its registers, and a skew bound of 0.1 ns in the tree builder.
* No clock gate is clocked by another. The accumulator's readout gate, the boxcar's result
  gate and the read gates of the top's readout buffers take the ungated clk, each with the
  product of its own enable and its former parent's. Each readout buffer has a gate of its
  own (``g_buffer_gate[0]`` and ``[1]``, one enable), placed beside its memory.
* The timing generator's receiver settings (``cfg_*``, 216 registers, loaded on
  ``launch``) and run shadows (88 registers, loaded on ``loading``) are clocked through
  ``u_settings_gate`` and ``u_shadow_gate`` in place of their hold multiplexers.
* The clock insertion at the ports is shorter. The integration notes give each clock's
  insertion at both levels.
* The register map, ``HB_TAPS`` (27), the clocks, the port budgets, the outlines, pins and
  supply taps and the reference model are those of 2.1.

Changes in 2.1
--------------

* The halfband's delay lines are split into two banks that shift on alternate edges behind
  their own clock gates (see `Halfband filter`_), and the deskew line is a circular buffer
  whose one written row is clocked on each edge (see `Deskew`_).
* Register banks whose load enable is low on most of the workload's edges are clocked
  through a gate (``cell_clock_gate``, test enable on ``scan_en``) in place of their hold
  multiplexer: in each partition the NCO's run copies, the boxcar's period results and the
  accumulator's readout register; at the top each timing register, each receiver's NCO
  words and the period offsets of the register file. Every enable comes from reset
  registers and holds every load condition, the register file's AXI reset among them.
  Registers keep their names, resets and scan.
* Each register that ``m_axis_tready`` loads takes one of two next values worked out from
  registers alone, so the port drives one select into it. The stream at the ports is
  unchanged.
* The partition's activity instance for power is ``u_rx3``, the most active copy at the
  workload, in place of ``u_rx0``.
* The function, the register map, ``HB_TAPS`` (27), the clocks, the port budgets, the
  outlines, pins and supply taps, the testbench and the reference model are those of 2.0.
  The data path's latencies are unchanged.

Changes in 2.0
--------------

* ``clk`` runs at 6.667 ns (150 MHz) in func, mbist and scan_capture, and ``axil_clk`` at
  13.334 ns. In 1.1 they ran at 7.5 ns and 15.0 ns. ``jtag_tck``, the scan shift clock,
  the uncertainty, the corners and the modes are unchanged.
* The top's port budgets are unchanged (see :doc:`integration`), so the block's own share
  of each port path is 0.833 ns shorter.
* Each partition's core reset passes one more register (``u_reset.rx_hold``), placed
  beside the partition, with the ``test_mode`` bypass after it. The partitions take the
  core reset one clk edge after the top's own logic, at assertion and at release. In 1.1
  the core reset wire to the farthest partition had +0.227 ns of slack at 7.5 ns, which
  would have been about -0.6 ns at 6.667 ns.
* The read register of ``sram_256x64``, the wrapper of all ten SRAMs, loads ``A_DOUT``
  directly and takes its enable through a clock gate, and the wrapper has a ``scan_en``
  input for that gate. At 6.667 ns the partition's placed timing missed by 0.131 ns on
  ``u_accum.u_ram_even.read_data[55]`` through the load-enable multiplexer, and with the
  gate its placed worst slack is +0.494 ns. The register still loads only in the cycle
  after a read, and in ``test_mode`` the memory is disabled as before.
* The accumulator's add is not split into two stages. Synthesis at high effort meets it at
  the new period, so the SRAM write stays three cycles after its read, and the run's
  ``prof_done`` keeps its timing. A write four cycles after its read would meet the next
  read of the same SRAM and lose a sum.
* The function, the register map, ``HB_TAPS`` (27), the testbench and the reference model
  are those of 1.1. The twelve testbench runs pass at 6.667 ns, and the workload run
  delivers 599.9 input samples per us, against 598 required.
* The data path's latencies are unchanged (see `Latencies`_).

Changes in 1.1
--------------

* ``STATUS`` bit 3 reads ``DROPPED``, which is 1 once a profile or a point-in-pulse
  result has been dropped since the last core reset. In 1.0 the bit read 0.
* The merger sets it at every drop that ``PROFILE_DROPS`` or ``RESULT_DROPS`` counts,
  also once that counter has saturated, and only a core reset clears it (see
  :doc:`interface`).
* Nothing else in the function changes.
