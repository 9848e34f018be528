r022: release 2.2 baseline, the clock trees of release 2.1
==========================================================

Release 2.2 rebuilds both clock trees of release 2.1 from a plan. This run measures the
trees of r021's routed layouts before any change, finds the causes of two results of 2.1
that were left open (the partition's setup loss and the chain of buffers on the timing
generator's settings gate), and fixes the figures that the rebuild is measured against.

Runs
----

All on r021's layouts (commit d6b34a3, partition GDS ``df655a52...``, top GDS
``389071e3...``), read in the place-and-route tool:

- ``scripts/clock_tree_report.tcl`` on each level's final DEF with its slow-corner
  extraction (the partition's flow SPEF scaled to the slow corner, the top's from
  sign-off's ``parasitics/slow_1p08V_125C.spef``), and on r018's partition (release 2.0)
  for the setup path. Outputs: ``runs/clocks/r022-rx_tree_r21.txt``,
  ``r022-top_tree_r21.txt``, ``r022-rx_tree_r18.txt`` and the two paths
  ``r022-rx_path_r18.txt``, ``r022-rx_path_r21.txt``.
- ``scripts/power_breakdown.py`` on r021's sign-off power runs, now with each tree's wire
  by layer: ``runs/clocks/r022-rx_power_r21.txt`` and ``r022-top_power_r21.txt``.

Arrivals are the midpoint of early and late at slow_1p08V_125C, with the constraints'
clock port driver; the partition's latency file (1.817 ns) is taken without that driver,
which accounts for the 0.05 ns between it and the mean below.

The trees of 2.1
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition clk
     - top clk
     - top axil_clk
     - top jtag_tck
   * - buffers and inverters
     - 813
     - 2,287
     - 159 (4 delay cells at the root)
     - 30
   * - by size
     - buf_1 28, buf_2 17, buf_4 146, buf_8 58, buf_16 13, inv_1 6, inv_2 33, inv_4 406,
       inv_8 104, inv_16 2
     - buf_1 99, buf_2 67, buf_4 179, buf_8 126, buf_16 15, inv_1 184, inv_2 529, inv_4 827,
       inv_8 231, inv_16 30
     - buf 45, inv 110, delay 4
     - buf 6, inv 24
   * - levels (cells from the pin to the deepest register)
     - 26
     - 37
     - 15
     - 9
   * - clock gates, deepest nesting
     - 26, 2
     - 45, 2
     - 13, 1
     - 0
   * - registers, of them gated
     - 3,732, 3,093
     - 4,909, 3,575
     - 502, 375
     - 61, 0
   * - mean arrival, spread
     - 1.870 ns, 0.210 ns
     - 2.998 ns, 0.306 ns
     - 2.967 ns, 0.144 ns
     - 0.627 ns, 0.012 ns
   * - wire (Metal2/3/4/5)
     - 90.7 mm (17.0/18.8/24.4/30.5)
     - 273.1 mm (28.4/32.4/126.0/85.9, TopMetal1 0.4)
     - 20.2 mm (2.4/3.4/7.1/7.2)
     - 2.4 mm
   * - power at the workload (u_rx3 basis)
     - 6.776 mW
     - 6.711 mW
     - 0.479 mW
     - 0.046 mW

The partition's tree starts with a chain of 14 inverters of fanout one or two from the clk
pin at the east edge (0.95 ns to the first branch of any size), because the trunk's buffer
distance of 100 um is taken as 151 um and the builder pads every branch to the deepest
one. The deepest branches are the nested gates: the accumulator's readout gate and the
boxcar's result gate sit below their unit's gate at level 21 and 22, and the memories'
read gates at level 21. At the top the readout buffers' read gates sit below the buffers'
gate at level 32 of 37. Gated and ungated registers have the same mean (1.871 against
1.866 ns in the partition), so the builder balances through the gates already; what costs
latency is the depth that every branch is padded to.

The partition's setup loss
--------------------------

Release 2.0's worst setup path in sign-off (r018) was +0.530 ns, from
``u_accum.u_ram_even.read_data[40]`` into the accumulator's add; in release 2.1 (r021)
the worst is +0.152 ns, from ``read_data[3]`` to ``u_accum.write_data[31]``. That path was
not among 2.0's five worst. The path reports of both layouts (``runs/clocks/r022-rx_path_r18.txt``,
``r022-rx_path_r21.txt``, read with the place-and-route tool's extraction, which puts
2.1's path 0.085 ns under sign-off's) split the loss:

