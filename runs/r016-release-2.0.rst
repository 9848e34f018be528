r016: release 2.0, make signoff at 6.667 ns
===========================================

Release 2.0 runs the function of release 1.1 at 150 MHz. One
``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit aa23a76, with
``build/`` linked to an empty folder, built both levels from the sources, wrote the
hand-off views, ran both sign-offs and every own check, and ended after 6,851 s:

.. code-block:: text

   SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chiton_top: 31 passed; not applicable: frozen, rebuilt, record
   signoff: chiton_rx 0, chiton_top 0, own checks 2 (exit codes)

Two own checks failed: ``check-clocks-top`` and ``flat-timing`` (below). Every other own
check passed. Excerpts are ``runs/signoff/chiton_rx-r016.txt`` and
``chiton_top-r016.txt``, the hand-off manifest and read-back
``runs/handoff/r016-MANIFEST.txt`` and ``r016-check_report.txt``. The same commit built
in the working build gave byte-identical final DEF and GDS at both levels.

What changed, and why
---------------------

Synthesis at 6.667 ns with the default effort left the partition 0.11 ns short by its own
estimate, with ripple carries in the halfband's products; at high effort it met with
14,757 cells against 15,113. Placement then showed the accumulator's SRAM read as the
worst path, -0.131 ns at ideal clocks on ``u_accum.u_ram_even.read_data[55]``: A_DOUT at
5.43 ns, a rebuffer chain and the load-enable multiplexer. The read register now loads
A_DOUT straight, behind a clock gate on ``read_seen``, and the placed worst became
+0.494 ns. The accumulator's add met at the new period without a split, so the SRAM write
stays three cycles after its read. The partitions' core reset gets a register stage each,
fenced on the top column's west edge beside the partition's ``rst_n`` pin, with the
``test_mode`` bypass after it.

At the top the readout buffers' read path was +0.009 ns at placement, with the read
registers legalised up to 870 um from the macro. A 33.6 um band along each buffer's pin
side took it to +0.108 ns. Sign-off of the first routed top gave +0.065 ns on
``u_merge.copy_rx[0]`` to ``u_merge.data_pin[52]``, through a ``buf_1`` driving 226 fF at
a 1.17 ns slew and a ``nand2_1`` driving 112 fF at 1.14 ns, which the flow's own timing
put at +0.13 ns. The ECO round now repairs the top to a 0.75 ns slew bound (3,916 slew
misses repaired), after which sign-off gave +0.224 ns. That run failed sign-off's
placement check on 7 read registers outside their band and a repair buffer inside it, so
the bands hold their registers alone and are taken off once placement is done. The ECO
round also repairs to hold margins of 0.12 ns in the partition and 0.10 ns at the top.

Taps on the three TopMetal1 straps of each net nearest the partitions gave 1.059% (VDD)
and 1.035% (VSS) of static drop on the routed top, over the bar, so the taps keep release
1.1's spread: 0.955% and 0.950%, close to the 0.945% that release 1.1's drop scales to
with the power and the die height.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r016)
     - 1.1 (r013)
   * - period of clk, axil_clk (ns)
     - 6.667, 13.334
     - 7.5, 15.0
   * - partition setup, hold (ns), in func, mbist and scan_capture
     - +0.530, +0.148
     - +0.162, +0.105
   * - partition scan_shift setup, hold (ns)
     - +22.47, +0.149
     - +22.56, +0.109
   * - top setup, hold (ns), in func, mbist and scan_capture
     - +0.106, +0.107
     - +0.115, +0.090
   * - top scan_shift setup, hold (ns)
     - +0.768, +0.107
     - +0.601, +0.090
   * - flat setup, hold (ns)
     - -0.166 (port reference, below), +0.107
     - +0.115, +0.090
   * - logic cells, partition, top, all levels
     - 14,130, 13,363, 69,883
     - 14,612, 13,826, 72,274
   * - partition outline (um), utilization at the floorplan
     - 1614.72 x 661.50, 0.519
     - 1614.72 x 665.28, 0.520
   * - top outline (um), column
     - 2335.20 x 2782.08, 649.92 um at 0.360
     - 2335.20 x 2797.20, 649.92 um
   * - routed wire, partition and top (um)
     - 909,906 and 3,205,689
     - 950,796 and 3,091,408
   * - power at typical (mW), one partition
     - 240.06, 52.33
     - 215.15, 47.14
   * - static drop, partition VDD and VSS
     - 0.072%, 0.047%
     - 0.064%, 0.040%
   * - static drop, top VDD and VSS
     - 0.955%, 0.950%
     - 0.853%, 0.797%
   * - tap currents, VDD and VSS (mA), south share
     - 200.0 and 200.0, 51.7% and 56.6%
     - 179.3 and 179.3, 51.2% and 53.2%
   * - clk insertion and skew, partition (own check)
     - 1.835 ns, 0.133 ns
     - 1.808 ns, 0.192 ns
   * - clk insertion and skew, top (own check)
     - 2.993 ns, 0.469 ns
     - 3.136 ns, 0.345 ns
   * - port registers against clk's mean, partition and top
     - -0.056 ns, +0.381 ns (missed)
     - +0.044 ns, -0.080 ns
   * - free spare cells and worst flop distance, partition and top
     - 1.24% and 112.2 um, 1.28% and 125.7 um
     - 1.24% and 112.2 um, 1.39% and 125.3 um
   * - mutants, partition and top
     - 26/30 and 16/20, 26/30 and 18/20
     - 26/30 and 16/20, 28/30 and 17/20
   * - coverage, lines and branches, partition and top
     - 98.7% and 99.1%, 98.7% and 96.9%
     - 98.7% and 99.1%, 98.7% and 96.9%
   * - faults of ``DROPPED`` caught
     - 6 of 6
     - none listed

