Release notes
=============

Release 2.2
-----------

Release 2.2 is release 2.1 with both clock trees rebuilt from a plan and four defects at
the ports mended. The register map, the halfband's 27 taps, the clocks, the port
budgets, the outlines, pins and supply taps and the reference model are those of release
2.1, and the testbench is 2.1's with its stall run requiring the 32 results that a stall
keeps. The clock insertion inside the block is shorter: clk reaches the top's registers
2.058 ns after the pin at the slow corner (2.998 ns in 2.1), and the partitions'
registers 1.031 ns after their own pins (1.817 ns). An integration of 2.1 takes 2.2 once
the chip's clock balance is updated, with any added delay ahead of the axil_clk divider
(integration notes, Clocks). The release is built from commit 859edc6 (run r027). The
earlier builds of 2.2, runs r023 (commit 8a5b0cd) and r024 (commit 00b5672), carry the
four defects listed under Fixed, and run r025 (commit 1cd1b72) left five registers of the
top beyond the spare groups' reach; their views are superseded.

At the workload the block draws 202.38 mW at the typical corner, 168.6 mA a rail,
against 217.09 mW for release 2.1. The top's static drop is 0.808% on VDD and
0.805% on VSS.

Fixed
~~~~~

- A partition's profile readout read zero above bin 0 when served in the last cycles
  before ``prof_done`` of a run followed back to back by the next (the next run set the
  half's bin count too early). The merger abandoned its copy at that ``prof_done``, so no
  profile on the stream was wrong.
- After a stall, a result that reached the merger while the stream was held off went out
  behind the next 256-beat profile instead of at the packet boundary, and results that
  arrived during that profile could be dropped. Each packet is now chosen at the port. A
  stall keeps 32 results (it kept up to 35), and a result reaches the stream two edges
  after ``pip_valid`` instead of six.
- After a core reset shorter than the deskew (possible from release 2.1 on), a receiver's
  first samples came from the deskew line in another order. The line now keeps
  *x[t - d]* across any reset.
- ``MBIST_STATUS`` could read done without passed (0x02), or with busy still set, for
  one jtag_tck cycle at the end of a test. done now reads 1 only with the other bits
  final, so a tester polls done and takes the result from that capture.

Design
~~~~~~

- Both levels' trees have a trunk with a buffer every 1,000 um, routed on Metal4 and
  Metal5 at double width and spacing, and a skew bound of 0.1 ns in the tree builder; the
  partition's leaves aim at 0.18 ns of slew at slow and the top's at 0.15 ns
  (specification, Clock trees). The partition's tree has 623 cells (2.1: 813)
  and draws 4.87 mW (6.78); the top's has 986 (2,287) and draws
  4.07 mW (6.71).
- The ECO round mends the tree on the extracted layout: a late gate takes its clock from
  an earlier net, an early partition gets a delay cell at its clk pin and a late one loses
  the buffer at its pin (specification, Skew mend). The registers of the top spread over
  0.247 ns, the partition's over 0.149 ns. The round repairs setup to 0.2 ns at
  both levels.
- No clock gate is clocked by another. The accumulator's readout gate, the boxcar's result
  gate and the readout buffers' read gates take clk with the product of both enables, and
  each readout buffer has a gate of its own beside its memory.
- The timing generator's settings and shadows are clocked through gates in place of their
  hold multiplexers; the timing generator drops from 2.83 to 0.87 mW.
- Each gate is placed at the centre of its registers, or beside the memory that it clocks,
  and held there while the tree is built.
- After detailed placement, each level gives every flop that lies beyond the spare
  groups' reach a group of its own in free sites nearby, chained into the scan chain
  beside it; every flop of the top lies within 126.7 um of a group.
- A clean ``make final-top`` synthesizes the top against the partition's timing view, as
  ``make signoff`` does; before, it synthesized the top first, against no view.

Verification
~~~~~~~~~~~~

The reworked units are checked in unit benches (``make units``, four-state and two-state),
each failing on a wrong input (``make units-selftest``). The boxcar and the timing
generator are compared with release 2.1's cycle by cycle and proved equal by
k-induction. The accumulator's outputs are compared with 2.1's, and its profile data
with the readout rule. The merger is compared with 2.1's while no result arrives
(proved by k-induction in that case) and otherwise checked against the stream's rules at
its ports. The deskew line is compared with release 2.0's shift register in every cycle
and proved equal from the start across any resets. The TAP with the memory-test
controller has a bench of its own with a delay on each status wire. Each of the four
mends has a test that fails on the previous RTL (run record r025). The twelve testbench
runs and the four-state run pass.

Open
~~~~

The partition's tree misses its cell target: 623 cells against 488, which the fanout
limit of 8 puts below reach (run record r027).

Release 2.1
-----------

Release 2.1 is release 2.0 with its power cut at the workload, for the same converters of
150 MS/s. The function, the register map, the halfband's 27 taps, the clocks, the port
budgets, the outlines, pins and supply taps, the testbench and the reference model are
those of release 2.0, so 2.1 drops into an integration of 2.0. Clk reaches the top's
registers 3.031 ns after the pin at the slow corner (2.994 ns in 2.0).

At the workload the block draws 217.09 mW at the typical corner, 180.9 mA a rail, against
247.21 mW for release 2.0 on the same basis: 12.2% less. Sign-off now counts the partition's
power from ``u_rx3``, the most active of the four copies (small random samples at deskew
3), where 2.0 counted ``u_rx0`` (a tone at deskew 0, 239.98 mW as signed off). The top's
static drop falls to 0.862% on VDD and 0.858% on VSS (0.984% and 0.980% for 2.0 on the
same basis), under the 0.9% aim.

Design
~~~~~~

- The halfband's delay lines are split into two banks, the even and odd entries of
  ``line_i`` and ``line_q``, which take the new sample on alternate edges behind their own
  clock gates, and the pairs read both banks in sample order. The halfband drops from
  22.41 to 18.42 mW a partition.
- The deskew line is a circular buffer of 15 rows, one written per edge through its own
  gate. The deskew unit drops from 2.73 to 1.52 mW. Its behaviour after a short core
  reset is listed under release 2.2, Fixed.
- Seven register banks whose load enable is low on most of the workload's edges are
  clocked through a gate in place of their hold multiplexer: in each partition the NCO's
  run copies, the boxcar's period results and the accumulator's readout register; at the
  top the register file's timing registers, NCO words and period offsets. Each enable
  holds every load condition, the register file's AXI reset among them.
- ``m_axis_tready`` drives one select into each register that it loads. The top's worst
  setup path moves from +0.090 ns (``m_axis_tready`` to ``u_merge.queue_read[2]``) to
  +0.241 ns.
- The timing generator's settings and shadows keep their hold multiplexers: gated, they
  raised the top's mean clock insertion to 3.121 ns.

Verification
~~~~~~~~~~~~

The reworked deskew and halfband units are compared with release 2.0's in unit benches
(``make units``, four-state and two-state, 240,000 and 110,000 compared cycles) and proved
equal by k-induction (``make unit-proofs``). Each
bench fails on a wrong input (``make units-selftest``). The twelve testbench runs and the
four-state run pass, and the mutant and coverage figures are those of 2.0.

The verdicts of release 2.1's sign-off are SIGNOFF PASS at ``chiton_rx`` (29 checks) and
``chiton_top`` (31 checks) in ``make signoff`` (run r021, commit d6b34a3), with every own
check passing. The release bars give SIGNOFF PASS at ``chiton_rx`` (30 checks, record 15
of 15) and ``chiton_top`` (32 checks, record 16 of 16). The kit's extra DRC rules find no
violation of their 272 rules on either GDS of run r021, and release 2.0 rebuilds from its
commit with all 26 views the same bytes as r018's.

Release 2.0
-----------

Release 2.0 is the speed grade of the block for converters of 150 MS/s. ``clk`` runs at
150 MHz (6.667 ns) in func, mbist and scan_capture, and ``axil_clk`` at 75 MHz
(13.334 ns). The function, the register map, the halfband's 27 taps, the testbench and
the reference model are those of release 1.1. The twelve testbench runs pass at 6.667 ns,
and the workload run delivers 599.9 input samples per us against the 598 required.
``jtag_tck``, the scan shift clock, the clock uncertainty, the top's port budgets, the
corners and the modes are unchanged (:doc:`specification` section Changes in 2.0).

Each partition now takes the core reset one clk edge after the top's own logic, at
assertion and at release. No other latency changes.

Design
~~~~~~

Two changes of the RTL make room for the shorter period, and neither changes the
behaviour at the ports that the testbench checks:

* ``top_reset`` drives each partition's ``rst_n`` from a register of its own
  (``u_reset.rx_hold[3:0]``), loaded from the core reset register at every clk edge and
  placed beside the partition's pin. The ``test_mode`` bypass follows it, so that no scan
  flop drives a partition's reset during a shift. The core reset wire to the farthest
  partition had +0.227 ns of slack at 7.5 ns and would have had about -0.6 ns at 6.667 ns.
* The read register of ``sram_256x64`` loads ``A_DOUT`` directly, and a clock gate
  (``u_read_gate``, enabled by ``read_seen``) takes the place of its load-enable
  multiplexer. The wrapper gains a ``scan_en`` input for the gate. The macro's read access
  is about 5.4 ns at the slow corner, and the partition's placed timing missed by
  0.131 ns on ``u_accum.u_ram_even.read_data[55]`` through the multiplexer. With the
  gate the placed worst slack is +0.494 ns.

The accumulator's add is not split. Synthesis now runs at high effort and meets it, so
the SRAM write stays three cycles after its read and the run's ``prof_done`` keeps its
timing. At the default effort the partition's estimate fell 0.11 ns short, with ripple
carries in the halfband's products.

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

Layout
~~~~~~

Both levels are laid out again from their sources, in the arrangement of release 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - 2.0
     - 1.1
   * - partition outline, um
     - 1614.72 x 661.50 (171 rows, 0.519 at the floorplan)
     - 1614.72 x 665.28
   * - top outline, um
     - 2335.20 x 2782.08
     - 2335.20 x 2797.20
   * - top column
     - 649.92 um, 0.360 at the floorplan
     - 649.92 um
   * - VDD taps, x um
     - 1692.16, 1932.16, 2124.16 (north taps at y 2764.16)
     - 1692.16, 1932.16, 2124.16
   * - VSS taps, x um
     - 1716.16, 1956.16, 2148.16 (north taps at y 2766.06)
     - 1716.16, 1956.16, 2148.16
   * - partition budget of ``rst_n``, ns
     - input 2.5
     - input 3.5
   * - partition budget of ``tg_*``, ``cfg_*``, ``prof_rd_*``, ``mbist_start``, ns
     - input 4.0
     - input 4.5
   * - partition budget of ``prof_*``, ``pip_*``, ``mbist_*`` outputs, ns
     - output 4.4
     - output 5.0
   * - wire of a jtag_tck and clk crossing, ns
     - at most 6.667
     - at most 7.5
   * - hold margin of the ECO round, ns
     - 0.12 in the partition, 0.10 at the top
     - 0 (negative slack only)

The taps keep their x positions, on the first, middle and last full TopMetal1 straps of
each net in the top column. Taps on the three straps nearest the partitions gave 1.059%
of static drop on VDD on the routed layout, over the 1.0% bar, and were not kept. Each
partition's reset register is placed in
a small fence on the top column's west edge, level with the partition's ``rst_n`` pin,
and each readout buffer's read registers in a band 33.6 um wide along its pin side. The
ECO round now also repairs a level whose slack lies under its margin, so that each level
keeps at least release 1.1's hold slack (+0.105 ns in the partition, +0.090 ns at the
top). The partition's routed hold slack was +0.076 ns before the round and +0.149 ns
after it. At the top the round also repairs to a slew bound of 0.75 ns. Without it,
weak drivers on the long nets of the partitions' readout select (a ``buf_1`` driving
226 fF at a 1.17 ns slew) left +0.065 ns on ``u_merge.copy_rx[0]`` to
``u_merge.data_pin[52]`` in sign-off's timing. The readout buffers' capture bands steer
their registers through placement only and are taken off after it, because the clock tree
and the ECO round place cells without regard to them.

