r023: release 2.2, the clock network, make signoff at 6.667 ns
===============================================================

Release 2.2 is release 2.1 with both clock trees rebuilt from a plan. Run r022 measured
2.1's trees and fixed the targets. This run builds 2.2 from its sources and signs it off.

One ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit 8a5b0cd,
with ``build/`` linked to an empty folder, built both levels, wrote the hand-off views,
ran both sign-offs and every own check, and ended after 5,803 s:

.. code-block:: text

   SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chiton_top: 31 passed; not applicable: frozen, rebuilt, record
   signoff: chiton_rx 0, chiton_top 0, own checks 0 (exit codes)

Excerpts are ``runs/signoff/chiton_rx-r023.txt`` and ``chiton_top-r023.txt``, the
hand-off manifest and read-back ``runs/handoff/r023-MANIFEST.txt`` and
``r023-check_report.txt`` (no failure), the power breakdowns ``runs/power/r023-*`` (the
four copies from sign-off's power run with each as the activity instance, in a scratch
clone on the same build) and the tree reports ``runs/clocks/r023-*``. The partition's GDS
has the layout hash ``864d5a77...``, the top's ``d489f3ed...``. The working repository's
own build of the same commits gave the same DEF and GDS at both levels.

What changed
------------

Each change was judged on the routed layout of its level (the latency file, the clock
checks on the slow extraction, the ECO's slack) and, for power, by sign-off's power run
broken down by ``scripts/power_breakdown.py``. In order:

1. Trunk and settings (commit e684b23): a buffer every 1,000 um instead of release 1.0's
   100 um (which the builder took as 151 um), a buf_16 at the root, the builder's skew
   bound at 0.1 ns and no rule of its own, the rule ``clock_trunk`` (double width and
   spacing) on every net that drives no register or macro, the global router's clock
   layers Metal4 and Metal5 for those nets, and each gate placed at the centre of its
   registers. On 2.1's RTL: partition latency 1.817 -> 1.230 ns, 813 -> 641 cells,
   26 -> 7 levels.
2. No gate clocked by another (commits 08b0e6b, 154aa3b): the accumulator's readout gate,
   the boxcar's result gate and the readout buffers' read gates take clk with the product
   of both enables.
3. The timing generator's settings and shadows behind ``u_settings_gate`` and
   ``u_shadow_gate`` (commit 2c90826).
4. The top balances the partitions' clk pins 0.105 ns late by its placement estimate,
   which the extraction puts 0.18 ns earlier (commit e684b23): the partitions' registers
   came out 0.26 ns before the top's mean without it and 0.05 to 0.08 ns with it.
5. A gate for each readout buffer (commit 6e6cdfc): the shared gate, placed at the centre
   of its registers, stood by the south buffer, and the north memory's clock came 0.98 ns
   late (setup -0.43 ns on its read registers).
6. Gates locked while the tree is built, a gate that clocks a memory placed beside it, and
   the memory hung on the gate's own output (commit 8ab2d73): the builder had moved a
   buffer's gate 1.6 mm from its memory, and the memory's own clock buffer cost the read
   path 0.19 ns (setup -0.013 ns).
7. The leaves' slew aim at 0.15 ns at slow instead of the builder's 0.084 ns (commit
   7d65c12): the partition's tree power 7.34 -> 5.19 mW with the same structure, 0.12 ns
   giving 5.87 mW.

A scan-stitching fault came up on the way (commit c5a4385): a new top placement left one
chain's share of jtag_tck holding two synchronisers' first stages alone.

Tried and not kept
------------------

- The leaves' aim at 0.12 ns (5.87 mW) was passed over for 0.15 ns (5.19 mW); the
  builder's own aim gave 7.34 mW.
- Downsizing at the ECO (``repair_timing -recover_power 100`` at a 0.12 ns setup margin,
  once, before the round's repairs), on the partition: 410 cells resized, 45.106 ->
  45.058 mW, setup +0.199 -> +0.138 ns in sign-off. The cells on the workload's paths are
  at their smallest already; the 0.05 mW did not pay for the margin.
- The readout buffers' control registers (10 each, on the memory's gated clock) in the
  memory's capture band, beside the gate: the top's skew 0.304 -> 0.279 ns, but
  ``u_rx3``'s registers moved to 0.168 ns before the top's mean, out of their band.

Before and after
----------------

Clock trees, slow corner, arrivals midway between early and late on the routed layout's
extraction with the constraints' clock port driver (``runs/clocks/r022-*`` and
``r023-*``); power at the workload, typical corner, ``u_rx3`` basis.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r021)
     - 2.2 (r023)
     - target
   * - partition clk latency, late / midway (latency file)
     - 1.908 / 1.817 ns
     - 1.186 / 1.130 ns
     - at most 1.3 ns midway: met
   * - partition clk tree: cells, levels, gates (nesting)
     - 813, 26, 26 (2)
     - 708, 7, 26 (1)
     - at most 488 cells: missed (560 at least with the fanout limit)
   * - partition clk tree by size
     - buf_1 28, buf_2 17, buf_4 146, buf_8 58, buf_16 13, inv_1 6, inv_2 33, inv_4 406,
       inv_8 104, inv_16 2
     - buf_2 75, buf_4 22, buf_8 62, buf_16 41, inv_2 325, inv_4 133, inv_8 48, inv_16 2
     -
   * - partition clk wire (Metal2/3/4/5)
     - 90.7 mm (17.0/18.8/24.4/30.5)
     - 93.5 mm (16.8/18.7/26.5/31.6)
     - less wire: missed
   * - partition registers: mean, spread (ungated / gated mean)
     - 1.870 ns, 0.210 ns (1.866 / 1.871)
     - 1.341 ns, 0.140 ns (1.325 / 1.345)
     - spread at most 0.15 ns: met
   * - partition clk tree power
     - 6.776 mW
     - 5.186 mW (-23.5%)
     - at most 5.08 mW: missed by 0.11 mW
   * - top clk mean insertion at its registers, spread
     - 2.998 ns (3.031 ns on estimates), 0.306 ns (0.265 ns on estimates)
     - 2.071 ns, 0.304 ns
     - at most 2.4 ns: met; spread at most 0.265 ns: missed
   * - partitions' registers from the top's mean
     - -0.141 to -0.030 ns
     - -0.084 to -0.055 ns
     - -0.15 to 0 ns: met
   * - top clk tree: cells, levels, gates (nesting)
     - 2,287, 37, 45 (2)
     - 1,010, 13, 48 (1)
     - at most 1,372 cells: met
   * - top clk tree by size
     - buf_1 99, buf_2 67, buf_4 179, buf_8 126, buf_16 15, inv_1 184, inv_2 529, inv_4 827,
       inv_8 231, inv_16 30
     - buf_1 24, buf_2 134, buf_4 48, buf_8 41, buf_16 64, inv_1 27, inv_2 130, inv_4 389,
       inv_8 148, inv_16 5
     -
   * - top clk wire (Metal2/3/4/5)
     - 273.1 mm (28.4/32.4/126.0/85.9)
     - 224.8 mm (23.8/24.4/101.8/74.8)
     - less wire: met
   * - top clk tree power
     - 6.711 mW
     - 4.153 mW (-38.1%)
     - at most 5.03 mW: met
   * - axil_clk tree: cells, wire, power; mean against clk
     - 159, 20.2 mm, 0.479 mW; -0.052 ns (estimates)
     - 122, 18.6 mm, 0.389 mW; +0.050 ns
     - no rise: met
   * - jtag_tck tree: cells, wire, power
     - 30, 2.4 mm, 0.046 mW
     - 20, 3.6 mm, 0.045 mW
     - no rise: met
   * - block at the workload
     - 217.09 mW
     - 203.57 mW (-6.2%)
     - at most 208.4 mW: met
   * - partition, ``u_rx3`` / ``u_rx0`` / ``u_rx1`` / ``u_rx2``
     - 47.195 / 45.815 / 46.493 / 46.108 mW
     - 45.106 / 43.798 / 44.491 / 44.103 mW
     -
   * - partition: registers / combinational / clock network / memories
     - 25.43 / 9.43 / 6.78 / 5.53 mW
     - 25.34 / 9.02 / 5.19 / 5.53 mW
     -
   * - partition units: halfband / accumulator / mixer / NCO / deskew / boxcar
     - 18.42 / 11.02 / 3.96 / 3.62 / 1.52 / 0.74 mW
     - 18.23 / 10.94 / 3.98 / 3.42 / 1.53 / 0.73 mW
     -
   * - top's own logic
     - 28.31 mW
     - 23.15 mW
     - not rising: met
   * - top: registers / combinational / clock network / memories
     - 12.37 / 6.02 / 7.24 / 2.62 mW
     - 10.41 / 5.47 / 4.59 / 2.62 mW
     -
   * - top units: merger / passing bus / timing generator / register file
     - 9.19 / 6.68 / 2.83 / 0.09 mW
     - 8.98 / 6.50 / 0.87 / 0.09 mW
     - timing generator about 1.9 mW less: met (1.96 mW)
   * - static drop, top VDD / VSS; partition VDD / VSS
     - 0.862% / 0.858%; 0.068% / 0.048%
     - 0.813% / 0.810%; 0.057% / 0.043%
     - 1.0% and 0.6%: met
   * - rail current; south share VDD / VSS
     - 180.9 mA; 51.7% / 56.5%
     - 169.6 mA; 51.0% / 55.9%
     - recorded
   * - clock gates, partition / top
     - 26 / 58
     - 26 / 61
     -

