r018: release 2.0, the top's clocks mended, make signoff at 6.667 ns
====================================================================

Run r016 left two own checks failing on release 2.0's top: ``check-clocks-top`` (the
``adc_trigger`` port register +0.381 ns from clk's mean, over 300 ps) and ``flat-timing``
(-0.166 ns on ``m_axis_tready``). This run finds both causes, mends them in the top's
post-tree script, and signs off again from the sources alone. The partition's layout is
unchanged.

One ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit 63fe577,
with ``build/`` linked to an empty folder, built both levels from the sources, wrote the
hand-off views, ran both sign-offs and every own check, and ended after 5,525 s:

.. code-block:: text

   SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chiton_top: 31 passed; not applicable: frozen, rebuilt, record
   signoff: chiton_rx 0, chiton_top 0, own checks 0 (exit codes)

Every own check passed, ``check-clocks-top`` and ``flat-timing`` among them. Excerpts
are ``runs/signoff/chiton_rx-r018.txt`` and ``chiton_top-r018.txt``, the hand-off
manifest and read-back ``runs/handoff/r018-MANIFEST.txt`` and ``r018-check_report.txt``
(no failure). The partition's final GDS and all thirteen of its views are byte-identical
to r016's (SHA-256 ``58d1228d...`` for the GDS). The top's final GDS (``ddc09543...``) is
the one that the working build made from the same commit. The run was made on a different
machine from r016's, with the same settings (r016 took 6,851 s).

What was wrong
--------------

**The partitions' latency.** The top's post-tree script and the clock check placed a
partition's registers at its clk pin plus a latency read from the slow timing view,
midway between its ``min_clock_tree_path`` and ``max_clock_tree_path``. Two faults were in
that figure:

- The regular expression that read the two tables ran greedily in Tcl (the first
  quantifier of a Tcl expression sets the greed of the rest), so it did not return the
  first value of each table. It gave 1.457 ns, while the view's tables start at 1.301 and
  1.820 ns, a midpoint of 1.560 ns.
- Even that midpoint lies before the registers: the memories join the tree 0.3 ns ahead of
  the registers, so the shortest tree path is a memory's. The partition's registers have a
  mean latency of 1.767 ns (late) and 1.683 ns (midway between early and late) at the slow
  corner, measured on the routed partition with the slow view's constraints and scaled
  extraction.

The partition's flow now writes that measurement beside its views
(``build/flow/chiton_rx/views/chiton_rx_latency.txt``, by ``scripts/view_latency.tcl``),
and the top's post-tree script and ``make check-clocks-top`` read it:

.. code-block:: text

   chiton_rx clk slow registers 3705 late 1.7666 early 1.5984 mid 1.6825

Read with the measured latency, r016's top fails the clock check, which is the failure
that flat timing had shown (``make check-clocks-top`` with the new script on r016's final
DEF, from the working build):

.. code-block:: text

   clock clk: 4909 registers, insertion mean 2.993 ns, 2.920 to 3.389, skew 0.469 ns
   partition u_rx0: clk pin 1.654 ns, latency 1.683 ns, registers at 3.337 ns, +0.344 ns from the mean of clk
   FAIL u_rx0 is clocked more than 0.3 ns from the mean of clk
   partition u_rx1: clk pin 1.626 ns, latency 1.683 ns, registers at 3.309 ns, +0.316 ns from the mean of clk
   partition u_rx2: clk pin 1.644 ns, latency 1.683 ns, registers at 3.326 ns, +0.333 ns from the mean of clk
   partition u_rx3: clk pin 1.619 ns, latency 1.683 ns, registers at 3.302 ns, +0.309 ns from the mean of clk

The top's post-tree script had put 8 delay cells at the partitions' clk pins to meet the
wrong latency; with the measured one it puts 3, and the partitions' registers lie -0.100
to +0.008 ns from the top's (late arrivals at the slow corner, flow's estimate).

