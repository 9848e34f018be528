r009: the top's whole sign-off
==============================

The first whole run on the top of r008 (``top_full_1``) passed lock, design, size,
structure, bench, crossings, antenna, coverage, grid, placement, parasitics, electrical,
corners, power, IR, exceptions, constrained, clocks, sdc, macros, routing and gatesim,
and failed two checks (slack failed only on the two pending rows that r008 had made
stale). It was stopped in its DRC deck once the cause of the failures was known.

``equiv`` and ``rtl``
  32 of 960 macro inputs differed from the synthesized netlist and the RTL. 28 were the
  partitions' ``scan_in`` pins, which the RTL ties low and stitching joins to lockup
  latches; the configuration's ``[[inserted]]`` entry now holds ``u_rx*/scan_in*`` at 0,
  which the partition's own equivalence with ``scan_en`` at 0 supports. The other four
  were the readout buffers' clock pins: the flow takes memories off the clock net while
  the tree is built and rejoins them afterwards, and it had taken the nearest leaf of
  any tree, a leaf of free clk, where the RTL clocks them from the merger's gated clock.
  With the inserted hold alone the check's run ``top_equiv_1`` left just those four.

Memory clock
  The attach script now searches only the tree of the net a memory left. On the nearest
  leaf of the gated tree, a readout buffer arrived 0.4 ns after the registers once
  routed (3.568 against 3.165 ns), and its read path, 5.47 ns from clock to data at the
  slow corner, missed by 57 ps after the ECO. Memories now join the net of their tree
  whose arrival lies nearest 0.3 ns ahead of the registers' mean (``MEMORY_CLOCK_LEAD``);
  their address and data inputs have nanoseconds to spare. The partition's whole run
  on that layout (``rx_full_3``) passed every check but mutants, with setup +0.383 ns
  (+0.123 before) and hold +0.068 ns.

ECO rounds
  One ECO round had repaired to +0.012 ns by its own estimates and read -0.058 ns once
  routed and extracted. The stage now repeats until the extracted layout has no miss,
  three rounds at most. On the final top it started from setup -0.207 ns, hold -0.027 ns
  (func) and -1.897 ns (scan_shift, ``u_tap.mbist_run`` to ``u_mbist.u_run_sync.first``
  again, which the tree-stage repair had met) and two slew misses, and ended after three
  rounds at setup +0.049 ns and hold +0.105 ns with no misses.

Partition clock
  The project's clock check on that layout found the partitions' registers (clk pin plus
  the view's 1.572 ns latency) 0.43 to 0.53 ns ahead of the top's registers' mean of
  3.185 ns. The post-tree script now adds delay cells at each partition's clk pin until
  it lies within 0.1 ns, on slow-corner arrivals (eight cells). The check then gave
  -0.011 to +0.103 ns and passed.

The whole sign-off of this top is ``top_full_3`` (report lines in ``runs/signoff/``):
SIGNOFF FAIL, with 27 checks passed; LVS passed in the later run ``top_lvs``. Setup +0.123 ns and hold +0.102 ns over every mode
and corner, IR drop 0.226% from the six VDD and six VSS taps, power 28.4 mW without the
partitions, mutants 28 of 30 and 17 of 20, coverage 98.7% of lines and 96.4% of
branches. Three checks did not pass:

- ``drc``: every rule but ``metal1_pin_Offgrid``, with 8,192 markers at the partitions'
  SRAMs. Read cell by cell (``scripts/check_offgrid.py``), the only shapes off the 5 nm
  grid in the top's GDS are two Metal1 pin shapes of the kit's ``RM_IHPSG13_1P_BLDRV``
  in each instance. The command takes the kit's SRAM as a black box where the top places
  it (the readout buffers), but not inside a hardened partition; in the partition's own
  run the same cells are black boxes and DRC passes. Listed as a ``tool:`` row.
- ``lvs``: every item but ``inside/chiton_rx``, which needs the partition's GDS judged by
  a run of its own.
- ``levels``: no run of the partition's own had judged its GDS.

Both came from the top's run not finding the partition's run, which had been made in
another build folder. With the partition's report copied to ``build/signoff/chiton_rx``
(where ``make signoff-rx`` writes it) and named in the top's ``[[macro]]``, a run of
those two checks (``top_lvs``) passed LVS, 11 of 11 items, the partition's inside taken
from its own run, and left levels open: the partition's run says OPEN on its mutants.

The whole run took 86 minutes on 8 cores, most of it in the DRC deck.

The project's own checks on these layouts: flat timing across the hierarchy with
sign-off's parasitics, worst setup +0.123 ns (func, slow) and worst hold +0.068 ns
(func, fast), no net unannotated; scan shift and capture through all eight chains of both
final netlists; the memory test of all ten SRAMs from the TAP on the top's final netlist;
spare cells 1.24% and 1.41%, every flop within 112.2 and 130.6 um; the top's clock check
passes (port registers within 0.183 ns, partitions within -0.011 to +0.103 ns); the
partition's clock check misses by 10 ps on six registers (+0.310 to +0.311 ns on
placement estimates, up to +0.345 ns on the extraction); decap fills every gap of the
partition and all but one 1.92 um run of the top; the top's channels are 30.00 um.
