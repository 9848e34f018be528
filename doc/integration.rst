Integration notes
=================

Chiton-PPD is delivered as one hardened block, ``chiton_top``, holding four hardened
``chiton_rx`` partitions. This page states what the block assumes of its surroundings and
what integration receives with it.

Outline and pins
----------------

The die of ``chiton_top`` is 2335.20 x 2782.08 um, with its origin at the lower left
corner. The four partitions stand in a column against the west edge, and the top's own
logic and its two readout buffers fill a 649.92 um column on the east. Signal pins lie on
the edges named in :doc:`interface`, on Metal3 on the east and west edges and on Metal2
on the north and south edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - 65 (the ADC samples and the trigger)
     - Metal3
   * - east
     - 181 (stream, register bus, clocks and resets)
     - Metal3
   * - north
     - 144 (``cal_in``)
     - Metal2
   * - south
     - 167 (``cal_out``, JTAG and test ports)
     - Metal2

Signals use Metal1 to TopMetal1. TopMetal2 carries only the supply straps, so the
integrator can cross the block on TopMetal2 only where it keeps clear of them.

Clocks
------

``clk`` is the 150 MHz core clock (6.667 ns). ``axil_clk`` (75 MHz, 13.334 ns) must be
made outside by dividing ``clk`` by two, with its rising edges on ``clk``'s rising edges.
The divider's output may lag ``clk`` at the pins by 0 to 0.3 ns. This offset is added to
the clock uncertainty of the crossings that it shortens, and the block's axil_clk tree is
balanced to clk at the registers where the two meet. ``jtag_tck`` runs at up to 20 MHz and
is asynchronous to both.

In the scan modes (``test_mode`` = 1) all three clocks must be driven at the scan rate
(25 MHz for shift) and in phase with ``clk``. Capture runs at speed on ``clk``.

Release 2.2 shortens the clock insertion inside the block. The outlines, pins, taps and
port budgets are those of 2.1, so 2.2 drops into an integration of 2.1 once the chip's
clock balance is updated to the figures below (slow corner, midway between early and
late, on the routed layouts' extraction).

.. list-table::
   :header-rows: 1

   * - clock, where
     - 2.1 (r021)
     - 2.2 (r027)
   * - clk, top's registers, mean
     - 2.998 ns (3.031 ns on placement estimates)
     - 2.058 ns
   * - clk, partitions' clk pins
     - 1.007 to 1.160 ns
     - 0.896 to 1.008 ns
   * - clk, partition's registers behind its pin (latency file, late / midway)
     - 1.908 / 1.817 ns
     - 1.082 / 1.031 ns
   * - clk, partition's timing model, min / max clock tree path, at the lowest input slew
     - 1.420 / 1.955 ns
     - 0.585 / 1.120 ns
   * - axil_clk, top's registers, mean
     - 2.967 ns
     - 2.167 ns
   * - jtag_tck, top's registers, mean
     - 0.627 ns
     - 0.473 ns

The top balances each partition's clk pin so that the partition's registers arrive from
0.15 ns before the top's mean to the mean itself (0.020 to 0.132 ns before it in 2.2,
run r027; the ECO round adds a buffer at a partition's clk pin where the extracted layout
puts its registers more than 0.13 ns early, as it did for ``u_rx0`` and ``u_rx2``, and
takes the cell at a late partition's pin out where that brings its registers nearer the
middle of the band).
The shortest clock tree path of the timing models is a memory's, since the memories are
clocked ahead of the registers. Port registers lie within 300 ps of the mean arrival of
their clock, from which the port budgets count.

A chip that kept 2.1's balance and now adds the 0.99 ns that clk lost inside the block
must add it ahead of the axil_clk divider, so that both clocks are delayed alike: the
constraints time axil_clk lagging clk by 0 to 0.3 ns at the pins and never leading it,
and a delay on the clk pin alone would make axil_clk lead by up to 0.99 ns.

Resets
------