**The late port register.** The tree builder leaves skew where the data paths gain by it,
and it clocked the timing generator's registers up to 0.36 ns after clk's mean, with
``u_timing.trigger_now`` (``adc_trigger``) among them. A bound on the whole tree's skew was
tried (see ``tools/README.rst``, Clock tree): the bounds that changed the tree balanced it
to 0.249 ns, but raised its mean insertion from 2.995 to 3.343 ns, and the routed top then
missed setup by 0.045 ns on the ``scan_in`` ports' crossings into the TAP, whose input
budget counts from that mean (``scan_in[7]`` to ``u_tap.jtag_tdo``, 0.433 ns of slack in
r016). So the tree stays unbounded, and the post-tree script moves each port register of
clk that lies more than 0.2 ns after the mean onto an earlier net of the tree. The first
version took the net nearest in time, a ``buf_2``'s 186 um away: sign-off's timing group
on that layout failed the clock slew limit at ``trigger_now`` (0.191 ns at typical, limit
0.150 ns). The script now tries the ten nets nearest in time, keeps one only if every
clock pin on it stays at 0.13 ns or less at the slow corner, and reports:

.. code-block:: text

   [INFO FLW-0972] port register u_timing.trigger_now$_DFF_PP0_ (adc_trigger): clock from
   clknet_leaf_42_clk to clknet_29_7__f_clk (164 um), +0.389 -> -0.062 ns from clk's mean,
   slew 0.086 ns at the slow corner
   [INFO FLW-0973] port registers: 1 moved to an earlier net of clk's tree

**A memory's clock buffer.** With the bounded tree, the readout buffers' attachment failed
(``FLW-0965``: ``u_merge.u_buf0.u_sram/A_CLK`` had no clock arrival): on its second pass
the attachment offered the memory's own buffer its own output net, and connected the
buffer's input to it. The buffer's own nets are now left out of the choice. The
unbounded tree never met the case, so neither level's layout changes by it.

Before and after
----------------

