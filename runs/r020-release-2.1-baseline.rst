r020: release 2.1 baseline, the power basis and where the power goes
=====================================================================

Release 2.1 must take at least a tenth off release 2.0's power at the workload. Sign-off
counts the partition's power four times from the one copy named as its activity instance,
which in 2.0 was ``u_rx0`` (a tone at deskew 0). This run measures all four copies on
2.0's routed partition, names the most active one, runs sign-off's power and static drop
again on 2.0's layouts on that basis, and breaks the baseline down before any change.

Runs
----

All on release 2.0's layouts of r018 (commit 63fe577, partition GDS ``58d1228d...``, top
GDS ``ddc09543...``), each in its own ``--out`` folder of a scratch clone:

- ``signoff run signoff/chiton_rx.toml -j 3 --only power,ir`` four times, with the bench's
  ``instance`` set to ``dut.u_rx0`` to ``dut.u_rx3``. Each took 157 s for power.
- ``signoff run signoff/chiton_top.toml -j 6 --only power,ir`` with
  ``[power] macro_mw.chiton_rx = 54.139``, the most active copy's figure. A first run that
  named the copy's report instead did not count it: sign-off takes a partition's power
  from its report only where that report comes from a whole run, and noted that the
  partition counted as what Liberty states.

The per-group and per-unit tables come from ``scripts/power_breakdown.py`` on each run's
``power/instances.tsv``, final netlist, DEF and activity. Its group totals match
sign-off's within 0.03 mW (registers 32.352 against sign-off's sequential 32.354 mW, clock
network 7.768 against 7.768 mW); leakage is sign-off's only figure that it splits
differently (macro leakage). The outputs are ``runs/power/r020-*.txt`` and ``.json``.

The four copies
---------------

.. list-table::
   :header-rows: 1

   * - copy
     - workload input
     - power, mW
     - registers
     - combinational
     - clock network
     - memories
     - halfband
     - deskew
     - static drop VDD
   * - ``u_rx0``
     - tone, deskew 0
     - 52.330
     - 31.02
     - 8.00
     - 7.77
     - 5.51
     - 21.30
     - 2.58
     - 0.0724%
   * - ``u_rx1``
     - full-scale random, deskew 15
     - 53.287
     - 31.75
     - 8.21
     - 7.77
     - 5.53
     - 21.66
     - 2.73
     - 0.0748%
   * - ``u_rx2``
     - tone, deskew 7
     - 52.888
     - 31.54
     - 8.00
     - 7.77
     - 5.55
     - 21.67
     - 2.69
     - 0.0743%
   * - ``u_rx3``
     - small random, deskew 3
     - 54.139
     - 32.35
     - 8.46
     - 7.77
     - 5.53
     - 22.41
     - 2.73
     - 0.0747%

``u_rx3`` is the most active copy and is now the partition's activity instance
(``designs/chiton_rx.json``). The clock network is the same in all four, since every copy runs with its gates open.

The baseline
------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 as signed off (``u_rx0``, r018)
     - baseline (``u_rx3``, this run)
   * - partition, each copy
     - 52.33 mW
     - 54.139 mW
   * - top's own logic
     - 30.66 mW
     - 30.657 mW
   * - block
     - 239.98 mW
     - 247.21 mW
   * - top static drop VDD / VSS
     - 0.954% / 0.950%
     - 0.984% / 0.980%
   * - partition static drop VDD / VSS
     - 0.072% / 0.047%
     - 0.075% / 0.047%
   * - VDD taps, north / south
     - 200.0 mA, 48.3% / 51.7%
     - 206.0 mA, 48.3% / 51.7%
   * - VSS taps, north / south
     - 199.9 mA, 43.4% / 56.6%
     - 206.0 mA, 43.4% / 56.6%

.. code-block:: text

   total 247.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
   drop/VDD 0.98408 % (at most 1), 11.8 mV at u_rx1 (837.84, 1736.43)
   drop/VSS 0.97975 % (at most 1), 11.8 mV at u_rx1 (812.84, 1736.22)

Release 2.0's static drop on the most active basis stays within its 1.0% share, so no
new open item is listed against 2.0; it stays above the 0.9% aim. Release 2.1's target is
the block at 222.49 mW or less on this basis (a tenth under 247.21 mW).

Where the power goes
--------------------