The fill now keeps each layer's fill-to-fill spacing across the 250 um tile edges
(TM1Fil.b and TM2Fil.b 3.00 um, M1Fil.b to M5Fil.b 0.42 um, AFil.b 0.42 um, GFil.c
0.80 um). ``make check-fill-rx`` and ``check-fill-top`` check every fill layer of the
finished GDS, and ``make fill-selftest`` shows the check failing on release 1.1's
TopMetal1 pair (see Known issue under Release 1.1). On the GDS of release 2.0 the kit's
extra DRC rules find no violation of the 272 rules at either level, TM1Fil.b included (run record r017).
The same rules find no violation on the top's GDS of run r018 either (run record r019).

The top's clock tree balances each partition's clk pin against the mean latency of the
partition's registers, which the partition's flow measures on its routed layout and
writes beside its views (``chiton_rx_latency.txt``: 1.767 ns late, 1.683 ns midway, at
the slow corner). Release 2.0's first layout (run r016) read a latency of 1.457 ns from
the timing view instead, so the partitions' registers arrived about 0.3 ns after the
top's. The post-tree script also moves a port register of clk that the tree leaves more
than 0.2 ns after the mean to an earlier net of the tree within 200 um, keeping every
clock pin of that net at a slew of 0.13 ns or less at the slow corner; in release 2.0 this
moves ``u_timing.trigger_now`` (``adc_trigger``) from +0.389 to -0.062 ns. The design
review's rows C1 to C3 and run record r018 give the causes.

