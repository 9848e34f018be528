r010: closure of the open items of r009
=======================================

r009 left the partition's mutant score, the top's DRC item on the kit SRAM's off-grid pin
shapes, the project's clock check at the partition, one decap gap at the top and the top's
floorplan check open. Each was taken at its cause in a build of its own, and the layout
changes were then rebuilt together from a clean clone (r011).

Top DRC
  With the partition's report named in the top's configuration, the top's DRC run
  ``top_drc4`` (on the layout of r009) took the partition as a black box that its own run
  had passed, and passed 3 of 3 items in 3,178 s. The ``tool:`` row on
  ``metal1_pin_Offgrid`` described a run that had not found the partition's report, so it
  was removed. It was the last row of ``signoff/pending``.

Partition mutants
  Run ``rx_function`` (design, bench, coverage and mutants from the working tree) caught
  26 of 30 mutants in the draw over all modules (85% needed) and 16 of 20 in the control
  draw; ``top_function`` kept 28 of 30 and 17 of 20. The new bench run ``testmode`` holds
  ``test_mode`` over one period of a measurement with traffic present and checks that the
  profile gains nothing in that period. It catches the even SRAM's enable with
  ``test_mode`` stuck at 0. The memory-test and reset runs gained a measurement started at
  the earliest cycle after a memory test and a core reset in the middle of a window. Four
  mutants survive, each argued in the table below from the design. None was changed.

  .. list-table::
     :header-rows: 1

     * - survivor
       - why no port sees it
     * - ``u_accum.bin_count`` never reset
       - the merger requests bins only after ``prof_done``, and by then the run's first
         period has assigned the count
     * - ``u_accum.readout_half`` never reset
       - it selects the half only for requests served before the first ``prof_done``
         after a reset, which the merger never issues
     * - case match of the SRAM wrapper's step counter (TEST matched as LEAVE)
       - in TEST the counter is cleared instead of held and is 0 on entering LEAVE either
         way; only a memory test stopped inside the three-cycle entry lengthens LEAVE by a
         cycle, which the top's 16-cycle settle wait hides
     * - odd SRAM's ``read_seen`` set on writes
       - the read enable is low on writes, so the kit model keeps ``A_DOUT`` and the extra
         capture reloads the same word; every use of the read data comes two edges after
         its own read

Clock check
  The project's clock check counted every register that ``scan_en`` reaches as a port
  register (3,705 of 3,705 at the partition) and missed by 10 ps on six registers beside
  the SRAMs. It now reads the functional constraints, so that ``scan_en`` and
  ``test_mode`` are held at 0, and counts a register whose data input has a path from an
  input port or whose output reaches an output port. Reset pins are left out, since
  ``rst_n`` reaches 1,638 registers through a tree of its own. On the layout of r009 the
  partition then had 239 port registers, the worst +0.292 ns from clk's mean
  (``u_mbist.start_pin``), and the top 773, the worst +0.103 ns. Two new cases
  (``input_late`` and ``scan_late``) show the check counting a late input register behind
  a scan mux and leaving out one that only scan and reset reach.

Memory clock attach
  The +0.29 to +0.31 ns at those registers came from the odd SRAM's clock pins and their
  165 um wire on a ``sg13g2_buf_1`` of the tree, which slowed it by 0.16 ns and every
  register below it. Each memory now hangs on its tree through a ``sg13g2_buf_4`` of its
  own, placed at the chosen net's driver. The partition's clk skew fell from 0.393 to
  0.192 ns and its port registers came within +0.044 ns of the mean. At the top, one
  delay for every candidate let the first readout buffer take a net 691 um away (0.362 ns
  through its buffer), and the routed top read -0.82 ns into the merger's stored data.
  The buffer's delay is now estimated as 0.14 ns plus 0.3 ps per um (measured 0.16 ns at
  56 um and 0.36 ns at 691 um), and that buffer joins a net 206 um away.

Partition timing and its ECO
  With the memories on their own buffers the partition's sign-off setup slack fell to
  +0.043 ns (``rx_slack``), on the path from the even SRAM's read data through the
  accumulator's adder. The flow's final report read +0.13 ns there, because sign-off
  scales wire capacitance by 1.12 at the slow corner. A setup margin of 0.4 ns after the
  tree only moved the worst path and read -0.064 ns (``rx_slack2``), so it was taken out.
  The partition's final layout now comes from the ECO stage, as the top's does. On the
  kit's extraction scaled per corner it went from -0.040 ns to +0.095 ns in one round
  (105 cells added, 20 resized, 248 nets on their pins). Sign-off's slack, clocks and
  electrical checks on that layout (``rx_slack3``) passed with setup +0.162 ns and hold
  +0.105 ns.

Decap
  The filler placer left an 8-site gap as ``decap_4`` and two ``fill_2`` after an ECO
  round had resized and moved the buffer there. A fresh filler placement on the same
  database puts ``decap_8`` and ``fill_1`` there, so the decap stage, in the flow and in
  each ECO round, now sweeps every run of plain fill that takes a decap cell
  (``flow/scripts/decap_runs.tcl``). Swept on r009's top, the one run was refilled and the
  decap check passed. The ECO rounds of the rebuilt levels refilled 4 runs at the
  partition and 4 to 17 at the top.

Top floorplan
  ``make check-floorplan-top``, run in its own build folder on a rebuild with these
  changes, passed: the column at 0.359 of the target 0.36, 557 signal pins on their
  edges, eight chains holding all 5,468 scan flops with 48 lockup latches, TopMetal2 for
  supplies alone and the six taps in place.

.. list-table::
   :header-rows: 1

   * - item
     - r009
     - now
     - run
   * - top DRC
     - fail, 8,192 markers inside the partitions' SRAMs
     - pass, 3 of 3
     - ``top_drc4``
   * - partition mutants, all / control
     - 25 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
     - ``rx_function``
   * - partition clock check
     - 6 misses, +0.311 ns, 3,705 port registers
     - pass, +0.044 ns, 239 port registers
     - own check
   * - partition clk skew
     - 0.393 ns
     - 0.192 ns
     - own check
   * - partition setup / hold
     - +0.383 / +0.068 ns
     - +0.162 / +0.105 ns
     - ``rx_full_3``, ``rx_slack3``
   * - top decap gaps
     - 1
     - 0
     - ``make check-decap-top``
   * - top floorplan check
     - not run on r009
     - pass
     - ``make check-floorplan-top``

Not done here: the top's DRC on the rebuilt layout and everything that sign-off judges on
the rebuilt levels, which r011 runs.
