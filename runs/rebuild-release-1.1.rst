Rebuild of release 1.1
======================

Once ECO 1 was folded into the sources, the current commit no longer builds
release 1.0 or 1.1, so we checked that release 1.1's commit still does. The
run cloned the repository into an empty folder, checked out commit 8f725f2,
linked an empty build folder to it and ran the layout alone, with 4 threads::

    make THREADS=4 build/eco1/6_final.gds
    make THREADS=4 check-frozen-rebuild

The first command synthesized and laid out the partition and its views,
rebuilt release 1.0's top to its routed database, and ran ECO 1 from the
patched copy's synthesis to the ECO's GDS. It ended without error in about 9
minutes (16:19 to 16:28 UTC by the build's files). The sign-off command did
not run, nor did ``make signoff``'s other steps.

Results
-------

.. list-table::
   :header-rows: 1

   * - files
     - compared with
     - result
   * - each level's ``1_synth.v``, ``6_final.def``, ``6_final.v`` and
       ``6_final.spef`` of release 1.0
     - ``runs/release-1.0.sha256`` (``make check-frozen-rebuild``)
     - 8 of 8 OK
   * - ``build/eco1/6_final.v`` and ``6_final.spef``
     - ``tso_top.v`` and ``tso_top.spef`` of the release 1.1 hand-off
       manifest (``runs/release-1.1/``)
     - equal (8b84c861..., b93f455f...)
   * - the partition's LEF and Liberty at SS, TT and FF
     - the partition's hand-off manifest of release 1.1
     - equal
   * - ``build/eco1/changed.txt``
     - ``runs/release-1.1/eco_changed.txt``
     - equal (``u_cfg.pll_load$_DFF_P_ D``)
   * - ``build/eco1/1_synth.v`` and ``6_final.def``
     - the sums that the release 1.1 run's top sign-off report recorded
     - equal (a61b36ad..., 4cd6d454...)
   * - both GDS files
     - the hand-off manifests of release 1.1
     - differ, as every stream does, because the GDS holds the date on
       which it was written

Both GDS files were then compared with those of the release 1.1 run's build
folder, with the dates of the library and of every cell (the BGNLIB and
BGNSTR records) set to zero on both sides, by a short script that is not
part of the project: each pair was equal.

Release 1.1's layout is therefore rebuilt from its commit byte for byte, but
for the dates in the GDS. Release 1.0's databases are part of the same
rebuild. The sign-off of the rebuilt layouts, the hand-off and the project's
checks were not run.
