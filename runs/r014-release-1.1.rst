r014: release 1.1
=================

Release 1.1 is built from the layouts of r013. Sign-off's release bars were run at both
levels with ``signoff run signoff/NAME.toml --release``, side by side (``-j 7`` for the
partition, ``-j 8`` for the top), in a clean clone of commit 734bab0, which adds to 8de1cf2
the records of r013, ``runs/signoff.csv`` as r013 wrote it, documents and the picture of
the ECO. Its build folder was a copy of r013's, whose stages are keyed on the content of
their inputs: ``make -n final-rx final-top`` in that clone listed no stage to redo.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - record against ``runs/signoff.csv``
   * - chiton_rx
     - SIGNOFF PASS
     - 30 passed; frozen, rebuilt, levels and faults not applicable
     - 15 of 15 figures within 2%
   * - chiton_top
     - SIGNOFF PASS
     - 32 passed (frozen among them); rebuilt and faults not applicable
     - 16 of 16 figures within 2%

Report lines are in ``runs/signoff/chiton_rx-release-1.1.txt`` and
``runs/signoff/chiton_top-release-1.1.txt``. The top's run includes the frozen check
against release 1.0's rebuilt top, as in r013. A release leaves out the kit's extra DRC
rules on a design of over 10,000 cells, as the configurations do; their own runs are
recorded in r013.

The hand-off views are those that ``make handoff`` wrote in r013 (commit 8de1cf2). Their
manifest is ``runs/handoff/r013-MANIFEST.txt`` and their read-back
``runs/handoff/r013-check_report.txt``: every view present and readable, both abstracts
with their pins on the stated edges and layers, the top's six VDD and six VSS TopMetal2
pins holding all twelve feed points, the merged GDS with four partitions and ten SRAMs,
three corners of Liberty and four modes of constraints at each level.
