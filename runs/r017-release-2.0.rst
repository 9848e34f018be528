r017: release 2.0
=================

Release 2.0 is built from the layouts of r016. Sign-off's release bars were run at both
levels with ``signoff run signoff/NAME.toml --release``, in the clean clone of commit
aa23a76 right after its ``make signoff``, each into a folder of its own (``-j 6`` for the
partition, ``-j 8`` for the top), and they compared their figures with
``runs/signoff.csv`` as r016 wrote it.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - record against ``runs/signoff.csv``
   * - chiton_rx
     - SIGNOFF PASS
     - 30 passed; frozen, rebuilt, levels and faults not applicable
     - 15 of 15 items
   * - chiton_top
     - SIGNOFF PASS
     - 32 passed; frozen and rebuilt not applicable
     - 16 of 16 items

Report lines are in ``runs/signoff/chiton_rx-release-2.0.txt`` and
``runs/signoff/chiton_top-release-2.0.txt``. The partition's run took 2,041 s, the top's
3,964 s. The hand-off views are those that ``make handoff`` wrote in r016, with the
manifest ``runs/handoff/r016-MANIFEST.txt`` and the read-back
``runs/handoff/r016-check_report.txt`` (no failure).

The kit's extra DRC rules
-------------------------

A release leaves out the kit's extra DRC rules on a design of over 10,000 cells, as the
configurations do, so they were run on their own (``make drc-extra-rx``,
``drc-extra-top``) on the GDS that r016 built, which the working build reproduced byte for
byte (SHA-256 ``58d1228d...`` for the partition, ``82cabb8e...`` for the top).

.. code-block:: text

   chiton_rx   272 rules, 0 violations   (3,888 s on 4 threads)
   chiton_top  272 rules, 0 violations   (9,624 s on 6 threads)

The TopMetal1 fill pair that release 1.1 had at x 2250 um, y 40 um (TM1Fil.b) is gone,
since the fill now keeps its spacing across tile edges. The report of the partition's run
had landed beside its GDS rather than in the run's
folder, because the deck reads a relative report path against the input's folder. The
summary was taken from it, and ``make drc-extra-*`` now names the report by its full
path.
