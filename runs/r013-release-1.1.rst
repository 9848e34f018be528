r013: release 1.1, a metal-only ECO of the top
===============================================

Release 1.1 adds ``STATUS.DROPPED`` (``STATUS[3]``): it reads 1 once a profile or a
point-in-pulse result has been dropped since the last core reset, at every event that
``PROFILE_DROPS`` or ``RESULT_DROPS`` counts, and only a core reset clears it. The RTL
changes the top alone (``top_merge`` holds the register, ``top_regs`` reads it). The
partition's RTL, netlist and layout are those of release 1.0.

The change was taken into the layout as a metal-only ECO on the base layers of release
1.0. ``make base-1.0`` clones this repository, checks out the release commit 885f245 and
runs its own ``make handoff place-top`` with a build folder of its own under
``build/base-1.0``. ``make base-compare`` then compares every view with
``runs/handoff/r011-MANIFEST.txt``.

Release 1.0 rebuilt
-------------------

Every view of the rebuild equals release 1.0's by SHA-256 but the two GDS files, which
keep their sizes. A GDS header (BGNLIB, BGNSTR) carries the time at which it was written,
and the KLayout writer of ``scripts/gds_finish.py`` and ``scripts/gds_fill.py`` put the
time of the run there. ``scripts/gds_layout_hash.py`` hashes a stream with those dates
zeroed. The layout hashes of release 1.0's GDS files, taken from the files of r011 whose
SHA-256 are the manifest's, are in ``runs/handoff/r011-layouts.txt``, and the rebuild's
equal them:

::

  same layout  chiton_rx.gds (bytes differ only in the dates of 208 headers; size 44731448 against 44731448)
  same layout  chiton_top.gds (bytes differ only in the dates of 245 headers; size 134051554 against 134051554)
  26 files compared with runs/handoff/r011-MANIFEST.txt, 0 differ

Both GDS writers now write no dates, so a rebuild writes the same bytes and a GDS's
SHA-256 equals its layout hash. The hand-off manifest lists each GDS's layout hash.

The ECO
-------

``flow/scripts/metal_eco.tcl`` runs on release 1.0's routed, filled top database. The
change list ``flow/chiton_top/metal_eco_edits.tcl`` takes each spare cell nearest to the
logic that it joins and rewires its pins by odb. The nets that it reads were found by
simulating the fan-in cones of the 1.0 netlist against the RTL's expressions:
``_03113_`` is ``result_drop``, ``_02862_`` is ``drops_counted == 0``, ``_01668_`` is the
decode of ``STATUS`` and ``_01820_`` the complement of three terms of bit 3 of the read
mux.

.. list-table::
   :header-rows: 1

   * - function
     - spare cell
     - place, um
   * - ``dropped`` register
     - ``spare_28_flop`` (sg13g2_sdfrbpq_1)
     - 1903.68, 1013.04
   * - ``!(result_drop | dropped)``
     - ``spare_28_nor``
     - 1900.32, 1013.04
   * - next state, ``dropped | result_drop | drops_counted != 0``
     - ``spare_28_nand``
     - 1898.40, 1013.04
   * - ``!(STATUS selected & dropped)``
     - ``spare_41_nand``
     - 2078.40, 1013.04
   * - bit 3 terms with ``DROPPED``, inverted
     - ``spare_42_nand``
     - 2078.40, 1194.48
   * - bit 3 terms with ``DROPPED``
     - ``spare_55_inv``
     - 2262.24, 1194.48

The register takes the core reset from the branch that resets ``drops_counted`` and keeps
the spare flop's clock, scan enable and place in its scan chain: its scan input and
output nets are those of release 1.0.

The detailed router moves the neighbours of new wires, and a first try rerouted 22 nets
that the change does not touch, a clock net among them. The stage therefore holds every
routed net within 20 um of a touched net's cells while the touched nets are routed: its
wire is detached and its shapes stand as special wiring of the net, and the wire goes back
afterwards. Held so, five of the nearest spare outputs (``spare_29_nand``,
``spare_42_inv``, ``spare_29_inv``, ``spare_41_inv``, ``spare_43_inv``) had no way in, as
every Metal2 track over them carries another net. Each attempt that the router refuses is
taken back whole and made again without those spares; the fifth routed clean. Each used
spare group's tie nets are routed again with it, since they run over its cells' pins.

::

  metal eco: 6 spares used, 19 nets touched, 1265.7 um of wire added
  cells: 125341 at the start, 125341 at the end; 0 added, 0 removed, 0 resized, 0 moved
  nets: 5 new (eco_dropped_hold_n eco_dropped_next eco_read3_low eco_read3_low_n eco_status_dropped_n)
  nets: 11 of 27230 rerouted (_01668_ _01820_ _02862_ _03113_ net9092 spare_28_high spare_28_low spare_28_q spare_41_low spare_42_low spare_55_low)

