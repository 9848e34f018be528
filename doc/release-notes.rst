Release notes
=============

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
boxes. The partition has no violation of those rules.

Views
~~~~~

The partition's views (GDS, LEF, Liberty, netlist, parasitics, constraints) equal
release 1.0's: every file by SHA-256, and its GDS, which release 1.0 wrote with the date of
writing in its headers, by its layout hash (``make partition-compare``). The top's GDS,
LEF, Liberty, netlist, parasitics and constraints are new. The top's outline, pins and
supply taps are those of release 1.0.

Building
~~~~~~~~

``make signoff`` builds release 1.1 from a clean clone: it rebuilds release 1.0 from its
commit into ``build/base-1.0/`` (``make base-1.0``), takes the top's ECO on that database,
writes the hand-off views and runs the sign-off of both levels and every own check.
``make base-1.0`` alone rebuilds release 1.0, and ``make base-compare`` compares its views
with the release's manifest.

Release 1.0
-----------

Release 1.0 is built from commit 885f245 (run r011) and was signed off with the release
bars in run r012. Its manifest and read-back are in ``runs/handoff/``, and the layout
hashes of its GDS files in ``runs/handoff/r011-layouts.txt``.
