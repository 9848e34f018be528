r024: release 2.2 signed off again, with the clock skew mend and the leaves' slew aim at 0.18 ns
==================================================================================================

Run r023 signed release 2.2 off with four targets missed: the partition's tree against its
cell, wire and power targets, and the spread of the top's registers (0.304 ns against
0.265 ns). This run follows three more attempts at them, and signs off the result.

One ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit 00b5672,
with ``build/`` linked to an empty folder, built both levels, wrote the hand-off views,
ran both sign-offs and every own check, and ended after 2,769 s:

.. code-block:: text

   SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chiton_top: 31 passed; not applicable: frozen, rebuilt, record
   signoff: chiton_rx 0, chiton_top 0, own checks 0 (exit codes)

Excerpts are ``runs/signoff/chiton_rx-r024.txt`` and ``chiton_top-r024.txt``, the
hand-off manifest and read-back ``runs/handoff/r024-MANIFEST.txt`` and
``r024-check_report.txt`` (no failure), the power breakdowns ``runs/power/r024-*`` (the
four copies from sign-off's power run with each as the activity instance, in a scratch
clone on the same build) and the tree reports ``runs/clocks/r024-*``. The partition's GDS
has the layout hash ``2fd208ed...``, the top's ``61c1716f...``. The RTL is 2.2's frozen
RTL (commit 6e6cdfc); only the flow changed.

What changed since r023
-----------------------

Each change was judged on trial layouts of its level built in the working repository
(the tree report on the slow extraction, the clock check, and sign-off's ``slack``,
``clocks``, ``electrical`` and ``power`` checks run alone), then in this run.

1. Clock skew mend in the ECO round (commit 93f28cf, ``flow/scripts/clock_mend.tcl``).
   The plan balances the tree through the gates, each gate's input targeted at the
   registers' target less the measured delay of the gate and its subtree. The tree
   builder does that on its own estimate; on the extracted layout single gates and, at
   the top, single partitions land outside the bounds. The mend reads the extracted
   arrivals at the start of the ECO round. A gate whose registers lie more than 0.08 ns
   after the level's mean takes its clock from above the buffers that pad its input, with
   the buffer that then drives it at its size or up to two sizes larger; a partition
   whose registers lie more than 0.13 ns before the top's mean gets a delay cell at its
   clk pin. Each candidate is timed by the placement estimate before and after, its
   extracted figure moved by the difference, and refused if it moves any other register
   by more than 0.02 ns. In this run:

   - partition: ``u_accum.u_ram_odd.u_read_gate`` (64 registers) +0.114 ns from the mean;
     its clock taken from above its buf_2 of padding, the buf_1 there made a buf_4,
     expected +0.024 ns; extracted after the round +0.008 ns (1.358 against 1.350 ns);
   - top: ``u_rx0``'s registers -0.180 ns from the mean (late arrivals); a buf_8 at its
     clk pin, expected -0.067 ns; the clock check after the round gives -0.066 ns;
   - top: two gates over 0.08 ns late (the north readout buffer's gate
     ``g_buffer_gate[0]``, 10 registers, +0.111 ns; the settings gate, 216 registers,
     +0.083 ns) have no padding above them and were left; the spread of the top's
     registers is 0.208 ns with them.

   Run r023's record and README put the ten late registers of that run behind the north
   readout buffer's gate; the gate was ``g_buffer_gate[1]``, which clocks ``u_buf1``, the
   buffer in the south-east corner (its memory at y = 42.8 um).

2. The partition's leaves aim at 0.18 ns of slew at slow instead of 0.15 ns (commit
   d5241d6). The aim sets the leaves' size: the tree's power went from 5.186 to
   5.013 mW, its cells from 708 to 683 and its wire from 93.5 to 91.2 mm; sign-off reads
   100 ps of clock slew at typical (limit 150 ps). Without the mend the odd read gate
   came out 0.114 ns late and the partition's spread was 0.215 ns.

3. The top is synthesized after the partition's timing view exists (commit 00b5672). A
   clean ``make final-top`` synthesized the top before the view existed and laid out
   another netlist than ``make signoff``: a first rebuild of r023's sources on this
   machine gave the top layout hash ``57ab8565...`` instead of r023's ``d489f3ed...``.
   Synthesis gave the same netlist three times over, and the floorplan stage the same
   database twice side by side; the same sources built with the view present gave
   ``d489f3ed...`` exactly. ``make signoff`` always built the partition first, so r023
   is unaffected.

Tried and not kept
------------------

On the trial layouts, in order; each is also described in the mend's script:

- Moving a late gate to any net of the free tree within 400 um, judged by the new
  driver's arrival and 0.3 ps per um of wire: the odd read gate went to a buf_1 178 um
  away that also clocked 57 registers, which came out 0.24 ns late (spread 0.329 ns).
