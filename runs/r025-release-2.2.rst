r025: release 2.2 built again with four port defects mended
============================================================

Runs r023 and r024 signed release 2.2 off with four defects at the ports of its RTL. This
run builds the mended RTL (frozen at commit fdb8269) with three changes to the flow that
its layouts called for.

One ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit 1cd1b72,
with ``build/`` linked to an empty folder, built both levels, wrote the hand-off views,
ran both sign-offs and every own check, and ended after 5,254 s (the kit's extra DRC
rules and a CI run shared the machine):

.. code-block:: text

   SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chiton_top: 31 passed; not applicable: frozen, rebuilt, record
   make[2]: *** [flow/flow.mk:582: check-spares-top] Error 1
   signoff: chiton_rx 0, chiton_top 0, own checks 2 (exit codes)

Every own check passed except ``check-spares-top``. Sign-off's release bars in the same
clone gave SIGNOFF PASS at ``chiton_rx`` (30 checks, record 15 of 15) and ``chiton_top``
(32 checks, record 16 of 16; run on the top rebuilt from 5b0bd2a, the same layout). The
kit's extra DRC rules found no violation of 272 rules on the top's GDS (9,498 s on four
threads beside other runs); on the partition's GDS: none either (3,346 s on three threads). CI (``.ci/run``) passed
in a clean clone of 5b0bd2a with an empty HOME (2,222 s, beside other runs). Excerpts are
``runs/signoff/chiton_rx-r025.txt`` and ``chiton_top-r025.txt`` (release bars
``*-release-r025.txt``), the hand-off manifest and
read-back ``runs/handoff/r025-MANIFEST.txt`` and ``r025-check_report.txt``, the power
breakdowns ``runs/power/r025-*`` (the partition with ``u_rx3`` as the activity instance;
the other three copies were not run this time) and the tree reports ``runs/clocks/r025-*``.
The partition's GDS has the layout hash ``a347a1b9...``, the top's ``85f74f3b...``.

The mended defects
------------------

Each was mended at its cause, and each has a test that fails on the RTL of r024 and
passes now (design review, P6 to P9).

- Profile readout (``rtl/rx_accum.sv``). The bin count of a half was set at the first
  stage, when the next run's first repetition entered it, four cycles before readout
  switched halves at ``prof_done``. It is now set where that repetition writes its sums.
  The accumulator bench checks profile data against the readout rule, with bin counts kept
  from the flags, and runs seven 212-cycle periods back to back with bins 2 and 3 requested
  at full rate: 3 misses on the previous RTL, one at each run boundary (zero where
  ``00016f790000afe5`` was due), and none now, with 8 readouts where release 2.1 reads
  zero. Every other output is still compared with release 2.1 cycle by cycle.
- Result order after a stall (``rtl/top_merge.sv``). The next packet was chosen when the
  previous packet's last beat entered the five-beat queue. It is now chosen at the output
  register: the queue carries profile beats alone, and a result leaves the FIFO's head
  straight into the output register at each packet boundary. The merger bench's stall case
  (receiver 0, P 1596, ready low from reset, a second result during the stall) delivered
  result, profile, result on the previous RTL and delivers result, result, profile now;
  the bench also checks the boundary rule under random stalls, every result's content,
  mark and drop count against a model of the FIFO, and the rate at the run rule's least
  N P (four receivers, P 64, N 23: nothing dropped, each run's profiles out within 1,406
  cycles of ``prof_done`` against the rule's 1,464). The proof now shows the merger equal
  to release 2.1's while no result has arrived. A stall keeps 32 results (it kept 35),
  and a result reaches the port two edges after ``pip_valid`` (six before); top_merge has
  19 flip-flops fewer.
- Deskew after a short core reset (``rtl/rx_deskew.sv``). The write pointer rested at
  row 0 in reset and the rows shifted towards it. The pointer now has no reset and steps
  through a reset, and its unused value 15 acts as row 0. The deskew bench compares every
  output with release 2.0's shift register, reads of samples from before the last reset
  included, with resets of 1 to 16 edges under deskews 9 to 15: 434 mismatches on the
  previous RTL, none now in 110,206 comparisons. The proof compares from the start across
  any resets (the previous RTL fails at step 7). The rows' 224 reset multiplexers went
  with the mend, and the partition has 325 logic cells fewer than in r024.
- ``MBIST_STATUS`` (``rtl/top_mbist.sv``, ``rtl/top_tap.sv``). Busy, done and passed changed
  in one edge. done now rises two clk edges after the other bits, passes one more stage at
  the TAP, and the other bits are held there while done reads 1. The new TAP bench
  (``make unit-tap``) puts a delay of its own on each status wire and steers jtag_tck edges
  between the arrivals: on the previous RTL it captured 0x02 in the issue's case (done
  0.2 ns before an edge, passed 0.2 ns after) and 0x03, 0x07, 0x23, 0x8B and 0x82 in the
  sweeps; now 4,446 captures, none wrong. The mend adds ten flip-flops.