Verification
~~~~~~~~~~~~

Six faults of ``STATUS.DROPPED`` are added to sign-off's fault check of the top: not
sticky, cleared by a ``STATUS`` read, cleared by the AXI reset, cleared by the TAP reset
(``jtag_trst_n``), set by result drops only and set by profile drops only. The testbench
run ``dropped`` catches all six.

The verdicts of release 2.0's sign-off are
SIGNOFF PASS at ``chiton_rx`` (29 checks) and ``chiton_top`` (31 checks) in ``make signoff``
of commit 63fe577 (run r018), with every own check passing, and SIGNOFF PASS in the
release bars (run r019). The figure of every target is in :doc:`checklist`. The first
``make signoff`` of release 2.0 (commit aa23a76, run r016) missed two own checks, which
r018 closes.

Known issues
~~~~~~~~~~~~

The testbench is locked for this release, so its known limits stay:

* ``PROFILE_DROPS`` is not driven to saturation.
* The cycle in which ``DROPPED`` rises is checked only to within 8 to 16 cycles.
* The twelve runs take about 56 s, over the 40 s at which sign-off notes that its
  gate-level and mutant checks grow slow.
* The mutant draws leave survivors at both levels (partition 4 of 30 and 4 of 20, top 4
  of 30 and 2 of 20), listed in run record r016.

