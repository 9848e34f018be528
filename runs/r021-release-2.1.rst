r021: release 2.1, the power recovery, make signoff at 6.667 ns
================================================================

Release 2.1 is release 2.0 with its power cut at the workload. Run r020 fixed the basis
(``u_rx3`` as the partition's activity instance) and the baseline of 247.21 mW. This run
builds 2.1 from its sources and signs it off.

One ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit d6b34a3,
with ``build/`` linked to an empty folder, built both levels, wrote the hand-off views,
ran both sign-offs and every own check, and ended after 6,363 s:

.. code-block:: text

   SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chiton_top: 31 passed; not applicable: frozen, rebuilt, record
   signoff: chiton_rx 0, chiton_top 0, own checks 0 (exit codes)

Excerpts are ``runs/signoff/chiton_rx-r021.txt`` and ``chiton_top-r021.txt``, the
hand-off manifest and read-back ``runs/handoff/r021-MANIFEST.txt`` and
``r021-check_report.txt`` (no failure), and the power breakdowns ``runs/power/r021-*``.
The partition's GDS has the layout hash ``df655a52...``, the top's ``389071e3...``.

What changed
------------

Each change was judged by sign-off's power run on the routed partition (``u_rx3``) or
top, broken down by ``scripts/power_breakdown.py``, before the next. Levers 1 and 2 went
into one layout; their savings are read apart by unit.

.. list-table::
   :header-rows: 1

   * - lever
     - estimate (r020)
     - measured
   * - halfband delay lines in two banks on alternate edges
     - 5.3 mW a partition
     - ``u_halfband`` 22.41 -> 18.43 mW (registers 18.67 -> 14.18, the parity selection
       +0.50), 3.98 mW
   * - deskew line as a circular buffer, one row of 15 written per edge
     - 2.5 mW
     - ``u_deskew`` 2.73 -> 1.54 mW, 1.19 mW; the rows' data inputs still see every
       sample (0.87 mW in the gated rows), and the read selection costs 0.34 mW
   * - gates in place of hold multiplexers, partition (NCO run copies, boxcar results,
       readout register)
     - 0.8 mW
     - 48.36 -> 46.93 mW on the same layout basis, 1.43 mW with 0.53 mW of tree
   * - gates in place of hold multiplexers, register file (axil_clk)
     - 0.7 mW
     - ``u_regs`` 1.30 -> 0.09 mW, axil_clk tree 0.89 -> 0.48 mW
   * - gates on the timing generator's settings and shadows
     - 1.9 mW and 0.4 mW of tree
     - ``u_timing`` 2.83 -> 0.89 mW, but not kept: see below
   * - fewer buffers below the gates
     - 0.5 to 1 mW a partition
     - not tried as a step of its own; the partition's tree grew with its 20 new gates
       (746 -> 813 buffers, 75.2 -> 90.7 mm) and its power fell 0.99 mW with the gating
   * - downsizing on paths with slack
     - under 0.5 mW
     - not tried

The timing generator's settings bank (216 registers, loading at ``launch``) and shadows
(88, at ``loading``) were gated in the first layout of the top. There the tree builder
delayed the settings gate's branch with a chain of 22 buffers, and balanced the rest of
the tree against it: the built latency ran 1.17 to 3.27 ns against 0.93 to 2.98 ns with
the same RTL without those two gates (a layout of its own, same partition), and clk's mean
insertion at the top's registers rose to 3.121 ns, 0.127 ns over 2.0's 2.994 ns. The
plan bounds that shift at 0.1 ns, because the port budgets and the partitions' balance
count from the mean, so the two banks keep their hold multiplexers and the 1.9 mW stays
in the top.

``m_axis_tready`` now drives one select into each register that it loads (commit
ef25511). The path to ``u_merge.queue_read[2]`` was +0.090 ns in r018; in this run the
port's worst path is +0.241 ns (to ``m_axis_tdata[45]``) and the top's worst.

The deskew line keeps the samples that it takes during a core reset in order, but not
those taken before the reset's assertion (specification, Deskew). Its unit bench compares
every other output with release 2.0's unit, and its proof shows that the exception is
needed and sufficient. No bench run of the locked testbench meets the case.

Before and after
----------------

Power at the workload, typical corner, on the ``u_rx3`` basis; 2.0 is r020's baseline.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r020)
     - 2.1 (r021)
   * - block
     - 247.21 mW
     - 217.09 mW (-12.2%; target 222.49 mW)
   * - partition, ``u_rx3`` (activity instance)
     - 54.139 mW
     - 47.195 mW (-12.8%)
   * - partition, ``u_rx0`` / ``u_rx1`` / ``u_rx2``
     - 52.330 / 53.287 / 52.888 mW
     - 45.815 / 46.493 / 46.108 mW
   * - partition: registers / combinational / clock network / memories
     - 32.35 / 8.46 / 7.77 / 5.53 mW
     - 25.43 / 9.43 / 6.78 / 5.53 mW
   * - partition units: halfband / accumulator / mixer / NCO / deskew / boxcar
     - 22.41 / 11.26 / 3.96 / 3.86 / 2.73 / 1.04 mW
     - 18.42 / 11.02 / 3.96 / 3.62 / 1.52 / 0.74 mW
   * - top's own logic
     - 30.66 mW
     - 28.31 mW
   * - top: registers / combinational / clock network / memories
     - 13.64 / 6.30 / 8.04 / 2.62 mW
     - 12.37 / 6.02 / 7.24 / 2.62 mW
   * - top units: merger / passing bus / timing / register file
     - 9.21 / 6.91 / 2.83 / 1.30 mW
     - 9.19 / 6.68 / 2.83 / 0.09 mW
   * - partition registers: behind a gate / hold multiplexer / new data every edge
     - 2,784 (23.61 mW) / 64 (0.42) / 857 (8.32)
     - 3,093 (19.39 mW) / 14 (0.10) / 625 (5.94)
   * - top registers: behind a gate / hold multiplexer / new data every edge
     - 3,575 (1.26 mW) / 1,140 (5.93) / 805 (6.44)
     - 3,957 (1.29 mW) / 871 (5.05) / 693 (6.03)
   * - clock gates, partition / top
     - 6 / 45
     - 26 / 58
   * - partition clk tree: buffers, levels, wire, power
     - 746, 24, 75.2 mm, 7.77 mW
     - 813, 26, 90.7 mm, 6.78 mW
   * - top clk tree: buffers, levels, wire, power
     - 1,817, 34, 238.1 mm, 7.08 mW
     - 2,287, 37, 273.1 mm, 6.71 mW
   * - top static drop, VDD / VSS
     - 0.984% / 0.980%
     - 0.862% / 0.858%
   * - partition static drop, VDD / VSS
     - 0.075% / 0.047%
     - 0.068% / 0.048%
   * - rail current, VDD north / south
     - 206.0 mA, 48.3% / 51.7%
     - 180.9 mA, 48.3% / 51.7%
   * - rail current, VSS north / south
     - 206.0 mA, 43.4% / 56.6%
     - 180.9 mA, 43.5% / 56.5%

In the partition the halfband's 1,947 registers are still clocked through its own gate
(open on 91.4% of the workload's edges); of them, the 1,008 line registers sit behind the
two bank gates, each open on 45.7% of edges. The 15 deskew row gates are open on 6.7% of
edges each.

Timing and layout, 2.0 from r018 and 2.1 from this run (setup at the slow corner, hold at
the fast one, worst over the mode):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r018)
     - 2.1 (r021)
   * - partition, func / mbist / scan_capture
     - setup +0.530, hold +0.148 ns
     - setup +0.152, hold +0.125 ns
   * - partition, scan_shift
     - setup +22.472, hold +0.149 ns
     - setup +22.455, hold +0.125 ns
   * - top, func / mbist / scan_capture
     - setup +0.090, hold +0.127 ns
     - setup +0.241, hold +0.106 ns
   * - top, scan_shift
     - setup +0.764, hold +0.127 ns
     - setup +0.712, hold +0.106 ns
   * - flat, func / mbist / scan_capture
     - setup +0.156, hold +0.127 ns
     - setup +0.152, hold +0.106 ns
   * - flat, scan_shift
     - setup +0.830, hold +0.127 ns
     - setup +0.813, hold +0.106 ns
   * - ``m_axis_tready``'s worst path
     - +0.090 ns (``queue_read[2]``)
     - +0.241 ns (``m_axis_tdata[45]``)
   * - top clk insertion mean, skew (``make check-clocks-top``)
     - 2.994 ns, 0.472 ns
     - 3.031 ns, 0.265 ns
   * - sign-off's clk arrival at the top (slow)
     - 2.966 ns
     - 2.998 ns
   * - partition latency, late / midway (slow)
     - 1.767 / 1.683 ns
     - 1.908 / 1.817 ns
   * - partitions' registers from the top's clk mean
     - -0.144 to -0.035 ns
     - -0.141 to -0.030 ns
   * - logic cells: partition / top / all levels
     - 14,130 / 13,363 / 69,883
     - 14,825 / 12,848 / 72,148
   * - utilization after routing: partition / top
     - 69.4% / 79.8%
     - 70.9% / 79.6%
   * - routed wire: partition / top
     - 909,906 / 3,196,169 um
     - 988,906 / 3,165,523 um
   * - spares: partition / top, worst flop distance
     - 1.24%, 112.2 um / 1.28%, 125.7 um
     - 1.16%, 111.9 um / 1.34%, 125.6 um
   * - mutants: partition / top
     - 26/30, 16/20 / 26/30, 18/20
     - 26/30, 16/20 / 26/30, 18/20
   * - coverage, lines and branches: partition / top
     - 98.7%, 99.1% / 98.7%, 96.9%
     - 98.7%, 99.1% / 98.8%, 97.0%

The three worst paths of each level, func mode:

.. code-block:: text

   chiton_rx setup, slow                    chiton_rx hold, fast
   +0.152 u_ram_even.read_data[3] -> write_data[31]   +0.126 u_mbist.bist_write_data[33] -> u_ram_odd.read_data[11]
   +0.246 u_ram_even.read_data[3] -> write_data[30]   +0.133 write_data[15] -> u_ram_odd.u_sram
   +0.294 u_ram_even.read_data[3] -> write_data[28]   +0.140 write_data[2] -> u_ram_odd.u_sram
   chiton_top setup, slow                   chiton_top hold, fast
   +0.241 m_axis_tready -> m_axis_tdata[45]    +0.106 u_timing.offset[1] -> u_timing.offset[0]
   +0.255 m_axis_tready -> m_axis_tdata[13]    +0.119 u_timing.trigger_now -> u_timing.cfg_nco_freq[17]
   +0.258 m_axis_tready -> m_axis_tdata[8]     +0.119 u_timing.window_at_one -> u_timing.turn_held

The partition's setup fell from +0.530 to +0.152 ns; its worst path is the accumulator's
add from the even memory's read register, the path that release 2.0's synthesis at high
effort met. Why it lost 0.38 ns was not analysed; the margin floor is +0.090 ns.

Every own check passed: floorplans (0.528 and 0.357), clocks of both levels, spares,
decap in every gap, offgrid, scan shift and capture on both final netlists (eight chains),
MBIST of all ten SRAMs from the TAP (status 0x06), flat timing, the four-state X run,
tap currents, fill spacing and the column wires, with every self-test.

Release bars
------------

In the same clone after ``make signoff``, ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS chiton_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults   (-j 4, 2,895 s)
   SIGNOFF PASS chiton_top: 32 passed; not applicable: frozen, rebuilt                  (-j 7, 3,287 s)

with the record 15 of 15 and 16 of 16 (excerpts ``runs/signoff/chiton_rx-release-r021.txt``
and ``chiton_top-release-r021.txt``).

The kit's extra DRC rules on the partition's GDS of this run (``df655a52...``): 272
rules, no violation, in 3,291 s on 4 threads. On the top's merged GDS of this run
(``389071e3...``): 272 rules, no violation, in 9,103 s on 4 threads, run beside the
release bars.

Release 2.0 rebuilt
-------------------

``make release-2.0`` built release 2.0 from commit 63fe577 in 1,255 s, in the working
repository's build folder, and ``make release-2.0-compare`` found all 26 views of r018's
manifest the same bytes (``runs/handoff/r021-release-2.0-compare.txt``). The same
``make release-2.0-compare`` in the clean clone of d6b34a3, after its sign-off, built it
in 1,123 s and again found all 26 the same bytes.

CI
--

``.ci/run`` in a clean clone of 192104b with an empty ``HOME`` failed after 1,013 s: the
placed partition's equivalence (``make equivalence-rx``) ended INCONCLUSIVE. From an
unreset start the deskew's row pointers may hold 15, whose row the RTL leaves unknown,
and the candidate's value there differs from the reference's free unknown. Sign-off's
equivalence of both levels had passed. The job now holds ``rst_n`` low for two ticks at
the start (commits b72a965 and 785059c) and is EQUIVALENT. The commands of synthesis and
layout are unchanged; since ``tools/tools.mk`` is among the synthesis stage's hashed
inputs, a build of the later commit redoes synthesis, which was not run again here.
``.ci/run`` then passed in a clean clone of 785059c with an empty ``HOME`` in 1,400 s
(the equivalence EQUIVALENT from the reset).

Not checked or still open
-------------------------

- The timing generator's settings and shadows keep their hold multiplexers (above).
- The clock trees were not made smaller; both grew in buffers and wire with the gates.
- Downsizing was not tried.
- The reworked units are compared with release 2.0's by their unit benches and proofs, and
  the locked bench covers the chip; the deskew's reset exception is above.
- The mutant survivors are the draws of 2.0 (partition 4 of 30 and 4 of 20, top 4 of 30
  and 2 of 20) with the same texts; the bench is locked.
