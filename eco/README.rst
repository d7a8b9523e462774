ECO patches
===========

A change to a released design can be made as an ECO on its routed top. The
frozen release's RTL, bench and cases then stay as they are in ``rtl/``,
``tb/``, ``model/`` and ``tests/``, so that ``make`` still rebuilds its
databases, and the change is a set of patches in this folder. ``make``
applies them in file-name order with ``patch -p1`` to a copy of ``rtl/``,
``tb/``, ``model/``, ``tests/`` and ``designs/`` in ``build/eco2/src``, whose
design file ``build/eco2/tso_top.json`` names the patched RTL and bench for
sign-off. The layout side is ``flow/tso_top/eco.mk`` and
``flow/tso_top/eco.tcl``, which edit release 1.2's routed top in
``build/tso_top``.

The folder holds no patch now. ECO 1's two patches were folded into the
sources for release 1.2 (Yttrialite-TSO README, section Fold of ECO 1), and
the next ECO is ECO 2 (``ECO`` in ``flow/tso_top/eco.mk``).

Adding a patch
--------------

#. Write the RTL change as ``10-NAME-rtl.patch`` and the bench, reference
   model and cases as ``20-NAME-bench.patch``, each with ``diff -u`` from the
   repository root and ``a/`` and ``b/`` prefixes. To change a later patch,
   apply the earlier ones to a copy of the repository, edit the copy and
   write the patch again. The cases under ``tests/cases/`` are written by
   ``model/make_cases.py``, so the bench patch carries both the generator's
   change and the cases that it writes.
#. Write ``signoff/tso_top-eco2.toml`` with the top's limits and settings,
   ``design`` and ``[files]`` pointed at ``build/eco2``, a ``[frozen]`` table
   on ``build/tso_top/6_final.def`` and the ECO's targets as goals, set from
   its cone report. Included files cannot override each other, so the top's
   settings first move out of ``signoff/tso_top.toml`` into a file that both
   include, as ``signoff/tso_top.common.toml`` was for ECO 1 (commit
   8f725f2, with ``signoff/tso_top-eco1.toml``).
#. Run ``make eco-source``, then ``signoff run`` with ``--only design,bench``
   on that configuration, so that the patched bench passes on the patched
   RTL.
#. Run ``make eco-compare`` and ``make eco-cones``, then the layout steps up
   to ``make signoff-eco`` and ``make eco-equiv``.
#. Point ``make signoff`` at the ECO: ``signoff-eco`` and ``eco-equiv`` in
   place of ``signoff-top`` and ``top-equiv``, ``check-frozen-rebuild`` back
   in ``CHECK_RUNS``, and the project's checks on the ECO's top
   (``CHECK_TOP_DIR``, ``CHECK_TOP_SIGNOFF`` and ``CHECK_TOP_SOURCES`` in the
   Makefile). The hand-off then reads the ECO's sign-off report.

The frozen start must be release 1.2's database as it was released.
``make check-frozen-rebuild`` holds the rebuilt files to
``runs/release-1.2.sha256``, which ``make release-sums`` writes in the
release run.

With no patch
-------------

The steps that do not need a change still run, so that the stage stays
usable between ECOs:

.. list-table::
   :header-rows: 1

   * - target
     - with no patch
   * - ``make eco-source``
     - copies the sources unchanged and says that 0 patches were applied
   * - ``make eco-synth``
     - synthesizes the copy with the top's script and settings
   * - ``make eco-compare``
     - proves the copy's synthesis equal to the top's, register by
       register, writes an empty ``build/eco2/changed.txt`` and prints
       ``changed: none``
   * - ``make eco-cones`` and every layout step after it
     - stops with ``no register changed ...: there is no cone to copy``,
       before it builds the routed top
   * - ``make signoff-eco``
     - stops first with ``signoff/tso_top-eco2.toml is missing``
   * - ``make picture-eco``
     - needs ``ECO_PICTURE_AREA`` and ``ECO_PICTURE_MARKED``, set for each ECO