Targets missed in release 2.0:

* The worst setup slack of the top, +0.090 ns on ``m_axis_tready`` to
  ``u_merge.queue_read[2]``, is 25 ps under release 1.1's +0.115 ns. Sign-off counts the
  4.1 ns input budget from the clock at a reference register 0.338 ns after the capturing
  flop's, which leaves 1.65 ns inside the block at 6.667 ns, and 0.36 ns of it goes to the
  delay cells that hold repair puts on the port and at the flop for the fast corner.
  Capture bands, a 0.75 ns slew bound and a 0.15 ns setup margin in the ECO round were
  tried; clocking the flop later was not (run record r018).
* The top's static drop is 0.954% (VDD) and 0.950% (VSS), within the 1.0% bar but above
  the 0.9% that the plan designed the grid for.

No item of sign-off is pending.

Views
~~~~~

Every view of both levels is new (:doc:`integration`, section Views). The partition's
pins are placed as in release 1.1, on an outline 3.78 um lower.

Building
~~~~~~~~

``make signoff`` builds release 2.0 from the sources alone. The metal-only ECO stage, the
``[frozen]`` check and the rebuild of release 1.0 belong to release 1.1's commit and are
no longer on the main line. ``make release-1.1`` clones this repository into
``build/release-1.1``, checks out commit 8de1cf2 and runs that commit's own
``make handoff``, which itself rebuilds release 1.0 from commit 885f245.
``make release-1.1-compare`` then compares its hand-off views with
``runs/handoff/r013-MANIFEST.txt``, each GDS by its layout hash where the bytes differ.