The three resets are independent and active low. Each may be asserted at any time, and
the clocks must keep running while it is held, for at least eight ``clk`` cycles.
``rst_n`` and ``axil_rst_n`` are synchronised inside the block; ``jtag_trst_n`` resets
the TAP asynchronously. Their effects are given in :doc:`specification`, section
Resets. In ``test_mode`` the synchronisers are bypassed and the reset pins act directly,
so the tester must hold them high during shift and capture.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every input is
assumed to be driven by ``sg13g2_buf_4`` and every output to drive 10 fF. The budgets are
those of release 1.1.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, ns
     - output delay, ns
   * - ``adc*_sample``, ``adc_trigger``
     - clk
     - 0.0 to 3.0
     -
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - clk
     -
     - 0.0 to 4.1
   * - ``m_axis_tready``
     - clk
     - 0.0 to 4.1
     -
   * - ``s_axil_*``
     - axil_clk
     - 0.0 to 6.0
     - 0.0 to 6.0
   * - ``cal_in``, ``cal_out``
     - clk
     - 0.0 to 3.8
     - 0.0 to 3.8
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - jtag_tck
     - 0.0 to 10.0
     - 0.0 to 10.0 (``jtag_tdo`` launched on the falling edge)
   * - ``scan_in``, ``scan_en``, ``scan_out`` in scan_shift
     - clk at 40 ns
     - 0.0 to 16.0
     - 0.0 to 16.0
   * - ``rst_n``, ``axil_rst_n``, ``jtag_trst_n``
     - asynchronous
     - bounded at 7.0 ns to the first synchroniser stage
     -

``test_mode`` is static, and ``scan_en`` is held at 0 outside scan_shift.

Partition budgets
~~~~~~~~~~~~~~~~~

Every ``chiton_rx`` port except the clock, reset and test ports is registered next to its
pin, so each side of the boundary owns one register and the wire between them. The
budgets are set so that the top's path and the partition's path together fit in the
6.667 ns period with the 0.25 ns uncertainty.

.. list-table::
   :header-rows: 1

   * - partition ports
     - budget, ns
     - left inside the partition
     - left to the top
   * - ``adc_sample``
     - input 3.5
     - 2.917 ns to the input register
     - 3.5 ns, of which the top's port takes 3.0
   * - ``tg_*``, ``cfg_*``, ``prof_rd_*``, ``mbist_start``
     - input 4.0
     - 2.417 ns to the pin register
     - 4.0 ns from the top's register
   * - ``rst_n``
     - input 2.5
     - 3.917 ns for the reset tree (recovery)
     - 2.5 ns from the top's reset stage beside the partition
   * - ``prof_*``, ``pip_*``, ``mbist_*`` outputs
     - output 4.4
     - 2.017 ns from the pin register's clock
     - 4.4 ns to the top's register
   * - ``scan_in``, ``scan_en``, ``scan_out`` in scan_shift
     - 16.0
     - 24 ns
     - 16 ns

Supply
------

Power enters through three VDD and three VSS taps on TopMetal2 at each of the north and
south edges. Each tap is a TopMetal2 pin of the abstract, 20 um wide like the TopMetal1
strap that it feeds, reaching from the die edge 20 um into the core. The taps stand on the
first, middle and last full-height TopMetal1 straps of each net in the top column, as in
release 1.1. Sign-off feeds the grid at the points below.

.. list-table::
   :header-rows: 1

   * - rail
     - x, um
     - y, um (south)
     - y, um (north)
   * - VDD
     - 1692.16, 1932.16, 2124.16
     - 17.91
     - 2764.16
   * - VSS
     - 1716.16, 1956.16, 2148.16
     - 16.02
     - 2766.06

The x positions are those of release 1.1, and the north taps moved 15.12 um south with the
die's north edge. Taps on the three straps of each net nearest the partitions (x 1692.16,
1740.16 and 1788.16 um for VDD) were tried on the routed 2.0 layout and gave 1.059% on
VDD and 1.035% on VSS, so they were not kept.

The static drop limit is 2% per rail at 1.25 times the peak workload, which is 1.6% at
the workload's power, shared as 0.6% inside a partition and 1.0% in the top's grid.
TopMetal2 carries power only.