Partition, ``u_rx3`` activity (``runs/power/r020-chiton_rx-u_rx3.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - total, mW
     - registers
     - combinational
     - memories
   * - ``u_halfband``
     - 22.41
     - 18.67
     - 3.74
     -
   * - ``u_accum``
     - 11.26
     - 4.30
     - 1.43
     - 5.53
   * - clock network
     - 7.77
     -
     -
     -
   * - ``u_mixer``
     - 3.96
     - 2.09
     - 1.87
     -
   * - ``u_nco``
     - 3.86
     - 2.84
     - 1.02
     -
   * - ``u_deskew``
     - 2.73
     - 2.68
     - 0.05
     -
   * - ``u_boxcar``
     - 1.04
     - 0.82
     - 0.23
     -
   * - the rest
     - 1.08
     - 0.92
     - 0.12
     -

Registers by how they are clocked (partition, 3,705 in all): 2,784 behind a gate
(23.61 mW), 64 on every edge through a hold multiplexer (0.42 mW), 857 on every edge with
new data (8.32 mW). The gates are open for most of the workload: the halfband's gate
(1,928 registers) passes 91.4% of the edges, the accumulator's (461) 92.7%, the boxcar's
(161) 91.2%, the memory read gates (64 each) 28.5%, and the memory test's (106) none. So
2,550 of the 2,784 gated registers are clocked on nine edges in ten. The deskew line (240
registers, 2.49 mW) and the halfband's delay lines (990 registers, ``line_i`` 4.68 mW and
``line_q`` 4.85 mW) shift on every open edge.

Top's own logic (``runs/power/r020-chiton_top.txt``): 30.66 mW, of which registers 13.64,
clock network 8.04, combinational 6.30 and the merger's memories 2.62 mW. By unit: merger
9.21, clock 8.04, passing bus 6.91 (left alone), timing generator 2.83, register file 1.30
mW. Registers: 3,575 behind a gate (1.26 mW; the merger's entries and the memory test,
closed for the workload), 1,140 through a hold multiplexer (5.93 mW) and 805 with new data
(6.44 mW). The hold-multiplexer banks that load rarely are the timing generator's
settings (216 registers loading at ``launch``, 1.36 mW) and shadows (88 registers loading
at ``loading``, 0.54 mW), and the register file's banks (295 registers on axil_clk, 0.96
mW).

.. list-table:: Clock trees
   :header-rows: 1

   * - tree
     - buffers
     - gates
     - levels
     - leaves
     - wire, um
     - power, mW
   * - partition clk
     - 746
     - 6
     - 24
     - 3,707
     - 75,172
     - 7.768
   * - top clk
     - 1,817
     - 45
     - 34
     - 4,951
     - 238,080
     - 7.084
   * - top axil_clk
     - 100
     - 0
     - 12
     - 509
     - 12,710
     - 0.894
   * - top jtag_tck
     - 42
     - 0
     - 9
     - 70
     - 2,670
     - 0.059

The levers, estimated from this breakdown
-----------------------------------------

Written before any change, largest first, for the block (four partitions on the ``u_rx3``
basis and the top's own logic):

1. Halfband delay lines in two banks on alternate edges: the lines' 9.53 mW halves
   (4.8 mW), their share of the partition's tree (990 of 3,707 leaves, 2.1 mW) halves
   (1.0 mW), less about 0.5 mW for the parity selection in front of the adders. About
   5.3 mW a partition, 21 mW for the block.
2. Deskew line as a circular buffer: one row of 15 clocked per edge saves about 2.3 of its
   2.49 mW and 0.45 mW of tree, less about 0.3 mW for 15 gates and the read selection.
   About 2.5 mW a partition, 10 mW for the block.
3. Gates in place of hold multiplexers whose enable is low on most edges: the timing
   generator's settings and shadows (about 1.9 mW and 0.4 mW of tree), the register file
   (about 0.7 mW), and in each partition the NCO's run copies (50 registers, 0.33 mW), the
   boxcar's results (80 registers behind its gate, loading at period ends) and the
   accumulator's readout register (64 registers, loading on 11.4% of edges), about 0.8 mW
   a partition. About 6 mW for the block.
4. Clock trees, fewer buffers below the gates: the partition's tree has 24 levels for a
   1.6 ns latency; unknown until tried, put at 0.5 to 1 mW a partition.
5. Downsizing on paths with slack: under 0.5 mW, since the registers and the tree carry
   40 of the partition's 54 mW.

Levers 1 to 3 together come to about 37 mW, 15% of the baseline; the passing bus (6.9
mW) is left alone.

Not run here
------------

No timing, DRC or LVS was run on the baseline: its layouts are r018's, signed off there.