Only the top's layout changed. Figures of r018 against r016 (release 2.0 before this
change) and r013 (release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r018)
     - 2.0 (r016)
     - 1.1 (r013)
   * - period of clk, axil_clk (ns)
     - 6.667, 13.334
     - 6.667, 13.334
     - 7.5, 15.0
   * - partition setup, hold (ns), in func, mbist and scan_capture
     - +0.530, +0.148
     - +0.530, +0.148
     - +0.162, +0.105
   * - partition scan_shift setup, hold (ns)
     - +22.47, +0.149
     - +22.47, +0.149
     - +22.56, +0.109
   * - top setup, hold (ns), in func, mbist and scan_capture
     - +0.090, +0.127
     - +0.106, +0.107
     - +0.115, +0.090
   * - top scan_shift setup, hold (ns)
     - +0.764, +0.127
     - +0.768, +0.107
     - +0.601, +0.090
   * - flat setup, hold (ns), func, mbist and scan_capture (``make flat-timing``)
     - +0.156, +0.127
     - -0.166, +0.107
     - +0.115, +0.090
   * - flat scan_shift setup, hold (ns)
     - +0.830, +0.127
     - not recorded
     - not recorded
   * - logic cells, partition, top, all levels
     - 14,130, 13,363, 69,883
     - the same
     - 14,612, 13,826, 72,274
   * - placed cells of the top (final netlist instances)
     - 31,888 (30,849)
     - 30,943 instances
     - not recorded
   * - partition outline (um), utilization at the floorplan
     - 1614.72 x 661.50, 0.519
     - the same
     - 1614.72 x 665.28, 0.520
   * - top outline (um), column at the floorplan
     - 2335.20 x 2782.08, 649.92 um at 0.360
     - the same
     - 2335.20 x 2797.20, 649.92 um
   * - routed wire, partition and top (um)
     - 909,906 and 3,196,169
     - 909,906 and 3,205,689
     - 950,796 and 3,091,408
   * - top column's vertical wires at mid-height (``make column-wires-top``)
     - 45.5% of the free tracks
     - 45.3%
     - not recorded
   * - power at typical (mW), one partition
     - 239.98, 52.33
     - 240.06, 52.33
     - 215.15, 47.14
   * - static drop, partition VDD and VSS
     - 0.072%, 0.047%
     - 0.072%, 0.047%
     - 0.064%, 0.040%
   * - static drop, top VDD and VSS
     - 0.954%, 0.950%
     - 0.955%, 0.950%
     - 0.853%, 0.797%
   * - tap currents, VDD and VSS (mA), south share (``make tap-currents``)
     - 200.0 and 199.9, 51.7% and 56.6%
     - 200.0 and 200.0, 51.7% and 56.6%
     - 179.3 and 179.3, 51.2% and 53.2%
   * - clk insertion and skew, partition (own check)
     - 1.835 ns, 0.133 ns
     - 1.835 ns, 0.133 ns
     - 1.808 ns, 0.192 ns
   * - clk insertion and skew, top (own check)
     - 2.994 ns, 0.472 ns
     - 2.993 ns, 0.469 ns
     - 3.136 ns, 0.345 ns
   * - partitions' registers against the top's clk mean (own check, slow)
     - -0.144, -0.035, -0.046, -0.045 ns
     - +0.344, +0.316, +0.333, +0.309 ns (read with the measured latency)
     - not recorded
   * - port registers against clk's mean, partition and top
     - -0.056 ns, -0.144 ns (``u_rx0``)
     - -0.056 ns, +0.381 ns (missed)
     - +0.044 ns, -0.080 ns
   * - sign-off's clock figures of the top: skew, port skew, worst clock slew
     - 0.477 ns, 0.126 ns, 69 ps
     - port skew 0.344 ns
     - not recorded
   * - free spare cells and worst flop distance, partition and top
     - 1.24% and 112.2 um, 1.28% and 125.7 um
     - the same
     - 1.24% and 112.2 um, 1.39% and 125.3 um
   * - mutants, partition and top
     - 26/30 and 16/20, 26/30 and 18/20
     - the same
     - 26/30 and 16/20, 28/30 and 17/20
   * - coverage, lines and branches, partition and top
     - 98.7% and 99.1%, 98.7% and 96.9%
     - the same
     - 98.7% and 99.1%, 98.7% and 96.9%
   * - faults of ``DROPPED`` caught
     - 6 of 6
     - 6 of 6
     - none listed
   * - scan and MBIST on the final netlists
     - pass; MBIST status 0x06
     - pass
     - pass

The three worst paths of each level, from sign-off's reports (func; mbist and
scan_capture give the same figures):

.. code-block:: text

   chiton_rx setup (slow)  +0.530  u_accum.u_ram_even.read_data[40] -> u_accum.write_data[61]
                           +0.565  u_accum.prof_data[25] -> prof_data[25]
                           +0.588  u_accum.u_ram_even.read_data[40] -> u_accum.write_data[63]
   chiton_rx hold (fast)   +0.148  u_nco.stage_sample[2][12] -> u_nco.sample_out[12]
                           +0.151  u_nco.stage_sample[0][8] -> spare_5_flop
                           +0.152  u_halfband.stage_flags[3][4] -> u_halfband.stage_flags[4][4]
   chiton_top setup (slow) +0.090  m_axis_tready -> u_merge.queue_read[2]
                           +0.185  u_merge.read_pointer[0] -> u_merge.g_queue[0].stored[7]
                           +0.196  u_merge.read_pointer[0] -> u_merge.g_queue[3].stored[7]
   chiton_top hold (fast)  +0.127  u_timing.cfg_nco_freq[94] -> u_timing.cfg_nco_phase[59]
                           +0.140  spare_19_flop -> u_merge.g_slot[2].held[49]
                           +0.141  u_merge.g_entry[11].stored_data[58] -> u_merge.g_entry[10].stored_data[50]