At the peak workload release 2.2 draws 202.4 mW at the typical corner (1.20 V), 168.6 mA
per rail, with 44.9 mW in the most active partition (``u_rx3``) counted for each of the
four, and the rest in the top's own cells and readout buffers. At 1.25 times that
workload, as the limit states, it is 211 mA. Release 2.1 drew
217.1 mW, 180.9 mA per rail, and release 2.0 247.2 mW, 206.0 mA, on the same basis.
Sign-off's static analysis, fed at the twelve tap points, gives a drop of 0.808% on VDD
and 0.805% on VSS in the top's grid and 0.075% (VDD), 0.052% (VSS) inside a partition
(run r027).

Sign-off's IR analysis writes the current in each resistor of the grid but no current for
each source point. ``make tap-currents`` sums, for each tap, the current in the resistors
that leave its feed box (20 x 20 um on TopMetal2, on the strap or down a via), and the six
taps of a rail add up to the rail's current. The table gives the currents of run r027.

.. list-table::
   :header-rows: 1

   * - tap x, um
     - VDD south, mA
     - VDD north, mA
     - tap x, um
     - VSS south, mA
     - VSS north, mA
   * - 1692.16
     - 31.1
     - 29.6
     - 1716.16
     - 35.7
     - 27.2
   * - 1932.16
     - 27.5
     - 26.4
     - 1956.16
     - 29.3
     - 23.8
   * - 2124.16
     - 27.7
     - 26.4
     - 2148.16
     - 29.6
     - 23.1
   * - edge
     - 86.2 (51.2%)
     - 82.4 (48.8%)
     - edge
     - 94.5 (56.0%)
     - 74.1 (44.0%)

Passing bus
-----------

``cal_in`` enters on the north edge and leaves as ``cal_out`` on the south edge two clk
cycles later, through two register stages that lie in the north and south thirds of the
top column. Each side has 3.8 ns of the 6.667 ns period outside the block (input delay on
``cal_in``, output delay on ``cal_out``), counted from the mean clock arrival at the
block's registers. The bus is not reset. Its registers are scan flops, so ``cal_out``
carries chain data while ``scan_en`` is high.

Test access
-----------

Scan has eight chains at each level. At the top, chain *i* runs from ``scan_in[i]``
through the top's segment *i* and then through chain *i* of ``u_rx0`` to ``u_rx3`` to
``scan_out[i]``, 2,544 to 2,552 flops long (run r027), with lockup latches where a chain crosses a
level or a clock domain. The tester holds ``test_mode`` at 1 in both scan modes, drives
``clk``, ``axil_clk`` and ``jtag_tck`` in phase at the scan rate (25 MHz for shift), holds
the three resets high, and raises ``scan_en`` only for shift. ``scan_out`` reads 0 while
``scan_en`` is low.

Memory test runs from the TAP, in the functional mode: shift ``MBIST_CTRL`` (code 1000)
into the instruction register and write 1 into its data register. The controller stops
the runs at a boundary, tests all ten SRAMs with March C- and two data backgrounds, and
reports in ``MBIST_STATUS`` (code 1001): busy, done, passed and one fault bit for each of
the five engines. Poll until ``done`` reads 1 and take passed and the fault bits from that
capture, in which they are final. A partition's engine finishes in 5,136 clk
cycles on the final netlist.

``jtag_tdo`` has no output enable and reads 0 outside Shift-IR and Shift-DR. To give a
chip-level TDO pin the inactive state that IEEE 1149.1 asks for, drive it through a
three-state pad buffer enabled only in those two states, updated on the falling edge of
TCK, by a TAP state follower of the chip's own or by the chip's TAP controller.
The instruction codes and the status bits are given in :doc:`interface`.

Views
-----

``make handoff`` builds the views below into ``build/handoff/`` from the final layouts,
writes ``MANIFEST.txt`` (size and SHA-256 of every file, with the commit that made them,
and the layout hash of each GDS) and reads each view back in a fresh session
(``check_report.txt``). The GDS files are written without dates in their headers, so a
rebuild gives the same bytes; a GDS of release 1.0, which carries the time at which it was
written, compares with a rebuild by its layout hash (``scripts/gds_layout_hash.py``).