- Moving it above its buf_2 onto the buf_1 by the same rule: it came out 0.05 ns later
  instead of 0.15 ns earlier (+0.162 ns).
- Moving single registers (over 0.11 ns from the mean) to other nets of their tree within
  200 um, on r023's top rebuilt here: eight registers moved, up to six onto one net,
  whose driver then slowed the registers below it; the spread rose from 0.260 to
  0.335 ns.
- Resizing the cells that clock only the late gate's registers, one step at a time,
  timed on the extraction itself (no connection changed): 0.031 ns of the 0.114 ns
  gained. The gate, an X1 cell, drives its subtree's buf_16 root, and larger buffers
  above it load their own drivers as much as they gain.

Before and after
----------------

Clock trees, slow corner, arrivals midway between early and late on the routed layout's
extraction with the constraints' clock port driver (``runs/clocks/r023-*`` and
``r024-*``); power at the workload, typical corner, ``u_rx3`` basis.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r021)
     - 2.2 (r023)
     - 2.2 (r024)
     - target
   * - partition clk latency, late / midway (latency file)
     - 1.908 / 1.817 ns
     - 1.186 / 1.130 ns
     - 1.236 / 1.177 ns
     - at most 1.3 ns midway: met
   * - partition clk tree: cells, levels, gates (nesting)
     - 813, 26, 26 (2)
     - 708, 7, 26 (1)
     - 683, 8, 26 (1)
     - at most 488 cells: missed (560 at least with the fanout limit)
   * - partition clk tree by size
     - buf_1 28, buf_2 17, buf_4 146, buf_8 58, buf_16 13, inv_1 6, inv_2 33, inv_4 406,
       inv_8 104, inv_16 2
     - buf_2 75, buf_4 22, buf_8 62, buf_16 41, inv_2 325, inv_4 133, inv_8 48, inv_16 2
     - buf_1 33, buf_2 102, buf_4 22, buf_8 41, buf_16 41, inv_1 3, inv_2 352, inv_4 46,
       inv_8 43
     -
   * - partition clk wire (Metal2/3/4/5)
     - 90.7 mm (17.0/18.8/24.4/30.5)
     - 93.5 mm (16.8/18.7/26.5/31.6)
     - 91.2 mm (16.4/16.7/26.0/32.0)
     - less wire: missed by 0.5 mm
   * - partition registers: mean, spread (ungated / gated mean)
     - 1.870 ns, 0.210 ns (1.866 / 1.871)
     - 1.341 ns, 0.140 ns (1.325 / 1.345)
     - 1.350 ns, 0.140 ns (1.340 / 1.352)
     - spread at most 0.15 ns: met
   * - partition clk tree power
     - 6.776 mW
     - 5.186 mW (-23.5%)
     - 5.013 mW (-26.0%)
     - at most 5.08 mW: met
   * - top clk mean insertion at its registers, spread
     - 2.998 ns (3.031 ns on estimates), 0.306 ns (0.265 ns on estimates)
     - 2.071 ns, 0.304 ns
     - 2.053 ns, 0.208 ns
     - at most 2.4 ns: met; spread at most 0.265 ns: met
   * - partitions' registers from the top's mean
     - -0.141 to -0.030 ns
     - -0.084 to -0.055 ns
     - -0.066 to -0.006 ns
     - -0.15 to 0 ns: met
   * - top clk tree: cells, levels, gates (nesting)
     - 2,287, 37, 45 (2)
     - 1,010, 13, 48 (1)
     - 1,104, 13, 48 (1)
     - at most 1,372 cells: met
   * - top clk tree wire, power
     - 273.1 mm, 6.711 mW
     - 224.8 mm, 4.153 mW
     - 254.8 mm, 4.651 mW
     - less wire, at most 5.03 mW: met
   * - axil_clk tree: cells, wire, power; mean against clk's
     - 159, 20.2 mm, 0.479 mW; -0.052 ns (estimates)
     - 122, 18.6 mm, 0.389 mW; +0.050 ns
     - 142, 17.6 mm, 0.430 mW; +0.174 ns
     - no rise; 0 to 0.3 ns after clk: met
   * - jtag_tck tree: cells, wire, power
     - 30, 2.4 mm, 0.046 mW
     - 20, 3.6 mm, 0.045 mW
     - 17, 2.5 mm, 0.044 mW
     - no rise: met
   * - block at the workload
     - 217.09 mW
     - 203.57 mW (-6.2%)
     - 204.15 mW (-6.0%)
     - at most 208.4 mW: met
   * - partition, ``u_rx3`` / ``u_rx0`` / ``u_rx1`` / ``u_rx2``
     - 47.195 / 45.815 / 46.493 / 46.108 mW
     - 45.106 / 43.798 / 44.491 / 44.103 mW
     - 45.093 / 43.780 / 44.484 / 44.091 mW
     -
   * - partition: registers / combinational / clock network / memories
     - 25.43 / 9.43 / 6.78 / 5.53 mW
     - 25.34 / 9.02 / 5.19 / 5.53 mW
     - 25.34 / 9.19 / 5.01 / 5.53 mW
     -
   * - top's own logic
     - 28.31 mW
     - 23.15 mW
     - 23.78 mW
     - not rising: met
   * - top: registers / combinational / clock network / memories
     - 12.37 / 6.02 / 7.24 / 2.62 mW
     - 10.41 / 5.47 / 4.59 / 2.62 mW
     - 10.43 / 5.55 / 5.12 / 2.62 mW
     -
   * - static drop, top VDD / VSS; partition VDD / VSS
     - 0.862% / 0.858%; 0.068% / 0.048%
     - 0.813% / 0.810%; 0.057% / 0.043%
     - 0.813% / 0.809%; 0.109% / 0.046%
     - 1.0% and 0.6%: met
   * - rail current; south share VDD / VSS
     - 180.9 mA; 51.7% / 56.5%
     - 169.6 mA; 51.0% / 55.9%
     - 170.1 mA; 51.6% / 56.5%
     - recorded

