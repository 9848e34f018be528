r019: release 2.0, release bars after r018
==========================================

Release 2.0 is built from the layouts of r018. Sign-off's release bars were run at both
levels with ``signoff run signoff/NAME.toml --release``, in the clean clone of commit
63fe577 right after its ``make signoff``, each into a folder of its own (``-j 4`` for the
partition, ``-j 7`` for the top, side by side with the kit's extra DRC rules on 4
threads), and they compared their figures with ``runs/signoff.csv`` as r018 wrote it.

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

Report lines are in ``runs/signoff/chiton_rx-release-r019.txt`` and
``runs/signoff/chiton_top-release-r019.txt``. The partition's run took 2,729 s, the top's
3,231 s. The hand-off views are those that ``make handoff`` wrote in r018, with the
manifest ``runs/handoff/r018-MANIFEST.txt`` and the read-back
``runs/handoff/r018-check_report.txt`` (no failure).

The kit's extra DRC rules
-------------------------

A release leaves out the kit's extra DRC rules on a design of over 10,000 cells, as the
configurations do, so they were run on their own, with the command of
``make drc-extra-top`` (the kit's ``sg13g2_maximal.drc`` deck in deep mode on 4 threads),
on a copy of the top's GDS of r018 (SHA-256 ``ddc09543...``), started as soon as the run
had written it. The partition's GDS is byte-identical to r016's, on which r017 found no
violation of the 272 rules.

.. code-block:: text

   chiton_top  272 rules, 0 violations   (8,279 s on 4 threads, summary by scripts/drc_summary.py)

The release of 2.0 from r018's layouts therefore has no violation of the kit's extra
rules at either level.

CI
--

``.ci/run`` passed in a clean clone of commit 98e06ac (r018's and r019's records on top
of 63fe577, documents only) with an empty ``HOME``, in 855 s.