Fill and decap cells are those of release 1.0. The metal fill is drawn in 250 um tiles on
a grid fixed to the origin, so it is redone only where a new wire takes its place.

The new paths, on the stage's own extraction (each corner's capacitance scaled as sign-off
scales it), in the functional mode:

::

  metal eco func: through eco_dropped_next setup 4.1838 ns to spare_28_flop/D, hold 0.3081 ns to spare_28_flop/D
  metal eco func: through eco_read3_low setup 3.1908 ns to u_axil.s_axil_rdata[3]$_DFFE_PP_/D, hold 0.4658 ns to u_axil.s_axil_rdata[3]$_DFFE_PP_/D
  metal eco func: through spare_28_q setup 3.2919 ns to u_axil.s_axil_rdata[3]$_DFFE_PP_/D, hold 0.6295 ns to u_axil.s_axil_rdata[3]$_DFFE_PP_/D
  metal eco func: setup 0.1366 ns, hold 0.0923 ns, slew misses 0

No repair was needed, so no spare went to timing.

make signoff
------------

``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
8de1cf2 with an empty ``build/`` link. It rebuilt release 1.0 (``make base-1.0``), built
the partition from the sources, took the ECO on release 1.0's top and finished its GDS,
wrote and read back the hand-off views, ran the whole sign-off of the partition and then
of the top, and ran every own check. It ended with exit code 0 after 6,329 s:

::

  SIGNOFF PASS chiton_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  frozen       10 of 10 items passed, 349 s
  SIGNOFF PASS chiton_top: 31 passed; not applicable: rebuilt, faults, record
  signoff: chiton_rx 0, chiton_top 0, own checks 0 (exit codes)

Report lines are in ``runs/signoff/chiton_rx-r013.txt`` and
``runs/signoff/chiton_top-r013.txt``; the hand-off manifest and read-back in
``runs/handoff/r013-MANIFEST.txt`` and ``r013-check_report.txt``; the change list, the
DEF compare, the mask list, the tap currents and the compare of the rebuilt release 1.0
in ``runs/eco/``. ``make base-compare`` was not yet among the own checks of commit
8de1cf2; it was run afterwards on this run's build, with the result above.

The frozen check compared the final DEF with release 1.0's rebuilt top (start
``build/base-1.0/build/flow/chiton_top/final.def``), holding base layers, ports, pins,
pin order, outline, clock tree and TopVia1 to TopMetal2: 0 cells added, 0 removed, 0
resized, 0 moved, 16 nets rerouted (the 5 new nets and the 11 whose pins changed). The
equivalence checks compared the ECO's netlist with the synthesized 1.1 RTL (equiv, 6 of 6
items) and with the 1.1 RTL (rtl, 6 of 6 items).

The three worst setup paths (slow corner) and hold paths (fast corner) of the top are
those of release 1.0; the ECO's paths lie far from them.

.. list-table::
   :header-rows: 1

   * - check
     - r013 (1.1)
     - r011 (1.0)
     - mode
     - path
   * - setup
     - +0.115
     - +0.115
     - func, mbist, scan_capture
     - ``u_merge.u_buf0.u_sram`` to ``u_merge.u_buf0.read_data[57]``
   * - setup
     - +0.225
     - +0.227
     - func
     - ``u_reset.core_hold`` to ``u_rx2`` (its reset pin)
   * - setup
     - +0.346
     - +0.346
     - func
     - ``u_merge.u_buf0.u_sram`` to ``u_merge.u_buf0.read_data[40]``
   * - hold
     - +0.090
     - +0.090
     - every mode
     - ``s_axil_wdata[1]`` to ``u_axil.write_data[1]``
   * - hold
     - +0.097
     - +0.097
     - every mode
     - ``s_axil_wdata[16]`` to ``u_axil.write_data[16]``
   * - hold
     - +0.098
     - +0.098
     - every mode
     - ``s_axil_wdata[7]`` to ``u_axil.write_data[7]``

.. list-table::
   :header-rows: 1

   * - figure
     - r013 (1.1)
     - r011 (1.0)
   * - partition setup, hold (ns)
     - +0.162, +0.105
     - +0.162, +0.105
   * - top setup, hold (ns)
     - +0.115, +0.090
     - +0.115, +0.090
   * - flat setup, hold over every mode (ns)
     - +0.115, +0.090
     - +0.115, +0.090
   * - power (mW)
     - 215.15
     - 215.15
   * - static drop at the top, VDD and VSS
     - 0.853%, 0.80%
     - 0.853%, 0.80%
   * - logic cells, top and all levels (synthesis)
     - 13,826, 72,274
     - 13,793, 72,241
   * - top wire length (um), timed endpoints
     - 3,091,408, 48,904
     - 3,090,140, 48,898
   * - free spare cells at the top
     - 366 (1.39%)
     - 372 (1.41%)
   * - mutants, top and partition
     - 28/30 and 17/20, 26/30 and 16/20
     - the same
   * - coverage of the top, lines and branches
     - 98.7%, 96.9%
     - 98.7%, 96.8%
   * - clock check, port registers
     - +0.044 ns (239), -0.080 ns (773)
     - the same
   * - MBIST on the top's netlist
     - 0x06
     - 0x06