The locked bench's twelve runs and the four-state run pass with the mended RTL.

What changed in the flow
------------------------

The first layouts of the mended RTL, built in the working repository, missed three
figures that r024 had met. Each change below was judged there, at the partition first.

1. The partition's spread was 0.169 ns (bound 0.15 ns). Both memories' read gates came
   out late (+0.094 and +0.075 ns on the extraction), each fed from a buffer that also
   clocked other loads, so the clock mend found no padding to take out. The mend now also
   tries, for such a gate, the net above that driver, directly or through a new buffer of
   one to eight times the least drive, and the driver one or two sizes up; a candidate is
   refused when it moves another register more than 0.02 ns further from the mean (it was
   any move of 0.02 ns), and gates are mended from 0.06 ns late (0.08 ns before). The odd
   gate took ``clknet_0_clk`` through a new buf_1, the even one ``clknet_1_0__f_clk``: the
   spread fell to 0.154 ns with the first and to 0.149 ns with both.
2. The partition's add came out at +0.102 ns in sign-off, behind a buf_1 that drove 167 fF
   from a memory read register, and the top's new result path from the FIFO's read pointer
   to ``m_axis_tdata`` at +0.018 ns, behind buf_1 cells driving over 100 fF. Both met the
   placement estimate's 0.05 ns margin of the ECO round. The round now repairs setup to
   0.2 ns at both levels: +0.220 and +0.232 ns in sign-off.
3. ``u_rx2`` took a second buf_4 at its clk pin in the top's post-tree step and its
   registers lay +0.008 ns after the top's mean (band -0.15 to 0 ns). The mend now takes
   the buffer nearest a late partition's pin out when that brings it nearer the band's
   middle (-0.120 ns expected, -0.112 ns in the clock check), and reads every
   partition's offset from the extraction before any change.

The partition is synthesized, stamped and compared from its own RTL files, so a change of
the top's RTL no longer redoes its layout (commit 36062bc).

The spare check and the reverted attempt
----------------------------------------

``check-spares-top`` failed in this run:

.. code-block:: text

   FAIL u_merge.u_buf1.read_data[54]$_DFF_P_ lies 152.6 um from the nearest spare group
   FAIL u_merge.u_buf1.read_data[55]$_DFF_P_ lies 185.0 um from the nearest spare group
   FAIL u_merge.u_buf1.read_data[59]$_DFF_P_ lies 170.5 um from the nearest spare group
   FAIL u_merge.u_buf1.read_data[60]$_DFF_P_ lies 156.1 um from the nearest spare group
   FAIL u_merge.u_buf1.read_data[63]$_DFF_P_ lies 190.3 um from the nearest spare group
   flops 5395, farthest 190.3 um (u_merge.u_buf1.read_data[63]$_DFF_P_), limit 150 um

The spare groups are placed after the first global placement, by the flops' positions
then (reach 140 um), and the read registers of the south-east buffer settle along its
capture band only later. Commit 3a57cc6 added groups just west of each capture band until
both of its edges lay within reach at every height (four groups more, 68 in all). In the
same clone the top built from it passed the spare check (farthest flop 126.3 um), but its
clk registers spread over 0.303 ns (bound 0.265 ns, mend already applied to six gates) and
axil_clk came 0.023 ns ahead of clk's mean, which the constraints never time. No time was
left for a further layout, so the commit was reverted (5b0bd2a) and r025's top was built
again from the reverted flow in the same clone: the same layout hash, ``85f74f3b...``.
The release is therefore taken from r025 with the spare check missed.

Before and after
----------------

