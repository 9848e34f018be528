Design review
=============

The plan was reviewed before design work by reading it against the requirements, working
concrete cases through it and recomputing its budgets. A second reading of the plan
against the requirements found five more cases (S1 to S5). Each row gives the failing
case, its severity, the fix that the specification now carries, and the test or run that
covers it. Bench runs are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Partition test and reset ports registered by scan flops: in scan_shift the
       registered ``scan_en`` loads chain data, at capture the partitions shift one edge
       late, and a shifted 0 through a registered ``rst_n`` resets a partition
       mid-shift.
     - high
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are
       not registered at the partition pins; test ports are buffered; ``rst_n`` is the
       top's synchronised reset, bypassed in ``test_mode``.
     - scan shift simulation through every chain of the flat final netlist (after chain
       stitching): ``make check-scan-rx`` and ``check-scan-top``
   * - R2
     - A point-in-pulse result has 80 bits and one beat holds 68; a period of 2^20 cycles
       needs 37 bits a sum, so 32-bit results lose data.
     - high
     - two-beat result packets, I then Q, each sign-extended to 64 bits
     - bench run ``longest``: longest period at full scale against the model
   * - R3
     - Short runs overrun the stream: a 512-cycle window, a 517-cycle period and one
       repetition need 1,024 profile beats in 517 cycles.
     - high
     - *P* from 64 cycles, *N P* >= 1,280 + 8 *N*, a 32-entry result FIFO, whole drops
       counted and marked
     - bench runs ``shortest`` (shortest legal run, one setting below refused) and
       ``workload`` (``input_msps``)
   * - R4
     - Bins outside the window carried stale or wrapped data (a 100-cycle window left
       bins 50 to 255 from two runs earlier; a 600-cycle window wrapped bin 256 onto
       bin 0).
     - high
     - only the first 256 decimated samples are profiled; each half records its first
       repetition's bin count and reads zero above it
     - bench run ``windows``: 100, 512 and 600-cycle windows
   * - R5
     - The period rule counted only the accumulator's depth, so the last sample of a run
       could land in the next half, and it forbade the gate held open.
     - medium
     - flags travel with each sample; a run finishes only after the pipeline drains; the
       window may equal the period
     - bench runs ``workload`` (gate held open) and ``windows`` (back-to-back periods)
   * - R6
     - A trigger during a window restarted bins and the boxcar.
     - medium
     - a trigger starts exactly *P* cycles; triggers inside a period are ignored and
       counted
     - bench run ``triggers``
   * - R7
     - MBIST during traffic broke the SRAM rule around ``A_BIST_EN`` and took a readout
       buffer in mid-packet; a core reset mid-March dropped ``A_BIST_EN`` during an
       access.
     - high
     - MBIST waits for a run boundary, drained receivers and an idle merger; the wrapper
       changes ``A_BIST_EN`` with both enables low a cycle either side, also on reset;
       halves are empty after MBIST
     - bench run ``mbist`` with the assertion in every ``sram_256x64``
   * - R8
     - An AXI reset or a register write changed ``cfg_*`` under a running core, and an
       asynchronous reset could be captured differently by the four partitions.
     - medium
     - clk-domain shadow registers loaded at each run start; synchronous register-file
       reset; the core's reset state reaches the slave through ``cell_sync``
     - bench run ``resets``, and the crossings check
   * - R9
     - A 1,600 x 525 um partition at 52% leaves 16.7 um2 per cell against 63.5 um2 scan
       flops.
     - medium
     - outline set from the first synthesis (first estimate 1,600 x 600 um)
     - first synthesis and the floorplan check's utilization
   * - R10
     - axil_clk and clk meet with no stated offset; an unbalanced axil_clk tree makes
       same-edge hold on about 200 setting bits; a divided axil_clk would shift half as
       often.
     - medium
     - offset added to the uncertainty of the crossings it shortens; axil_clk tree
       balanced to clk at the crossing
       registers; axil_clk and jtag_tck at the scan rate in test modes
     - setup and hold in every mode at both corners
   * - R11
     - SRAM inputs need 1.05 ns of hold at the slow corner on both ports.
     - medium
     - SRAM clock delay within the read path's slack plus delay cells, counted in the
       area
     - hold at both corners in every mode (after the clock tree)
   * - S1
     - The halfband filter took only in-window samples, so it stopped at a window's end
       with 30 samples inside (31 taps): the next pulse's first bins were centred on the
       previous pulse's end, and a run's last 15 samples came out in the next run.
     - high
     - the filter runs every cycle with zeros outside the window; each decimated output
       takes its flags from the centre tap
     - bench runs ``windows`` and ``triggers`` (gaps between windows) against the model
   * - S2
     - Periods that are not multiples of four: *P* = 65 with the gate open gave 32.5
       decimated samples a period, and *P* = 66 put bin 32 and bin 0 of the even SRAM two
       cycles apart, so a write met a read on the single port.
     - high
     - *P* must be a multiple of four; decimation restarts at each window start; the
       read-to-write distance is exactly three cycles; accumulation has priority
     - bench run ``shortest`` (refused periods) and every run's profile check
   * - S3
     - With no period-end or run-last mark, the last results and profile of a run stay
       in the receiver until another period starts (external triggers, or the timer
       stopped at a run boundary).
     - high
     - ``tg_period_end`` and ``tg_run_last`` travel with the samples; ``prof_done`` and
       ``prof_done_half`` report a finished run
     - bench run ``triggers`` (exactly *N* triggers, then none)
   * - S4
     - The AXI slave learnt of an asynchronously asserted core reset two axil_clk edges
       late and accepted transfers while the core was in reset; a read could sample
       counters while they were cleared asynchronously.
     - high
     - the slave is stopped through ``cell_sync`` first; the core reset is then asserted
       on a clk edge
     - bench run ``resets``
   * - S5
     - Readout requested bins 0, 1, 2, 3 while the accumulator used each SRAM two cycles
       of four, so a copy took 512 cycles and a run of 1,536 cycles lost a profile.
     - medium
     - read-to-write distance fixed at three cycles; bins requested as 0, 2, 1, 3 and
       stored by bin number; one bin per cycle on average
     - bench run ``shortest``: four back-to-back runs of the shortest legal length with
       no profile dropped

