r008: the flow's timing brought into line with sign-off, and an ECO stage
=========================================================================

Both levels were rebuilt from the sources on a new machine with four changes, each from a
cause read in the previous layout's reports.

Frozen partition outline
  ``flow/chiton_rx/config.mk`` now sets ``DIE_AREA 0 0 1614.72 665.28`` and ``CORE_AREA
  7.68 7.56 1607.04 657.72``; the floorplan script reports the utilization of the
  synthesized netlist inside them: 0.520 (15,090 cells synthesized, 14,616 without
  buffers).

scan_out port buffers
  Stitching put the AND with ``scan_en`` straight onto each ``scan_out`` port, which
  sign-off's electrical check fails at both levels. A ``sg13g2_buf_2`` now stands between
  the gate and the port. The partition's whole run ``rx_full_1`` and the top's partial
  run ``top_se_1`` pass the port buffers.

Cut resistance
  The first routed top of this rebuild gave the flow +0.36 ns of setup slack and
  sign-off -0.10 ns (``top_se_1``), on ``u_merge.read_pointer[1]`` to
  ``u_merge.g_queue[2].stored[5]``. The flow's own extraction and sign-off's gave the same
  capacitance on the path's last net (0.245 and 0.241 pF) but 843 and 3,336 ohm. The
  platform's RC script sets every via to 2 ohm and the database keeps it, where the
  technology LEF and sign-off's extraction use 20 ohm on Via1 to Via4, 4 on TopVia1 and
  2.2 on TopVia2. Re-extracting the same database with the kit's values gave 3,309 ohm.
  ``flow/scripts/kit_vias.tcl`` now restores them before global routing (top) and before
  the final extraction (both levels). Sign-off's extraction also scales capacitance by
  1.12 at the slow corner and 0.88 at the fast one; the partition's Liberty views now
  read the extraction scaled the same way, one session a corner.

Scan-shift hold at the top
  Sign-off failed hold in scan_shift by 1.44 ns (then 1.78 ns in ``top_se_1``) from
  ``u_tap.mbist_run`` to ``u_mbist.u_run_sync.first``, where jtag_tck and clk are one clock
  in phase and clk's tree is about 1.8 ns longer. The flow did repair hold in scan_shift
  after the tree, but the functional SDC's ``set_false_path -hold`` on the jtag_tck/clk
  crossings stayed in force after the scan_shift SDC was read, so the path was never
  timed there. With those exceptions taken off first, the repair found 118 endpoints
  (76 before) and the path met.

ECO stage
  The router's repairs use estimated wires, so the last misses are repaired on the
  routed database with the kit's extraction (``flow/scripts/eco.tcl``), and the top's
  final views come from its result. On this top:

  .. list-table::
     :header-rows: 1

     * - mode
       - before: setup, hold (ns)
       - after: setup, hold (ns)
     * - func
       - +0.152, +0.034; 1 slew and 2 capacitance misses
       - +0.138, +0.081; none
     * - scan_shift
       - +0.498, +0.034
       - +0.498, +0.081

  It resized one cell and added two buffers for the electrical misses and 1,259 hold
  buffers at a margin of 0.05 ns (1,145 in func, 114 in scan_shift); 27,107 cells were
  held in place, the incremental route ended with no antenna violation. The partition's
  ECO found nothing to repair (setup +0.103 ns, hold +0.084 ns), against sign-off's
  +0.123 and +0.078 ns in ``rx_full_1``.

Flow figures of this rebuild (slow corner, func): partition worst slack +0.21 ns at
the flow's final report, 55% utilization after routing; top +0.39 ns before the ECO,
79% of the core after routing, 48 lockup latches, axil_clk balanced to clk within
12 ps by five delay cells. Routing left no violations at either level.

The partition's whole sign-off ``rx_full_1`` on this layout passed every check but
mutants (25 of 30, listed as open) and the two pending rows that it showed were
stale; it wrote ``runs/signoff.csv``. Its DEF was unchanged by the via fix, which
touches only extraction at the partition.