.. list-table::
   :header-rows: 1

   * - part
     - 2.0
     - 2.1
     - change
   * - launch clock at read_data[3] (below the read gate)
     - 1.865 ns
     - 2.074 ns
     - +0.209
   * - capture clock at write_data[31]
     - 1.656 ns
     - 1.765 ns
     - +0.109
   * - read_data[3] clock to Q
     - 0.457 ns (sdfrbpq_2)
     - 0.578 ns (sdfrbpq_1)
     - +0.121
   * - first buffer after Q, driving 0.23 pF
     - 0.335 ns (rebuffer4880, buf_4)
     - 1.197 ns (rebuffer5011, buf_1, 1.45 ns slew)
     - +0.862
   * - rest of the add
     - 4.305 ns
     - 3.966 ns
     - -0.339
   * - slack
     - +0.804 ns
     - +0.067 ns
     - -0.737

The cause is the repair, not the logic: in 2.1 the read register and the buffer that
fans its output out to the add's four bit slices came out at their smallest size, a
buf_1 driving 0.23 pF, and the repair had no reason to size them up while the path met
its margin. The clock adds 0.1 ns: the read gate's branch launched 0.13 ns after the
registers' mean (1.992 against 1.870 ns), on a branch two levels deeper than the capture.
The new tree balances the read gates' branches like any other (r023), and the read
register's fan-out is left to the repair at a setup margin that sees the path.

The chain on the timing generator's settings gate
-------------------------------------------------

Release 2.1's trial with the timing generator's settings and shadows behind gates was not
kept, so the trial was built again: 2.2's RTL at commit 2c90826 (the gates
``u_settings_gate`` and ``u_shadow_gate`` in, the nested gates out) with release 2.1's
flow settings, in a scratch worktree, to the top's clock tree. The tree report of that
stage is ``runs/clocks/r022-top_tree_trial_cts.txt`` (placement estimates).

The settings gate's clock input sits 23 cells below the clk pin. The first 14 are the
trunk that every branch shares, inverters of fanout one or two from the pin at the east
edge; the last 9 (levels 15 to 23) are buffers of sizes 1 to 8 with fanout one to three,
all within 100 um of the gate at x 1,900 to 2,000 um, y 1,390 to 1,570 um: padding. The
tree's target is set by the partitions, whose registers sit the view's 1.79 ns behind
their clk pins, which the builder reaches at 1.13 to 1.16 ns, so every register of the top
must arrive near 2.9 ns. The timing generator stands beside the clk pin, and its
registers need about 2 ns of delay that a direct branch lacks. Ungated, they share leaf
clusters with other registers, and the padding is spread over many branches. Gated, all
216 settings registers hang on one gate, and the whole padding becomes one chain of small
buffers at its input, the only place the builder can delay them. Its estimate of such a
chain is poor: the settings registers arrive at 3.112 ns against the tree's mean of
2.866 ns, 0.25 ns late, and the latest register of the tree is one of them. In 2.1's
trial that lateness raised the mean insertion to 3.121 ns. The readout buffers' gate,
also near the east edge, shows the same chain (10 cells of fanout one).

The cause is therefore the depth that the partitions impose on the top's tree, not the
gates. With the partition's latency at 1.23 ns and a 1,000 um trunk, the padding that a
branch near the clk pin needs falls by more than half, and the gates go back in (r023).

Targets
-------

These are the figures of release 2.1 that release 2.2 is measured against, on the basis
above. The partition's latency is the latency file's (midway, slow). The top's mean is
given both ways: 3.031 ns in r021's clock check on placement estimates, 2.998 ns on the
slow extraction that 2.2's clock checks read.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (r021)
     - 2.2 target
   * - partition clk latency, midway, slow
     - 1.817 ns
     - at most 1.3 ns
   * - partition clk tree
     - 813 cells, 26 levels, 90.7 mm
     - at most 488 cells, less wire
   * - top clk mean insertion
     - 3.031 ns (2.998 ns extracted)
     - at most 2.4 ns
   * - partitions' registers from the top's mean
     - -0.141 to -0.030 ns
     - -0.15 to 0 ns
   * - top clk tree
     - 2,287 cells, 37 levels, 273.1 mm
     - at most 1,372 cells, less wire
   * - clk tree power, partition and top
     - 6.776 and 6.711 mW
     - at most 5.08 and 5.03 mW
   * - axil_clk and jtag_tck trees
     - 0.479 and 0.046 mW
     - no rise
   * - block at the workload
     - 217.09 mW
     - at most 208.4 mW

The fanout limit of 8 bounds the partition's tree from below: one leaf for each 8
registers behind each of its 26 gates, one cell for each 8 leaves above them, and one
buffer behind each gate make 560 cells at least (specification, Clock trees), so the
target of 488 cells cannot be met while sign-off holds clock nets to the fanout limit.
It is kept in the table and reported as missed.

What was not run
----------------

The top's trial was read after its clock tree only; it was not routed, and its
power was not measured. No sign-off run was made in r022.
