r011: both levels signed off in one make signoff
================================================

``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
885f245 with an empty ``build/`` link. It synthesized both levels, built them through
routing, the ECO stage and fill to GDS, wrote and read back the hand-off views, ran the
whole sign-off of the partition and then of the top, and ran every own check. It ended
with exit code 0 after 4,810 s: SIGNOFF PASS at ``chiton_rx`` (29 checks passed) and at
``chiton_top`` (30 checks passed), and every own check passed. Report lines are in
``runs/signoff/chiton_rx-r011.txt`` and ``runs/signoff/chiton_top-r011.txt``.

A first call of the same target, on commit 8e477c2, was stopped during the partition's
sign-off. A run of the power and IR checks alone on the layout of r009
(``top_ir_probe``) had shown that the top's static drop, which r009 had read as 0.226%,
counted no current of the partitions. With each partition at the 47.15 mW of its own
run, power rose to 217.0 mW and the drop to 1.618% on VDD and 1.551% on VSS against the
top's 1.0%.

IR drop at the top
------------------

The drop runs from the taps at the north and south edges to mid-height, where the
partitions draw most of the current, in the column's TopMetal1, and west over the
partitions in the TopMetal2 straps. Cells of the top column next to the taps already
lay 5 mV down, since each tap fed one 12 um strap through a 10 um via field. Variants of
the grid were drawn on the routed top database of r009 and solved with the place-and-
route tool's static analysis, with the partitions' power set as sign-off sets it. That
solver read the unchanged grid at 2.14% where sign-off read 1.62%, so its figures were
used to compare variants only.

.. list-table::
   :header-rows: 1

   * - TopMetal1 per 48 um
     - TopMetal2 strap
     - tap depth
     - bridges
     - solver, VDD
   * - 12 um
     - 10 um
     - 10 um
     - no
     - 2.14%
   * - 20 um
     - 10 um
     - 10 um
     - no
     - 1.64%
   * - 20 um
     - 20 um
     - 10 um
     - no
     - 1.19%
   * - 18 um
     - 20 um
     - 20 um
     - no
     - 1.15%
   * - 18 um
     - 15 um
     - 20 um
     - yes
     - 1.22%
   * - 20 um
     - 10 um
     - 20 um
     - yes
     - 1.46%
   * - 20 um
     - 15 um
     - 20 um
     - yes
     - 1.16%

TopMetal2 wider than 15 um was ruled out by the partition's own DRC: the partition's
fill keeps bands free under the top's straps, and with 20 um bands its TopMetal2 fell to
19.7% against the kit's 25% global minimum (24.7% with 15 um bands). The fill now lays
TopMetal2 in rows sized to each strip between the bands, which gave 35.5% with 15 um
bands. The grid chosen has TopMetal1 straps of 20 of every 48 um per rail, TopMetal2
pairs of 15 um, taps 20 um into their straps, TopMetal1 bridges across the channels
between partitions on the partitions' own straps, and stacks to the rails of eight via
columns. On the rebuilt top sign-off read 0.853% on VDD and 0.80% on VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r009
     - r011
   * - partition verdict
     - OPEN (mutants)
     - PASS
   * - top verdict
     - FAIL (drc, lvs, levels)
     - PASS
   * - partition setup / hold, ns
     - +0.383 / +0.068
     - +0.162 / +0.105
   * - top setup / hold, ns
     - +0.123 / +0.102
     - +0.115 / +0.090
   * - flat setup / hold over every mode, ns
     - +0.123 / +0.068
     - +0.115 / +0.090
   * - top power with the partitions, mW
     - 28.4 (partitions not counted)
     - 215.2
   * - top IR drop, VDD
     - 0.226% (partitions not counted)
     - 0.853%
   * - partition mutants, all / control
     - 25 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - top mutants, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - cells in all levels
     -
     - 72,241
   * - partition clock check, worst port register
     - +0.311 ns (miss)
     - +0.044 ns
   * - top decap gaps
     - 1
     - 0

Worst paths. Setup at slow_1p08V_125C and hold at fast_1p32V_m40C, all in the functional
mode; the other modes are equal or better.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack, ns
     - from
     - to
   * - chiton_rx
     - setup
     - +0.162
     - ``u_accum.u_ram_even.read_data[33]``
     - ``u_accum.write_data[60]``
   * - chiton_rx
     - setup
     - +0.180
     - ``u_accum.u_ram_even.read_data[33]``
     - ``u_accum.write_data[59]``
   * - chiton_rx
     - setup
     - +0.192
     - ``u_accum.u_ram_even.read_data[33]``
     - ``u_accum.write_data[63]``
   * - chiton_rx
     - hold
     - +0.105
     - ``u_accum.read_odd``
     - ``u_accum.u_ram_odd.u_sram`` (A_REN)
   * - chiton_rx
     - hold
     - +0.108
     - ``u_mixer.q_out[3]``
     - ``u_halfband.line_q[0][2]``
   * - chiton_rx
     - hold
     - +0.109
     - ``u_mixer.i_out[13]``
     - ``u_halfband.line_i[0][8]``
   * - chiton_top
     - setup
     - +0.115
     - ``u_merge.u_buf0.u_sram`` (A_DOUT[57])
     - ``u_merge.u_buf0.read_data[57]``
   * - chiton_top
     - setup
     - +0.227
     - ``u_reset.core_hold``
     - ``u_rx2`` (rst_n)
   * - chiton_top
     - setup
     - +0.346
     - ``u_merge.u_buf0.u_sram`` (A_DOUT[40])
     - ``u_merge.u_buf0.read_data[40]``
   * - chiton_top
     - hold
     - +0.090
     - ``s_axil_wdata[1]``
     - ``u_axil.write_data[1]``
   * - chiton_top
     - hold
     - +0.097
     - ``s_axil_wdata[16]``
     - ``u_axil.write_data[16]``
   * - chiton_top
     - hold
     - +0.098
     - ``s_axil_wdata[7]``
     - ``u_axil.write_data[7]``

ECO stage. At the partition one round on the kit's extraction took setup from -0.040 to
+0.095 ns and hold from +0.071 to +0.108 ns by its own figures: 105 cells added (104
``sg13g2_buf_1``, one ``sg13g2_buf_4``), 20 resized, none removed, 248 signal nets on
their pins. At the top one round took hold from +0.045 to +0.092 ns and cleared four
capacitance misses, setup +0.127 to +0.137 ns: 1,101 cells added (1,099
``sg13g2_buf_1``, one ``sg13g2_buf_4``, one ``sg13g2_dlygate4sd1_1``), 50 resized
(among them the eight ``scan_out`` buffers, to ``sg13g2_dlygate4sd1_1``), none removed,
2,065 signal nets on their pins. The decap sweep refilled 4 runs of plain fill at the
partition and none at the top in those rounds.

Own checks on the same layouts: both floorplan checks, the clock checks (239 port
registers at the partition within +0.044 ns, 773 at the top within -0.080 ns), spares
(1.24% and 112.2 um, 1.41% and 125.3 um), decap and channels (no gap, 30.00 um),
off-grid shapes (only in the kit's SRAM cells), scan on both final netlists, MBIST from
the TAP on both final netlists (status 0x06), flat timing in four modes at two corners
(worst setup +0.115 ns, hold +0.090 ns, no net unannotated), the four-state check, and
every self-test on its bad case.

Not run in this call: the kit's extra DRC rules, which the configurations leave out as a
release does, and sign-off's release bars, which a run of their own judges.