Review of release 1.0
---------------------

Release 1.0 (runs r011 and r012) was read again before release 1.1. Each row gives the
finding, what was done in release 1.1 and where it is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 40 38 17

   * - #
     - finding
     - action in 1.1
     - recorded in
   * - F1
     - A clean rebuild reproduced every hand-off view of 1.0 but the two GDS files,
       whose bytes differed at the same sizes.
     - The cause is the time of writing in each GDS header. Both GDS writers now write
       no dates, and ``scripts/gds_layout_hash.py`` hashes a stream with its dates
       zeroed; the rebuilt 1.0 equals the release by that hash, and the manifest lists
       each GDS's layout hash.
     - run record r013, ``make base-compare``
   * - F2
     - The partition's surviving mutants remove the resets of ``bin_count``,
       ``readout_half`` and ``prof_rd_ready``; whether those resets matter was not
       shown.
     - ``make bench-random`` runs every bench run with the four partitions started from
       random register values (seeds 1 to 3): all 36 runs pass, and so do the three
       mutants from random starts (36 runs each in the four-state simulator, and 88
       runs of the mutant check's own build). The run fails on a partition whose
       readout queue count loses its reset, so the random start takes effect. It
       catches no survivor, so the mutant check's runs are unchanged.
     - ``tools/sim.mk`` (``bench-random``), run record r013
   * - F3
     - The integration notes said that the current of each supply tap was not
       measured.
     - Sign-off's IR analysis writes the current in each resistor of the grid
       (``NET.current.csv``) but no current per source point. ``make tap-currents``
       sums the current that leaves each tap's feed box; the sum over the taps equals
       the rail current. Each tap's current and each edge's share are in the
       integration notes and the checklist.
     - :doc:`integration`, :doc:`checklist`
   * - F4
     - The kit's extra DRC rules had not been run at either level.
     - ``make drc-extra-rx`` and ``drc-extra-top`` run the kit's maximal rule deck on a
       level's GDS and list the violations by rule. The partition has none. The top has
       one, TM1Fil.b: two TopMetal1 fill boxes 1.9 um apart where two fill tiles meet,
       as in release 1.0. It stays open, since a fix changes the TopMetal1 mask.
     - run record r013
   * - F5
     - The mbist mode's constraints are those of func, since the memory test is chosen
       inside the block.
     - The constraints and the mode table of :doc:`specification` say that both the
       functional and the BIST paths to the SRAMs are timed in both modes.
     - ``constraints/*/mbist.sdc``


Release 2.0
-----------

Release 2.0 runs the design of release 1.1 at 6.667 ns. The first table gives the findings
on its plan (S1 to S3), and the second the findings on release 1.1 (1 to 3). Each row
gives what release 2.0 does about the finding and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - finding
     - action in 2.0
     - covered by
   * - S1
     - Splitting the accumulator's add over two stages for the shorter period would move
       each SRAM write to four cycles after its read. The write would then meet the next
       read of the same SRAM and lose a sum, and the run's ``prof_done`` would move.
     - The add is not split. Synthesis at high effort meets it at 6.667 ns, so the
       read-to-write distance stays three cycles.
     - bench runs ``workload``, ``longest`` and ``windows`` at 6.667 ns, and the
       assertions ``read_apart_from_write_even`` and ``read_apart_from_write_odd`` in
       ``rx_accum``
   * - S2
     - Power rises about an eighth with the clock. Scaled from release 1.1's 0.853%, the
       top's static drop comes to about 0.95% against its 1.0% share.
     - The drop was estimated before the outlines (about 0.95%). Taps on the three
       TopMetal1 straps of each net nearest the partitions gave 1.059% (VDD) and 1.035%
       (VSS) on the routed layout, so the taps keep release 1.1's spread across the top
       column. The design aim of about 0.9% is not met.
     - the IR checks at both levels (0.072% and 0.047% in the partition, 0.955% and 0.950% at the top)
       and the tap currents of ``make tap-currents``
       (VDD 51.7% south, VSS 56.6% south)
   * - S3
     - The core reset wire to the farthest partition had +0.227 ns of slack at 7.5 ns
       and would have about -0.6 ns at 6.667 ns. A register stage in that wire with the ``test_mode``
       bypass ahead of it would put a scan flop on a partition's reset and reset the
       partition during a shift.
     - One register per partition (``u_reset.rx_hold``), fenced beside its ``rst_n``
       pin, with the bypass after it. The partitions take the reset one clk edge after
       the top's own logic.
     - scan shift and capture simulation through every chain of both final netlists
       (``make check-scan-rx`` and ``check-scan-top``), and the stage's timing in all
       four modes (recovery +2.99 ns and removal +0.22 ns into the partitions in func and mbist, in the flow's extraction of the final layout; in the scan modes the partitions take the ``rst_n`` pin)

Review of release 1.1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - finding
     - action in 2.0
     - covered by
   * - 1
     - The kit's extra DRC rules find one TM1Fil.b violation in the top of release 1.1,
       two TopMetal1 fill boxes 1.9 um apart at x 2250 um, y 40 um, where two fill tiles
       meet.
     - ``scripts/gds_fill.py`` keeps each layer's fill-to-fill spacing across its 250 um
       tile edges (TM1Fil.b and TM2Fil.b 3.00 um, M1Fil.b to M5Fil.b 0.42 um, AFil.b
       0.42 um, GFil.c 0.80 um).
     - ``make check-fill-rx`` and ``check-fill-top`` on both finished GDS,
       ``make fill-selftest`` (which fails on release 1.1's pair), and the kit's extra
       rules on the GDS of 2.0 (no violation of the 272 rules at either level, TM1Fil.b included (run record r017))
   * - 2
     - Sign-off's mutant draw put no mutant on the lines of ``STATUS.DROPPED``, so no
       committed check showed that the testbench catches a wrong behaviour of the bit.
     - Six ``[[fault]]`` entries in ``signoff/chiton_top.toml``: not sticky, cleared by
       a ``STATUS`` read, cleared by the AXI reset, cleared by the TAP reset
       (``jtag_trst_n``), set by result drops only, set by profile drops only.
     - sign-off's ``faults`` check, in which bench run ``dropped`` catches all six
   * - 3
     - The testbench does not drive ``PROFILE_DROPS`` to saturation, checks the rise of
       ``DROPPED`` only to within 8 to 16 cycles, and its twelve runs take about 58 s
       against the 40 s at which sign-off notes that its gate-level and mutant checks
       grow slow. The mutant draws of 2.0 leave survivors at both levels
       (run record r016).
     - Listed and kept, because the testbench is locked for release 2.0.
     - :doc:`release-notes` and :doc:`checklist`

Findings of release 2.0's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r016 signed off release 2.0 with two of the project's own checks failing. These rows
give their causes, as run record r018 found them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - finding
     - action in 2.0
     - covered by
   * - C1
     - The top's tree balanced each partition's clk pin against a latency read from the
       partition's slow timing view, and the clock check judged the partitions by the
       same figure. The regular expression that read the view ran greedily in Tcl and
       returned 1.457 ns instead of the view's midpoint of 1.560 ns, and that midpoint
       itself lies before the registers, since the memories join the partition's tree
       early. The partitions' registers arrived about 0.3 ns after the top's, and flat
       timing, whose port budgets count from the mean of every register, missed by
       0.166 ns on ``m_axis_tready``.
     - The partition's flow measures its registers' mean latency on the routed layout
       (``scripts/view_latency.tcl``: 1.767 ns late, 1.683 ns midway, at the slow
       corner), and the top's post-tree script and the clock check read that figure.
     - ``make check-clocks-top``, which fails r016's top with the partitions +0.309 to
       +0.344 ns from clk's mean and passes r018's, and ``make flat-timing``
   * - C2
     - The tree builder leaves skew where data paths gain by it, and clocked the
       ``adc_trigger`` port register ``u_timing.trigger_now`` 0.381 ns after clk's mean.
       A bound on the whole tree raised its insertion by 0.35 ns, which the ``scan_in``
       crossings into the TAP could not spare.
     - The post-tree script moves each port register of clk more than 0.2 ns after the
       mean to an earlier net of the tree, keeping a slew of at most 0.13 ns at the slow
       corner on every clock pin of that net.
     - ``make check-clocks-top``, and sign-off's clocks check (port skew and clock slew at
       typical, which failed the first version of the move at 0.191 ns)
   * - C3
     - The memories' attachment to the top's tree could offer a memory's own clock buffer
       its own output net; with the bounded tree it did, and the memory lost its clock.
     - The buffer's own nets are left out of the choice.
     - the flow stops with ``FLW-0965`` wherever a memory's clock pin has no arrival

Release 2.1
-----------

Release 2.1 takes power out of release 2.0 with the same function, ports, outlines, taps
and clocks. The plan was read against the budgets, the modes and 2.0's sign-off figures
before work started; its findings and what covers each are below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - finding
     - action in 2.1
     - covered by
   * - P1
     - Clock gating, the trees and downsizing alone reach about 3 to 4 mW a partition:
       about half of the partition's registers are the halfband's, and they load on every
       edge with their gate open for the whole workload.
     - The halfband's delay lines are split into two banks that shift on alternate
       edges, and the deskew line is a circular buffer with one row written per edge.
       Each lever was estimated from the baseline's breakdown before any change.
     - the breakdown by group, unit and register class before and after (run records r020
       and r021), and each lever's measured saving on the routed partition
   * - P2
     - Sign-off counted the partition's power four times from ``u_rx0``, the least loaded
       copy (a tone at deskew 0).
     - The four copies were measured on 2.0's routed partition (``u_rx3``, small random
       samples at deskew 3, is the most active at 54.14 mW), ``u_rx3`` is the activity
       instance, and 2.0's power and drop were run again on that basis: 247.21 mW and
       0.984%, within 2.0's 1.0% share.
     - r020
   * - P3
     - The top's worst setup path, ``m_axis_tready`` to ``u_merge.queue_read[2]``, sat on
       the margin floor at +0.090 ns and moved with every change of the top's tree.
     - Each register that ``m_axis_tready`` loads takes one of two next values worked out
       from registers alone, so the port drives one select into it.
     - sign-off timing of the top in every mode and flat timing, with this path's slack in
       each run record
   * - P4
     - A top whose mean clock insertion moves shifts every port budget and the
       partitions' balance, and a gate near the root is clocked early, which takes time
       from its enable.
     - The top's mean insertion is held within 0.1 ns of 2.0's 2.994 ns, and the
       partitions' new latency is measured and made up at their clk pins.
     - ``make check-clocks-top``, sign-off's gating checks and flat timing
   * - P5
     - A gate added beside a hold multiplexer survives as a mutant, and a register file
       gate enabled by the write decode alone stops the synchronous AXI reset.
     - Every gate replaces the multiplexer of its bank. Its enable comes from reset
       registers and holds every load condition, the register file's ``!reset_n`` among
       them.
     - mutants at both levels, the resets run and the four-state runs (``make sim-x``)

Release 2.2
-----------

Release 2.2 rebuilds both clock trees of release 2.1 from a plan, with 2.1's function,
ports, outlines, taps and clocks. The plan was read against the budgets, the modes and the
kit's clock cells before work started; its findings and what covers each are below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - finding
     - action in 2.2
     - covered by
   * - K1
     - The kit's gates are X1 cells that drive one buffer. A tree balanced at the gates'
       inputs leaves gated registers one gate (about 0.25 ns) or two after the ungated
       ones, which breaks both skew bounds, the ``m_axis_tready`` margin, and hold at fast
       from ungated to gated registers, scan hops included.
     - The tree builder balances each gated branch to the registers' target through the
       gate, and skew is judged at the registers, gated ones included. The gates are
       placed at the centre of their registers and held there while the tree is built.
     - ``make check-clocks-rx`` and ``check-clocks-top`` (gated and ungated means in
       ``scripts/clock_tree_report.tcl``), sign-off's hold at fast in every mode, scan
       shift on both final netlists, flat timing
   * - K2
     - Gates clocked by gates put about 1.29 ns of cells on the deepest branch.
     - No gate is clocked by another: the accumulator's readout gate, the boxcar's result
       gate and the readout buffers' read gates take the ungated clk with the product of
       both enables. The partition's latency bound (1.3 ns) is derived from the deepest
       gated branch in the specification.
     - the partition's clock check and latency file, the unit benches and proofs of the
       changed units (``make units``, ``make unit-proofs``), mutants at both levels
   * - K3
     - The clock trees alone bring the block to about 208.5 mW, over the 208.4 mW target.
     - The timing generator's settings and shadows take their gates (``u_settings_gate``,
       ``u_shadow_gate``).
     - the power breakdown by tree and unit before (r022) and after
   * - K4
     - Partitions late of the top's mean move the flat reference of every port budget.
     - The partitions' registers are held from 0.15 ns before the top's mean to the mean.
     - ``make check-clocks-top`` and flat timing in every mode
   * - K5
     - With clk's insertion shorter, a chip that adds the difference at the clk pin alone
       makes axil_clk lead clk, which the constraints never time.
     - The integration notes give both clocks' insertion and place any added delay ahead
       of the divider.
     - the integration notes

Two further findings came from the first layouts of 2.2. A gate that clocks several
readout buffers' registers, placed at their centre, stood far from one memory, whose clock
then came 0.98 ns late (setup -0.43 ns on its read registers): each buffer now has a gate of
its own, placed beside its memory. The tree builder moved gates away from the places given
to them (a buffer's gate 1.6 mm from its memory): the gates are locked while the tree is
built.

Three more came from the second sign-off of 2.2 (run r024). The tree builder balances on
its own estimate, and the extracted layout put single gates and single partitions
outside their bounds: the partition's odd read gate 0.114 ns late (0.030 ns at the
estimate) once its leaves aimed at 0.18 ns, and a partition's registers 0.18 ns before
the top's mean. The ECO round now mends both on the extraction (specification, Skew
mend), covered by both levels' clock checks and sign-off's clocks and slack checks on
the routed layouts. A clean ``make final-top`` synthesized the top before the partition's
timing view existed and so laid out another netlist than ``make signoff``; the view is
now ordered first, covered by the layout hashes of two builds of the same commit (run
record r024). And run r023's record placed the late control registers behind the north
readout buffer's gate, where the gate was the south buffer's; r024's record corrects it.

Four defects at the ports of 2.2 were found after run r024, each a case at a level's
ports that breaks a rule of the interface or the specification. Each was mended at its
cause in the RTL, and each has a test that fails on the RTL of r024 (run record r025).

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - #
     - failing case
     - fix
     - covered by
   * - P6
     - Runs back to back at a partition (P = W = 212, N = 7): a bin above 0 served in the
       cycles before ``prof_done`` reads zero, because the next run set the half's bin
       count at the accumulator's first stage.
     - The bin count changes at the write stage, with the sums.
     - the accumulator bench's readout rule and its back-to-back section (``make unit-accum``)
   * - P7
     - The stream held off while a profile waits: a result that arrives before the stall
       ends goes out behind the whole profile, and results that arrive during it can be
       dropped, because the next packet was chosen when the last beat entered the output
       queue.
     - The packet is chosen at the output register; results leave the FIFO's head straight
       into it at each packet boundary, and the queue carries profile beats alone.
     - the merger bench's stall case and boundary rule under random stalls, the rate at the
       run rule's least N P, and the proof of equality with 2.1 while no result arrives
       (``make unit-merge``, ``unit-proof-merge``)
   * - P8
     - A core reset of eight cycles before a run at deskew 15: the first result is formed
       from samples in another order, because the deskew rows shifted towards a parked
       pointer in reset.
     - The write pointer has no reset and steps through a reset; its unused value 15 acts
       as row 0.
     - the deskew bench compared in every cycle with resets of 1 to 16 edges, and the proof
       from the start across resets (``make unit-deskew``, ``unit-proof-deskew``)
   * - P9
     - A jtag_tck edge between the arrivals of done and passed at the synchronisers
       captures ``MBIST_STATUS`` = 0x02 (done, not passed).
     - done rises two clk edges after the other bits and passes one more stage at the TAP,
       where the other bits are held while done reads 1.
     - the TAP bench with a delay on each status wire and swept jtag_tck phases
       (``make unit-tap``)

The new layouts of the mended RTL brought two more findings. With no buffer above the
partition's read gates that fed them alone, the clock skew mend had no candidate, and the
partition's spread was 0.169 ns; the mend now also takes such gates. A partition with one
delay cell too many at its clk pin lay 0.008 ns after the top's mean; the mend now takes
that cell out. Both are covered by the clock checks of both levels (run record r025).

The layout of the mended RTL (run r025) brought one more finding. The spare groups were
laid after the first global placement, by the flops' positions then, and five read
registers of the south-east readout buffer settled along their capture band later, 152.6
to 190.3 um from the nearest group (limit 150 um). Each level now gives, after detailed
placement, every flop beyond 140 um a group of its own in free sites nearby, so that no
placed cell moves and the clock tree is built over the new flop; covered by the spare and
scan checks of both levels (run record r027).