Flat timing (``make flat-timing``, both final netlists with sign-off's parasitics of this
run, port budgets counted from the mean clock arrival of every register of the block):

.. code-block:: text

   mode          corner           setup_wns setup_tns  hold_wns  hold_tns unannotated
   func          slow_1p08V_125C      0.156     0.000     0.345     0.000           0
   func          fast_1p32V_m40C      1.178     0.000     0.127     0.000           0
   mbist         slow_1p08V_125C      0.156     0.000     0.345     0.000           0
   mbist         fast_1p32V_m40C      1.178     0.000     0.127     0.000           0
   scan_shift    slow_1p08V_125C      0.830     0.000     0.345     0.000           0
   scan_shift    fast_1p32V_m40C      2.473     0.000     0.127     0.000           0
   scan_capture  slow_1p08V_125C      0.156     0.000     0.345     0.000           0
   scan_capture  fast_1p32V_m40C      1.178     0.000     0.127     0.000           0

The own clock check of the top in this run:

.. code-block:: text

   clock clk: 4909 registers, insertion mean 2.994 ns, 2.920 to 3.392, skew 0.472 ns
   partition u_rx0: clk pin 1.167 ns, latency 1.683 ns, registers at 2.849 ns, -0.144 ns from the mean of clk
   partition u_rx1: clk pin 1.276 ns, latency 1.683 ns, registers at 2.959 ns, -0.035 ns from the mean of clk
   partition u_rx2: clk pin 1.265 ns, latency 1.683 ns, registers at 2.948 ns, -0.046 ns from the mean of clk
   partition u_rx3: clk pin 1.266 ns, latency 1.683 ns, registers at 2.949 ns, -0.045 ns from the mean of clk
   port registers: 773, farthest -0.144 ns from its clock's mean (u_rx0 (adc0_sample[0], clk)), limit 0.300 ns
   clock check passed

What is still missed
--------------------

- **The top's worst setup slack**, +0.090 ns on ``m_axis_tready`` to
  ``u_merge.queue_read[2]``, is 25 ps under release 1.1's +0.115 ns (r016: +0.106 ns).
  The path is the one that r016 named. Sign-off counts the port's 4.1 ns input budget from
  the clock at its reference register (``u_pass_bus.stage_north[21]``, 3.114 ns at the
  slow corner), while the capturing flop is clocked at 2.776 ns, 0.338 ns earlier; with
  0.25 ns of uncertainty and the scan flop's 0.328 ns setup time, 1.65 ns are left inside
  at 6.667 ns. The fast corner's hold repair spends 0.36 ns of them on a ``dlygate4sd1``
  at the port (0.224 ns) and a buffer at the flop (0.131 ns); the logic between them (the
  stream's ready into the queue's read pointer) takes 1.20 ns. At 7.5 ns the same budget
  left 0.833 ns more.
  Tried, each on its own layout: capture bands for the readout buffers' read registers
  (r016), the ECO round's 0.75 ns slew bound (r016: +0.065 to +0.106 or +0.224 ns
  depending on placement), a 0.15 ns setup margin in the ECO round (r016, no gain), and
  this run's clock changes. The figure moved between +0.090 and +0.241 ns over the layouts
  made while the clock changes were tried, with the hold buffers and the repair choices
  on this path. Not tried: clocking the capturing flop later, as the post-tree script now
  does the other way for late port registers; it would gain up to the 0.338 ns but costs
  hold on the same port at the fast corner, where the delay cell already stands, and it
  needs another layout and a whole sign-off, which did not fit after this run. It stays
  open.
- **The top's static drop**, 0.954% (VDD), is within the 1.0% bar but above the plan's
  0.9% aim, as in r016; not tried again.

The partition's figures, the mutants' survivors and the bench's locked items are those of
r016.