Timing, setup at slow and hold at fast, worst over the mode:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r021)
     - 2.2 (r023)
   * - partition, func / mbist / scan_capture
     - setup +0.152, hold +0.125 ns
     - setup +0.199, hold +0.138 ns
   * - partition, scan_shift
     - setup +22.455, hold +0.125 ns
     - setup +22.536, hold +0.143 ns
   * - top, func / mbist / scan_capture
     - setup +0.241, hold +0.106 ns
     - setup +0.459, hold +0.121 ns
   * - top, scan_shift
     - setup +0.712, hold +0.106 ns
     - setup +1.680, hold +0.121 ns
   * - flat, func / mbist / scan_capture
     - setup +0.152, hold +0.106 ns
     - setup +0.199, hold +0.121 ns
   * - flat, scan_shift
     - setup +0.813, hold +0.106 ns
     - setup +1.666, hold +0.121 ns
   * - ``m_axis_tready``'s worst path
     - +0.241 ns (``m_axis_tdata[45]``)
     - +0.605 ns (``m_axis_tdata[8]``)
   * - the accumulator's add (worst ``read_data`` to ``write_data``)
     - +0.152 ns
     - +0.212 ns (``read_data[34]`` to ``write_data[61]``)
   * - sign-off's clk arrival and skew, top (slow)
     - 2.998 ns
     - 1.993 ns, 0.313 ns
   * - port registers from their clock's mean, partition / top
     - +0.063 / +0.184 ns
     - +0.054 / +0.136 ns
   * - logic cells: partition / top / all levels
     - 14,825 / 12,848 / 72,148
     - 14,900 / 12,150 / 71,750
   * - utilization after routing: partition / top
     - 70.9% / 79.6%
     - 70.4% / 78.8%
   * - routed wire: partition / top
     - 988,906 / 3,165,523 um
     - 971,157 / 3,032,875 um
   * - spares: partition / top, worst flop distance
     - 1.16%, 111.9 um / 1.34%, 125.6 um
     - 1.17%, 112.4 um / 1.59%, 126.3 um
   * - mutants, partition / top
     - 26 of 30 and 16 of 20 / 26 of 30 and 18 of 20
     - 26 of 30 and 16 of 20 / 27 of 30 and 17 of 20
   * - coverage, partition / top (lines, branches)
     - 98.7% / 99.1%, 98.8% / 97.0%
     - 98.7% / 99.1%, 98.8% / 97.0%

