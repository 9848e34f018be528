r027: release 2.2 with spare groups that reach every flop where it stands
========================================================================

Run r025 built release 2.2 with its four port defects mended, and its top failed the
project's spare check: five read registers of ``u_merge.u_buf1`` stood 152.6 to 190.3 um
from the nearest spare group (limit 150 um). This run builds the same RTL (frozen at
commit fdb8269) with the spare placement mended, and the locked top-level testbench whose
stall run now requires the 32 results that a stall keeps.

One ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit 859edc6,
with ``build/`` linked to an empty folder, built both levels, wrote the hand-off views,
ran both sign-offs and every own check, and ended after 4,853 s (the kit's extra DRC
rules shared the machine):

.. code-block:: text

   SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chiton_top: 31 passed; not applicable: frozen, rebuilt, record
   signoff: chiton_rx 0, chiton_top 0, own checks 0 (exit codes)

Every own check passed, ``check-spares-top`` among them. Sign-off's release bars in the
same clone: SIGNOFF PASS at ``chiton_rx`` (30 checks, record 15 of 15, 1,987 s on six
jobs) and at ``chiton_top`` (32 checks, record 16 of 16, 3,443 s on eight jobs), side by
side. The kit's extra DRC rules found no violation of 272 rules on the top's GDS (8,073
s on four threads, run on r026's GDS, which has the same bytes, below). The partition's
GDS is byte for byte r025's (layout hash ``a347a1b9...``), whose extra rules found no
violation in r025. The top's GDS has the layout hash ``79677a26...``. Excerpts are
``runs/signoff/chiton_rx-r027.txt`` and ``chiton_top-r027.txt`` (release bars
``*-release-r027.txt``), the hand-off manifest and read-back
``runs/handoff/r027-MANIFEST.txt`` and ``r027-check_report.txt``, the power breakdowns
``runs/power/r027-*`` (the partition with ``u_rx3`` as the activity instance) and the
tree reports ``runs/clocks/r027-*``.

The spare groups
----------------

The groups are laid after the first global placement, by the flops' positions then (reach
140 um), and the readout buffers' read registers settle along their memories' capture
bands only later. On r025's placed top the five registers already stood where the routed
top has them, so the miss was decided by detailed placement. A first mend (commit
3a57cc6, reverted in 5b0bd2a) added groups beside each capture band before the chains
were stitched: it cleared the check (126.3 um) but changed the whole placement, and the
top built from it spread its clk registers over 0.303 ns (bound 0.265 ns) with axil_clk
0.023 ns ahead of clk's mean.

The flow now leaves the first placement as it was and adds a pass after detailed placement
and its setup repair, at both levels (``flow/scripts/spare_reach.tcl``, sourced at the end
of ``place_repair.tcl``): every flop farther than 140 um from a group's centre gets a group
of its own, in the free sites of the row nearest it, so that no placed cell moves. Its
flop joins the scan chain ahead of the nearest stitched flop of the same clock, in the
netlist and in the chain file. The clock tree is built after the pass, with the new flop
among its sinks.

- Partition: no flop beyond reach; nothing added (log: ``FLW-1031``). Its layout is r025's.
- Top: one group, ``spare_64``, at (2138.40, 287.28) um for
  ``u_merge.u_buf1.read_data[63]``, chained at position 93 of chain 6 ahead of
  ``read_data[55]``. Farthest flop now 126.7 um (``u_merge.g_entry[3].stored_data[73]``).

Run r026
--------

``make signoff`` in a clean clone of commit df58241 (the pass without its chain-file step)
gave SIGNOFF PASS at both levels and passed the spare check, in 4,994 s. Its own scan
check of the top failed:

.. code-block:: text

   chiton_top: chain lengths 2544 2551 2546 2551 2546 2550 2547 2552, longest 2552
   SCAN MISMATCH load: chain 6 cycle 2547 gave x, expected bit 0 of the pattern (0)
   SCAN FAIL: 1308 mismatches