The partition's combinational power (+0.17 mW) and the top's clock network (+0.54 mW)
rose against r023 with the new layouts; the block stays 4.25 mW under its target. The
partition's worst VDD drop moved to a clock buffer at (268, 79) um (1.3 mV).

Timing, setup at slow and hold at fast, worst over the mode (sign-off; flat from
``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r021)
     - 2.2 (r023)
     - 2.2 (r024)
   * - partition, func / mbist / scan_capture
     - setup +0.152, hold +0.125 ns
     - setup +0.199, hold +0.138 ns
     - setup +0.269, hold +0.140 ns
   * - partition, scan_shift
     - setup +22.455, hold +0.125 ns
     - setup +22.536, hold +0.143 ns
     - setup +22.572, hold +0.141 ns
   * - top, func / mbist / scan_capture
     - setup +0.241, hold +0.106 ns
     - setup +0.459, hold +0.121 ns
     - setup +0.223, hold +0.119 ns
   * - top, scan_shift
     - setup +0.712, hold +0.106 ns
     - setup +1.680, hold +0.121 ns
     - setup +1.605, hold +0.119 ns
   * - flat, func / mbist / scan_capture
     - setup +0.152, hold +0.106 ns
     - setup +0.199, hold +0.121 ns
     - setup +0.204, hold +0.124 ns
   * - flat, scan_shift
     - setup +0.813, hold +0.106 ns
     - setup +1.666, hold +0.121 ns
     - setup +1.586, hold +0.124 ns
   * - ``m_axis_tready``'s worst path
     - +0.241 ns (``m_axis_tdata[45]``)
     - +0.605 ns (``m_axis_tdata[8]``)
     - +0.223 ns (``u_merge.queue_count[2]``)
   * - the accumulator's add (worst ``read_data`` to ``write_data``)
     - +0.152 ns
     - +0.212 ns (``read_data[34]`` to ``write_data[61]``)
     - +0.269 ns (``read_data[5]`` to ``write_data[31]``)
   * - sign-off's clk arrival and skew, top (slow)
     - 2.998 ns
     - 1.993 ns, 0.313 ns
     - 2.142 ns, 0.232 ns
   * - port registers from their clock's mean, partition / top
     - +0.063 / +0.184 ns
     - +0.054 / +0.136 ns
     - -0.084 / -0.075 ns
   * - logic cells: partition / top / all levels
     - 14,825 / 12,848 / 72,148
     - 14,900 / 12,150 / 71,750
     - 14,900 / 12,134 / 71,734
   * - utilization after routing: partition / top
     - 70.9% / 79.6%
     - 70.4% / 78.8%
     - 70.5% / 78.9%
   * - routed wire: partition / top
     - 988,906 / 3,165,523 um
     - 971,157 / 3,032,875 um
     - 976,488 / 3,043,274 um
   * - spares: partition / top, worst flop distance
     - 1.16%, 111.9 um / 1.34%, 125.6 um
     - 1.17%, 112.4 um / 1.59%, 126.3 um
     - 1.17%, 112.1 um / 1.57%, 128.0 um
   * - mutants, partition / top
     - 26 of 30 and 16 of 20 / 26 of 30 and 18 of 20
     - 26 of 30 and 16 of 20 / 27 of 30 and 17 of 20
     - 26 of 30 and 16 of 20 / 27 of 30 and 17 of 20
   * - coverage, partition / top (lines, branches)
     - 98.7% / 99.1%, 98.8% / 97.0%
     - 98.7% / 99.1%, 98.8% / 97.0%
     - 98.7% / 99.1%, 98.8% / 97.0%