The three worst paths of each level in the functional mode (sign-off):

.. code-block:: text

   chiton_rx setup  +0.199 u_halfband.operand[1][17]/D <- u_halfband.odd_first/Q
                    +0.212 u_accum.write_data[61]/D <- u_accum.u_ram_even.read_data[34]/Q
                    +0.228 u_accum.write_data[63]/D <- u_accum.u_ram_even.read_data[34]/Q
   chiton_rx hold   +0.138 u_accum.u_ram_odd.u_sram/A_BIST_DIN[39] <- u_mbist.bist_write_data[39]/Q
                    +0.139 u_accum.u_ram_odd.u_sram/A_BIST_MEN <- u_accum.u_ram_odd.quiet/Q
                    +0.140 u_accum.u_ram_odd.u_sram/A_BIST_ADDR[1] <- u_mbist.bist_address[1]/Q
   chiton_top setup +0.459 u_merge.u_buf1.read_data[48]/D <- u_merge.u_buf1.u_sram/A_DOUT[48]
                    +0.489 u_rx2/scan_in[5] <- scan_lockup_5_34/Q
                    +0.501 u_merge.u_buf0.read_data[2]/D <- u_merge.u_buf0.u_sram/A_DOUT[2]
   chiton_top hold  +0.121 u_timing.cfg_nco_freq[57]/SCD <- spare_19_flop/Q
                    +0.131 u_mbist.u_engine.bist_write_data[41]/SCD <- spare_52_flop/Q
                    +0.136 u_merge.g_queue[0].stored[43]/SCD <- spare_61_flop/Q