The spare flop was in chain 6 of the netlist and not in ``scan_chains.txt``, so the check
shifted that chain one flop short. Commit 859edc6 writes the flop into the chain file as
well; on r025's placed top the scan check of the placed netlist then passed (chain 6:
2,548 flops). The chain file is not an input of the layout: r027's top GDS has the same
bytes as r026's (SHA-256 ``79677a26...``), and the kit's extra DRC rules ran on r026's.

Before and after
----------------

Clock figures at the slow corner on the routed layout's extraction, power at the
workload at the typical corner (``u_rx3`` basis). The partition's figures are r025's, its
layout being the same.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 (r025)
     - 2.2 (r027)
     - target
   * - spares: partition / top, worst flop distance
     - 1.19%, 111.1 um / 1.59%, 190.3 um
     - 1.19%, 111.1 um / 1.65%, 126.7 um
     - 150 um: met
   * - top clk mean insertion, spread
     - 2.009 ns, 0.223 ns
     - 2.058 ns, 0.247 ns
     - 2.4 ns and 0.265 ns: met
   * - partitions' registers from the top's mean
     - -0.115 to -0.088 ns
     - -0.132 to -0.020 ns
     - -0.15 to 0 ns: met
   * - axil_clk mean against clk's; jtag_tck mean
     - +0.024 ns; 0.620 ns
     - +0.108 ns; 0.473 ns
     - axil_clk never ahead: met
   * - top clk tree: cells, levels, wire, power
     - 1,040, 11, 268.2 mm, 4.339 mW
     - 986, 11, 261.0 mm, 4.071 mW
     - 1,372 cells, less than 273.1 mm, 5.03 mW: met
   * - axil_clk and jtag_tck tree power
     - 0.419 mW; 0.049 mW
     - 0.355 mW; 0.038 mW
     - no rise over 0.479 and 0.046 mW: met
   * - block at the workload; partition; top's own logic
     - 202.66; 44.88; 23.13 mW
     - 202.38; 44.88; 22.85 mW
     - 208.4 mW, the top's own not rising: met
   * - static drop, top VDD / VSS
     - 0.810% / 0.806%
     - 0.808% / 0.805%
     - 1.0%: met
   * - rail current; south share VDD / VSS
     - 168.8 mA; 51.1% / 56.1%
     - 168.6 mA; 51.2% / 56.0%
     - recorded
   * - top, setup / hold (every mode)
     - +0.232 / +0.120 ns
     - +0.362 / +0.129 ns (setup: ``u_buf1``'s read data into ``read_data[17]``)
     - +0.090 ns: met
   * - flat, setup / hold; scan_shift setup
     - +0.220 / +0.120 ns; +1.794 ns
     - +0.220 / +0.129 ns; +1.683 ns
     - +0.090 ns: met
   * - top's placed cells; logic cells
     - 25,260; 12,198
     - 24,690; 12,198
     -
   * - scan chains of the top; unknown captured bits
     - 2,544 to 2,552; 256
     - 2,544 to 2,552 (chain 6: 2,548); 256
     - pass
   * - mutants, top
     - 27 of 30 and 16 of 20
     - 27 of 30 and 17 of 20
     - 85% and 70%: met
   * - coverage, lines / branches, top
     - 98.6 / 96.6%
     - 98.6 / 96.6%
     - 90%: met

The top's worst setup path moved from ``m_axis_tready`` (+0.232 ns in r025) to the south
readout buffer's read data, at +0.362 ns; the stall run of the locked bench passed with
its new requirement of 32 kept results. The top's tree draws less because the
tree builder and the ECO round placed fewer cells on this placement; the jtag_tck tree,
over 2.1's power in r025, is now under it (18 buffers in 4 levels, 29 in 7 before).

Not run or not checked
----------------------

- The power of ``u_rx0`` to ``u_rx2`` as activity instances (r024 ran all four).
- The partition's timing model's clock tree paths were read at the lowest input slew
  only (integration notes).
- The kit's extra DRC rules were not run again on the partition, whose GDS is r025's.