Every view of release 2.2 is new at both levels, and drops into an integration of release
2.1 once the chip's clock balance is updated (see `Clocks`_): the outlines, pins, supply
taps and port budgets are 2.1's, and the timing models carry the shorter clock tree paths.
The views of run r027 replace those of runs r023 and r024, whose RTL carried four defects
at the ports (release notes, Fixed), and of run r025, whose top left five registers
beyond the spare groups' reach. Release 2.1's views are rebuilt from its commit by ``make release-2.1`` and compared with
its manifest (``runs/handoff/r021-MANIFEST.txt``) by ``make release-2.1-compare``; in run
r023 all 26 were the same bytes, and again in r024 as a new user would build it, in a
clean clone with an empty HOME.

Every view of release 2.1 was new at both levels, and dropped into an integration of
release 2.0: the outlines, pins, supply taps, port budgets and clocks are 2.0's, and clk reaches
the top's registers 3.031 ns after the pin at the slow corner (2.994 ns in 2.0). The
timing models, netlists and parasitics differ from 2.0's inside, and the current is lower
(see `Supply`_). Release 2.0's views are rebuilt from its commit by ``make release-2.0``
and compared with its manifest (``runs/handoff/r018-MANIFEST.txt``) by
``make release-2.0-compare``; in run r021 all 26 were the same bytes.

Every view of release 2.0 was new at both levels. The top's outline is four rows
(15.12 um) lower than in release 1.1 and its supply taps stand on other straps. Its pins
keep their edges and layers, and its port budgets are unchanged.

The partition's abstract is 1614.72 x 661.50 um. Its pins are placed as in release 1.1:
the converter input ``adc_sample`` on the west edge, every other signal pin on the east
edge, and ``clk`` and ``rst_n`` at the middle of the east edge. Its VDD and VSS pins are
its TopMetal1 straps.

Release 1.1's views are rebuilt from its commit by ``make release-1.1`` and compared with
its manifest (``runs/handoff/r013-MANIFEST.txt``) by ``make release-1.1-compare``, each GDS
by its layout hash where the bytes differ.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners
   * - merged layout
     - ``chiton_top.gds`` (four partitions and ten SRAMs inside), ``chiton_rx.gds``
     -
   * - abstracts
     - ``chiton_top.lef``, ``chiton_rx.lef``
     -
   * - timing models
     - ``chiton_top_CORNER.lib``, ``chiton_rx_CORNER.lib``
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - netlists
     - ``chiton_top.v``, ``chiton_rx.v``
     -
   * - parasitics
     - ``chiton_top_CORNER.spef``, ``chiton_rx_CORNER.spef``
     - as the timing models
   * - constraints
     - ``constraints/LEVEL/MODE.sdc`` for func, mbist, scan_shift and scan_capture
     -

The deskew line's write pointer (``u_deskew.write_row`` in each partition) has no reset,
so a four-state simulation of either netlist must give it a value from 0 to 15 at time
zero; otherwise every result and profile of a receiver with a deskew above 0 reads
unknown. In silicon any power-up value serves (:doc:`specification`, section Deskew), and
an RTL simulation resolves the pointer through its update, so only a gate-level
simulation needs the value.

Each timing model is written in a session with only its own corner loaded, from the
final constraints without the driving cell on the clock port, and with the final
extraction, whose capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
one as sign-off scales it. The models carry no on-chip variation: the integrator applies
the 5% derate of the specification to them as cells. The top's setup figure on
``scan_en`` can be smaller in the model than in the layout, because in the layout that
path borrows time into the lockup latches. The mode constraints are
written out whole from the final layout, so they stand without the project's constraint
sources.

Estimates
---------

These figures rest on an abstract or on an estimate rather than on the final layout
alone:

- the top's power and its static drop count each partition at the power of the
  partition's own run under the same workload, spread over the partition's supply pins;
- power is taken from a simulation without cell delays, so glitch power is left out;
- the 0 to 0.3 ns offset of ``axil_clk`` behind ``clk`` is an assumption of these notes,
  modelled as clock uncertainty on the crossings that it shortens;
- flat timing across the hierarchy is the project's own run (``make flat-timing``) on
  sign-off's parasitics of both levels; sign-off itself times the top with the
  partitions' timing models.