Masks
-----

``make mask-list`` compares the merged GDS of the rebuilt release 1.0 with release
1.1's, each layer and datatype over every cell and every placed instance. Thirteen of 47
differ, all of them metal, via or metal fill: the masks to be made again are Metal1 to
Metal5 and Via1 to Via4. The metal fill of Metal2 to Metal5 differs where new wires took
its place; Metal1's fill and every other layer are unchanged.

::

  13 of 47 layers differ: Metal1 8/0, Metal2 10/0, Metal2 10/22, Via1 19/0, Via2 29/0, Metal3 30/0, Metal3 30/22, Via3 49/0, Metal4 50/0, Metal4 50/22, Via4 66/0, Metal5 67/0, Metal5 67/22
  0 base layers differ

A first version of the compare marked every layer as different, because it took the
differing via instances of the top cell as a change of the whole cell; it now marks only
the layers of the instances that differ.

The partition
-------------

The partition was built from the sources of this commit, whose RTL of ``chiton_rx`` is
that of release 1.0. ``make partition-compare`` found its 13 views equal to release 1.0's
(the GDS by its layout hash, since it is now written without dates), and its sign-off
passed with the figures of r011.

Other findings of the review of release 1.0
-------------------------------------------

- **Extra DRC rules.** The kit's maximal rule deck ran on the partition's GDS (release
  1.0's handoff file, whose layout hash is that of release 1.1's) with the command that
  ``make drc-extra-rx`` holds, on 4 threads: 272 rules, 0 violations, 3,169 s. As that
  ended within two hours, the same deck was started on the top's merged GDS of release
  1.1 (layout hash 573b98e5, that of this run) on 3 threads. It ended after 9,506 s
  with one violation of 272 rules, TM1Fil.b (TopMetal1 fill spaced at least 3.00 um):
  two TopMetal1 fill boxes 1.9 um apart at x 2249.6 to 2251.5 um, y 37.8 to 42.8 um.
  The cause is the fill's tiling. ``scripts/gds_fill.py`` fills 250 um tiles apart and
  spaces each box only from the boxes of its own tile, so two boxes of different sizes
  from tiles that meet at x 2250 um can stand closer than the rule. Release 1.0 has the
  same two boxes (the mask list finds TopMetal1's fill unchanged), and sign-off's deck
  without the extra rules does not hold this rule. It is listed, not fixed, in release
  1.1: a fix changes the TopMetal1 mask (its fill) and needs another whole sign-off and
  release run, which did not fit in the time left. The fix is a pass after the tiles that
  removes the boxes that stand too close to a box of a neighbouring tile.
- **Random starts.** ``make bench-random`` runs all twelve bench runs with the four
  partitions started from random register values, seeds 1 to 3: 36 of 36 pass. With the
  reset of ``bin_count``, ``readout_half`` or ``prof_rd_ready`` removed, the 36 runs pass
  as well, and so do 88 runs of sign-off's own mutant build from random starts; a
  partition whose readout queue count loses its reset fails, which shows that the random
  start takes effect. No survivor is caught, so the mutant check's runs are unchanged.
- **Tap currents.** Sign-off's IR analysis writes the current in each resistor of the
  grid but none per source point. ``make tap-currents`` sums the current leaving each
  tap's feed box: VDD 179.3 mA, 51.2% through the south taps; VSS 179.2 mA, 53.2% south
  (``runs/eco/r013-tap-currents.txt``).
- **mbist constraints.** Both modes time the functional and the BIST paths to the SRAMs
  with the same constraints, as the constraints and the specification now say.

Not run or not checked
----------------------

- Sign-off's mutant draw put no mutant on the new lines. Fifteen mutants of those lines,
  applied by hand to scratch copies, were each caught by the bench run ``dropped``; that
  work was not committed.
- ``PROFILE_DROPS`` is not driven to saturation in the bench (about 24 million cycles);
  ``DROPPED`` after that counter saturates rests on the RTL, which sets it on the same
  condition as before saturation.
- Five of the nearest spare outputs had no free Metal2 track over them; the inverter that
  was used stands 180 um from the read mux, on a path with over 3 ns of slack.
