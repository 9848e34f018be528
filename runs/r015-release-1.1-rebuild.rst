r015: release 1.1 rebuilt from its commit
=========================================

Release 2.0 replaces release 1.1 on the main line, so 1.1 is rebuilt from its own commit
rather than from the current sources. ``make release-1.1`` clones the repository into
``build/release-1.1/src``, checks out commit 8de1cf2 and runs that commit's own
``make handoff`` with its build folder in ``build/release-1.1/build``. That make rebuilds
release 1.0 from commit 885f245 first, since 1.1 is a metal-only ECO of 1.0's routed top.
``make release-1.1-compare`` then compares the hand-off views with
``runs/handoff/r013-MANIFEST.txt``, each GDS by its layout hash where the bytes differ.

The run was made as a new user would make it: a clean clone of commit 657dea7 under
``/var/cache``, ``build/`` linked to an empty folder, and an environment holding only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and an empty ``HOME``. A first start
was killed ten minutes in by a command aimed at another run's fill step, and the second
start, which empties the folder first, ran to the end.

.. code-block:: text

   release 1.1: built in 2590 s
   same bytes   chiton_rx.gds
   same bytes   chiton_top.gds
   ...
   26 files compared with runs/handoff/r013-MANIFEST.txt, 0 differ

Every one of the 26 views is byte for byte the view of r013, the two GDS included, since
release 1.1 writes its GDS without dates. The whole report is
``runs/handoff/r015-release-1.1-compare.txt``. The rebuild took 43 minutes on 15 cores
beside other runs. The flow files that ``make release-1.1`` uses (``flow/base.mk``,
``scripts/release_compare.py``) are unchanged from 657dea7 to the release 2.0 commit.