Misses and their causes
-----------------------

- The partition's tree has 708 cells against the target of 488. With the kit's fanout
  limit of 8 on clock nets, its 3,732 registers behind 26 gates need 560 cells at least
  (specification, Clock trees), so the target cannot be met; the builder adds about 150
  cells over that bound for slew.
- Its wire rose from 90.7 to 93.5 mm: the wire on Metal4 and Metal5, where the trunk runs,
  grew by 3.2 mm and that on Metal2 and Metal3 fell by 0.3 mm. Each gate now starts its own
  tree among its registers, and the halfband's three gates and the deskew's fifteen cover
  the same rows, so their subtrees overlap.
- Its tree power is 5.186 mW against 5.08 mW; the leaves drive the same 3,734 clock pins,
  and their switching (4.2 mW in r021) is most of the tree's power.
- The top's registers spread over 0.304 ns against 0.265 ns. The north readout buffer's
  ten control registers sit 0.18 ns late behind the gate beside their memory (the placer
  keeps them by the merger's logic), and one leaf of the merger's buffer control and two
  spare flops 0.12 ns early. Without the ten the spread would be 0.269 ns. Sign-off's own
  clock checks pass (port skew 0.125 ns).

Release 2.1 rebuilt
-------------------

``make release-2.1 release-2.1-compare`` in the working repository built release 2.1 from
commit d6b34a3 in ``build/release-2.1/`` (1,118 s) and found all 26 views of r021's
manifest the same bytes, both GDS among them (``runs/handoff/r023-release-2.1-compare.txt``).

Release bars
------------

In the same clean clone with r023's build, ``signoff run --release`` at both levels side
by side (``-j 5`` each):

.. code-block:: text

   SIGNOFF PASS chiton_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults   (record 15 of 15, 2,582 s)
   SIGNOFF PASS chiton_top: 32 passed; not applicable: frozen, rebuilt                  (record 16 of 16, 4,423 s)

Excerpts: ``runs/signoff/chiton_rx-release-r023.txt`` and ``chiton_top-release-r023.txt``.

The kit's extra DRC rules
-------------------------

The maximal rule deck on both GDS of r023, started as soon as each was written, in the
background beside the sign-off runs:

- partition GDS (``864d5a77...``): 272 rules, 0 violations, 3,467 s on 3 threads;
- top GDS (``d489f3ed...``): 272 rules, 0 violations, 9,162 s on 4 threads.

CI
--

``.ci/run`` in a clean clone of c1f0969 with an empty HOME passed in 2,131 s, beside the
release runs (sign-off's function checks, the six unit benches with their self-test and
proofs, the partition's flow through placement with its equivalence check, the early runs
and the floorplan check's self-test). The later commits add records and documents only.