The three worst paths of each level, from sign-off's reports:

.. code-block:: text

   chiton_rx setup (slow)  +0.530  u_accum.u_ram_even.read_data[40] -> u_accum.write_data[61]
                           +0.565  u_accum.prof_data[25] -> prof_data[25]
                           +0.588  u_accum.u_ram_even.read_data[40] -> u_accum.write_data[63]
   chiton_rx hold (fast)   +0.148  u_nco.stage_sample[2][12] -> u_nco.sample_out[12]
                           +0.151  u_nco.stage_sample[0][8] -> spare_5_flop
                           +0.152  u_halfband.stage_flags[3][4] -> u_halfband.stage_flags[4][4]
   chiton_top setup (slow) +0.106  m_axis_tready -> u_merge.queue_read[2]
                           +0.184  u_merge.u_buf1.u_sram -> u_merge.u_buf1.read_data[63]
                           +0.265  m_axis_tready -> u_merge.queue_read[1]
   chiton_top hold (fast)  +0.107  u_timing.cfg_nco_freq[110] -> u_timing.cfg_nco_freq[100]
                           +0.117  adc1_sample[5] -> u_rx1
                           +0.125  adc2_sample[1] -> u_rx2

In release 1.1 the partition's worst was the accumulator's add (+0.162 ns), the top's the
readout buffer's read (+0.115 ns) and its worst hold the AXI write data (+0.090 ns). The
reset stages have +2.99 ns of recovery and +0.22 ns of removal into the partitions in
func, and their own inputs +3.84 ns and +0.32 ns, in the flow's timing of the final top.

What missed
-----------

- The top's worst setup, +0.106 ns on ``m_axis_tready`` to ``u_merge.queue_read[2]``, is
  9 ps under 1.1's. The 4.1 ns input budget leaves 2.32 ns inside at 6.667 ns, and hold
  repair for the fast corner puts a ``dlygate4sd1`` on the port and a buffer at the flop
  (0.35 ns). A setup margin of 0.15 ns in the ECO round, tried on the routed database, left
  the flow's figure at +0.109 ns, and it was not kept.
- ``check-clocks-top``: ``u_timing.trigger_now`` (``adc_trigger``) is +0.381 ns from clk's
  mean, over 300 ps. The tree spends skew on the timing generator (0.469 ns in all);
  sign-off's port skew, limit 0.5 ns, reads 0.344 ns.
- ``flat-timing``: -0.166 ns and -0.007 ns on ``m_axis_tready``. Flat timing counts the
  port budgets from the mean arrival of every register of the block, which lies 0.27 ns
  after the top's own, because the partitions' registers arrive about 0.3 ns late: the
  top's tree balances the partitions' clk pins against the timing view's latency
  (1.457 ns at slow) while the partition's own sign-off measures 1.715 ns. Paths between
  registers all meet.
- The top's static drop is within the bar but above the plan's 0.9% aim; a wider column,
  the plan's second lever, was not tried.

Each of these needs another layout of the top and a whole sign-off, which did not fit
after this run.

Mutants that survived
---------------------

The draws follow the RTL, so they differ from release 1.1's. Both levels pass their bars,
and the bench is locked, so no test was added. The survivors, as sign-off lists them:

.. code-block:: text

   chiton_rx  all      2   rx_accum.sv:136   u_accum.bin_count is never reset
              all     15   sram_256x64.sv:70 a constant bit inverted in 'if (!bist_request)', u_ram_even.step
              all     16   rx_accum.sv:257   u_accum.readout_half is never reset
              all     24   sram_256x64.sv:141 u_ram_odd.read stuck at 1 in 'memory_enable & read'
              control 100  rx_mbist.sv:122   case match of 'if (start_pin && armed)' inverted
              control 105  rx_mbist.sv:176   case match of 'if (!start_pin)' inverted
              control 106  rx_accum.sv:295   u_accum.prof_rd_ready is never reset
              control 109  rx_accum.sv:191   u_accum.read_even stuck at 1
   chiton_top all      5   top_mbist.sv:113  u_mbist.state[1] stuck at 1 in 'if (request)'
              all     15   chiton_rx.sv:221  '!mbist_busy' inverted, u_rx2.profile_clear
              all     21   chiton_top.sv:164 u_rx3.u_accum.prof_done stuck at 1 for profile_half
              all     29   top_timing.sv:274 u_timing.cfg_nco_phase is never reset
              control 94   rx_mbist.sv:187   '!bist_ready_0 && !bist_ready_1' stuck at 0
              control 96   sram_256x64.sv:141 u_buf0.read stuck at 1 in 'memory_enable & read'

Two of them touch the new read gate: with ``read`` stuck at 1, ``read_seen`` also rises
after a write, and the read register loads ``A_DOUT`` then, which the SRAM's model leaves
unchanged on a write, so no port shows it. Registers never reset survive because the
bench writes them before it reads them, as in r010.