The three worst paths of each level in the functional mode (sign-off, setup at slow and
hold at fast):

.. code-block:: text

   chiton_rx setup  +0.269 u_accum.write_data[31]/D <- u_accum.u_ram_even.read_data[5]/Q
                    +0.296 u_accum.write_data[28]/D <- u_accum.u_ram_even.read_data[5]/Q
                    +0.310 u_accum.write_data[24]/D <- u_accum.u_ram_even.read_data[5]/Q
   chiton_rx hold   +0.140 u_accum.u_ram_odd.u_sram/A_MEN <- u_accum.u_ram_odd.quiet/Q
                    +0.141 u_accum.u_ram_odd.read_data[24]/SCD <- spare_27_flop/Q
                    +0.144 u_accum.u_ram_odd.u_sram/A_WEN <- u_accum.write_odd/Q
   chiton_top setup +0.223 u_merge.queue_count[2]/D <- m_axis_tready
                    +0.269 u_merge.queue_count[1]/D <- m_axis_tready
                    +0.291 u_merge.queue_read[1]/D <- m_axis_tready
   chiton_top hold  +0.119 u_pass_bus.stage_north[119]/D <- cal_in[119]
                    +0.124 u_pass_bus.stage_north[3]/D <- cal_in[3]
                    +0.126 u_timing.cfg_nco_freq[18]/SCD <- u_timing.end_before[3]/Q

``m_axis_tready`` now sets the top's worst setup path. Its input budget counts from a
reference register of the merger, ``u_merge.g_entry[23].stored_data[12]``, clocked
2.089 ns after the clk pin, and the capturing ``queue_count[2]`` is clocked at 1.854 ns:
0.235 ns of the path's margin go to that skew, which lies inside the top's spread. The
scan check of the top's final netlist compared 20,207 captured bits and left 192 unknown
(bits that capture an unwritten memory's output), and passed.

Misses and their causes
-----------------------

- The partition's tree has 683 cells against the target of 488. With the kit's fanout
  limit of 8 on clock nets, its 3,732 registers behind 26 gates need 560 cells at least
  (specification, Clock trees), so the target cannot be met; the builder adds about 120
  cells over that bound for slew.
- Its wire is 91.2 mm against 2.1's 90.7 mm. The leaves' wire on Metal2 and Metal3 fell
  from 35.8 to 33.2 mm, and the wire on Metal4 and Metal5, where the trunk and the gates'
  upper levels run, rose from 54.9 to 58.0 mm: each gate starts its own tree among its
  registers, and the halfband's three gates and the deskew's fifteen cover the same rows,
  so their subtrees overlap. A cut of 0.5 mm would take merging subtrees of different
  gates, which the rule that no gate is clocked by another and the gates' placement at
  their registers' centre do not allow.

These stay on the list of open items with their best figures (this run).

Release 2.1 rebuilt as a new user
---------------------------------

In a clean clone of commit ba70128, with ``build/`` linked to an empty folder and an
empty HOME, ``make release-2.1 release-2.1-compare`` built release 2.1 from commit
d6b34a3 in 619 s and found all 26 views of r021's manifest the same bytes, both GDS among
them (``runs/handoff/r024-release-2.1-newuser-compare.txt``). The commits after ba70128
do not touch ``flow/release21.mk`` or ``scripts/release_compare.py``.

Release bars
------------

In the same clean clone with r024's build, ``signoff run --release`` at both levels side
by side (``-j 5`` each), beside the kit's extra DRC rules and CI:

.. code-block:: text

   SIGNOFF PASS chiton_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults   (record 15 of 15, 1,185 s)
   SIGNOFF PASS chiton_top: 32 passed; not applicable: frozen, rebuilt                  (record 16 of 16, 2,206 s)

Excerpts: ``runs/signoff/chiton_rx-release-r024.txt`` and ``chiton_top-release-r024.txt``.

The kit's extra DRC rules
-------------------------

The maximal rule deck on both GDS of r024, each copied from the clean clone's build as
soon as it was final (the copies' SHA-256 equal to the manifest's) and run in the
background beside the sign-off and release runs:

- partition GDS (``2fd208ed...``): 272 rules, 0 violations, 1,631 s on 3 threads;
- top GDS (``61c1716f...``): 272 rules, 0 violations, 4,583 s on 4 threads.

CI
--

``.ci/run`` in a clean clone of 00b5672 with an empty HOME passed in 1,096 s, beside the
release runs (sign-off's function checks, the six unit benches with their self-test and
proofs, the partition's flow through placement with its equivalence check, the top's
synthesis alone, the early runs and the floorplan check's self-test). The later commits
add records and documents only.