Clock figures at the slow corner on the routed layout's extraction, power at the
workload at the typical corner (``u_rx3`` basis).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 (r024)
     - 2.2 (r025)
     - target
   * - partition clk latency, late / midway
     - 1.236 / 1.177 ns
     - 1.082 / 1.031 ns
     - at most 1.3 ns midway: met
   * - partition clk tree: cells, levels, wire, power
     - 683, 8, 91.2 mm, 5.013 mW
     - 623, 7, 89.6 mm, 4.873 mW
     - 488 cells: missed; less wire than 90.7 mm: met; 5.08 mW: met
   * - partition registers: mean, spread
     - 1.350 ns, 0.140 ns
     - 1.212 ns, 0.149 ns
     - spread at most 0.15 ns: met
   * - top clk mean insertion, spread
     - 2.053 ns, 0.208 ns
     - 2.009 ns, 0.223 ns
     - 2.4 ns and 0.265 ns: met
   * - partitions' registers from the top's mean
     - -0.066 to -0.006 ns
     - -0.115 to -0.088 ns
     - -0.15 to 0 ns: met
   * - top clk tree: cells, levels, wire, power
     - 1,104, 13, 254.8 mm, 4.651 mW
     - 1,040, 11, 268.2 mm, 4.339 mW
     - 1,372 cells, less than 273.1 mm, 5.03 mW: met
   * - axil_clk tree power, mean against clk's; jtag_tck tree power
     - 0.430 mW, +0.174 ns; 0.044 mW
     - 0.419 mW, +0.024 ns; 0.049 mW
     - no rise over 0.479 and 0.046 mW: jtag_tck missed (78 registers, 70 before)
   * - block at the workload; partition; top's own logic
     - 204.15; 45.09; 23.78 mW
     - 202.66; 44.88; 23.13 mW
     - 208.4 mW, the top's own not rising: met
   * - static drop, top VDD / VSS; partition VDD / VSS
     - 0.813% / 0.809%; 0.109% / 0.046%
     - 0.810% / 0.806%; 0.075% / 0.052%
     - 1.0% and 0.6%: met
   * - rail current; south share VDD / VSS
     - 170.1 mA; 51.6% / 56.5%
     - 168.8 mA; 51.1% / 56.1%
     - recorded
   * - partition, setup / hold (every mode)
     - +0.269 / +0.140 ns
     - +0.220 / +0.137 ns
     - +0.090 ns: met
   * - top, setup / hold (every mode)
     - +0.223 / +0.119 ns
     - +0.232 / +0.120 ns (``m_axis_tready`` to ``u_merge.read_pointer[4]``)
     - +0.090 ns: met
   * - flat, setup / hold; scan_shift setup
     - +0.204 / +0.124 ns; +1.586 ns
     - +0.220 / +0.120 ns; +1.794 ns
     - +0.090 ns: met
   * - logic cells: partition / top / all levels
     - 14,900 / 12,134 / 71,734
     - 14,575 / 12,198 / 70,498
     -
   * - spares: partition / top, worst flop distance
     - 1.17%, 112.1 um / 1.57%, 128.0 um
     - 1.19%, 111.1 um / 1.59%, 190.3 um
     - 150 um: top missed
   * - scan chains of the top; unknown captured bits
     - 2,546 to 2,554; 192
     - 2,544 to 2,552; 256
     - pass
   * - mutants, partition / top
     - 26 of 30 and 16 of 20 / 27 of 30 and 17 of 20
     - 26 of 30 and 16 of 20 / 27 of 30 and 16 of 20
     - 85% and 70%: met
   * - coverage, lines / branches, partition / top
     - 98.7 / 99.1%, 98.8 / 97.0%
     - 98.5 / 98.9%, 98.6 / 96.6%
     - 90%: met

The partition's lines not covered now include the deskew pointer's step from its
power-up value 15, which no run reaches. A new mutant survivor at the partition leaves
the bin count without reset; its effect lies only in readout before the first
``prof_done``, which has no defined value (interface, Profile readout). The top's
scan check leaves 256 captured bits unknown (192 in r024), all fed from memory outputs
that the scan bench does not write.

Not run or not checked
----------------------

- The power of ``u_rx0`` to ``u_rx2`` as activity instances (r024 ran all four).
- The partition's timing model's clock tree paths were read at the lowest input slew
  only (integration notes).
- The case of the top's result order at ``chiton_top``'s own ports; it is reproduced at
  ``top_merge``'s ports.
- The locked bench's stall run still states the merger's old figures in its comments.
