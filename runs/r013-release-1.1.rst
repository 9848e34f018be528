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