Release 1.1
-----------

Release 1.1 adds ``STATUS.DROPPED`` (``STATUS[3]``). It reads 1 once a profile or a
point-in-pulse result has been dropped since the last core reset, that is at every event
that ``PROFILE_DROPS`` or ``RESULT_DROPS`` counts, also after that counter has saturated.
Only a core reset clears it, so software can poll ``STATUS`` alone. Nothing else in the
function changes (:doc:`interface`, :doc:`specification` section Changes in 1.1).

The change is a metal-only ECO of the top on the base layers of release 1.0. Six spare
cells of the top take the new logic through their pins: a scan flop, two NAND gates and a
NOR gate next to the merger's drop logic, and a NAND gate and an inverter by the register
file's read mux. No cell was added, removed, moved or resized, and only the nets whose pins
changed were routed again (run record r013).

Masks
~~~~~

The merged GDS of release 1.1 differs from release 1.0's in these layers alone, each a
metal or via layer. No base layer differs.

.. list-table::
   :header-rows: 1

   * - GDS layer
     - name
     - drawn shapes
     - fill (datatype 22)
   * - 8
     - Metal1
     - differs
     - same
   * - 19
     - Via1
     - differs
     -
   * - 10
     - Metal2
     - differs
     - differs
   * - 29
     - Via2
     - differs
     -
   * - 30
     - Metal3
     - differs
     - differs
   * - 49
     - Via3
     - differs
     -
   * - 50
     - Metal4
     - differs
     - differs
   * - 66
     - Via4
     - differs
     -
   * - 67
     - Metal5
     - differs
     - differs

TopVia1, TopMetal1, TopVia2 and TopMetal2, every pin and text datatype, and Activ,
GatPoly, Cont, the implants and the wells are unchanged. The masks to be made again are
therefore Metal1 to Metal5 and Via1 to Via4. The list is written by ``make mask-list``,
which compares the rebuilt release 1.0 with release 1.1 layer by layer.

Known issue
~~~~~~~~~~~

The kit's extra DRC rules, which sign-off leaves out as a release does, find one
violation in the top's merged GDS: two TopMetal1 fill boxes 1.9 um apart (TM1Fil.b wants
3.00 um) at x 2250 um, y 40 um, where two fill tiles meet. Release 1.0 has the same
boxes. The partition has no violation of those rules. The fill of release 2.0 keeps the
spacing across tile edges.

Views
~~~~~

The partition's views (GDS, LEF, Liberty, netlist, parasitics, constraints) equal
release 1.0's: every file by SHA-256, and its GDS, which release 1.0 wrote with the date of
writing in its headers, by its layout hash (``make partition-compare``). The top's GDS,
LEF, Liberty, netlist, parasitics and constraints are new. The top's outline, pins and
supply taps are those of release 1.0.

Building
~~~~~~~~

At commit 8de1cf2, ``make signoff`` builds release 1.1 from a clean clone: it rebuilds
release 1.0 from its commit into ``build/base-1.0/`` (``make base-1.0``), takes the top's
ECO on that database, writes the hand-off views and runs the sign-off of both levels and
every own check. There, ``make base-1.0`` alone rebuilds release 1.0, and
``make base-compare`` compares its views with the release's manifest. On the main line
``make release-1.1`` rebuilds release 1.1 (see Release 2.0).

Release 1.0
-----------

Release 1.0 is built from commit 885f245 (run r011) and was signed off with the release
bars in run r012. Its manifest and read-back are in ``runs/handoff/``, and the layout
hashes of its GDS files in ``runs/handoff/r011-layouts.txt``.
