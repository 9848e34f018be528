r012: release 1.0
=================

Release 1.0 is built from the layouts of r011. Sign-off's release bars were run at both
levels with ``signoff run signoff/NAME.toml --release -j 10``, in a clean clone of commit
d375212 (which adds only the records of r011 and ``runs/signoff.csv`` to 885f245). Its
build folder was a copy of r011's, whose stages are keyed on the content of their inputs:
``make -n final-rx final-top`` in that clone listed no stage to redo.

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
     - 31 passed; frozen, rebuilt and faults not applicable
     - 16 of 16 figures within 2%

Report lines are in ``runs/signoff/chiton_rx-release.txt`` and
``runs/signoff/chiton_top-release.txt``. A release leaves out the kit's extra DRC rules
on a design of over 10,000 cells, as the configurations do.

The hand-off views are those that ``make handoff`` wrote in r011 (commit 885f245). Their
manifest is ``runs/handoff/r011-MANIFEST.txt`` and their read-back
``runs/handoff/r011-check_report.txt``: every view present and readable, both abstracts
with their pins on the stated edges and layers, the top's six VDD and six VSS TopMetal2
pins holding all twelve sign-off feed points, the merged GDS with four partitions and ten
SRAMs, three corners of Liberty at each level, and four modes of constraints at each
level. At the slow corner the top's model gives all 1,076 port figures within 0.007 ns of
the layout's own timing. At the typical and fast corners the setup figure on ``scan_en`` is
2.58 and 3.02 ns smaller in the model, because in the layout that path borrows time into
the lockup latches; the other differences that the report lists there are at most
0.003 ns.
