Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (run record ECO 1), as commit 416c1a0
builds it. The release run cloned that commit into an empty folder, linked an
empty build folder to it and ran, with 4 threads::

    make signoff THREADS=4 SIGNOFF_ARGS=--record
    make handoff THREADS=4
    make excerpts THREADS=4
    make picture-eco THREADS=4

``make signoff`` synthesized and laid out the partition and ran the sign-off
command on it, rebuilt release 1.0's top from synthesis to its routed
database, ran ECO 1 on that database, ran the sign-off command on the ECO's
top (``signoff/tso_top-eco1.toml``), and ran the project's checks on the
ECO's top. The sign-off command ran with ``--record``, and its figures are the
rows of ``runs/signoff.csv``. The ECO's equivalence with the patched RTL
(``make eco-equiv``), which commit 0a63087 added to ``make signoff`` after
this run had started, ran on the same build afterwards, as did the
comparison of the timing views (``make abstract-top``, then
``scripts/liberty_compare.py``).

Durations
---------

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - minutes
   * - partition: synthesis to GDS and its views
     - 11:39
     - 2
   * - partition: sign-off command
     - 11:41
     - 26
   * - release 1.0's top: synthesis to the routed database
     - 12:07
     - 4
   * - ECO 1: synthesis of the patched RTL, comparison, cones, edit,
       repair, final stage and GDS
     - 12:07
     - 6
   * - ECO 1's top: sign-off command
     - 12:13
     - 115
   * - project checks (``make checks``, 19 targets)
     - 14:08
     - 2
   * - hand-off views, excerpts and picture
     - 14:10
     - 2

``make signoff`` took 151 minutes in all. From 12:20 the partition's
``signoff run --release`` ran beside it on the same build folder, and from
13:44 the ECO top's.

Rebuilt release 1.0
-------------------

The rebuilt partition's and top's synthesized netlists, final DEFs, netlists
and SPEF files are byte for byte those of the release 1.0 run: the
frozen-rebuild check compares their sums with ``runs/release-1.0.sha256``,
which holds the sums of the release 1.0 run's build folder, and passes. The
ECO's own results equal those of the development build of the same commit
(``6_final.def``, ``.v`` and ``.spef`` of ``build/eco1``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``tso_port``, sign-off command
     - SIGNOFF PASS (27 checks passed; lock, frozen, antenna, rebuilt,
       levels, faults and record not applicable)
   * - ``tso_top-eco1``, sign-off command
     - SIGNOFF PASS (29 checks passed, frozen, levels and goals among them;
       lock, antenna, rebuilt, faults and record not applicable)
   * - project checks
     - 19 of 19 pass: frozen rebuild, scan shift, four-state, SLVT,
       floorplan of the top, IR split, port clocks and flat timing, and the
       eight bad-input twins, each failing as it should
   * - ECO 1's final netlist against the patched RTL (synthesis tool's
       reference, equivalence checker)
     - EQUIVALENT, with ``scan_en`` and ``test_mode`` held at 0
   * - ``tso_port``, ``signoff run --release``
     - SIGNOFF PASS (28 checks passed, the record among them)
   * - ``tso_top-eco1``, ``signoff run --release``
     - SIGNOFF PASS (30 checks passed, the record among them, against the
       figures that the ECO top's own run had written; 91 minutes, from 13:44
       to 15:15)

The lock check had nothing to compare in the clone, which holds no copy of
the locked limits beside it; the limits that the configurations include are
the locked ones, and CI compares them and the frozen RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tso_port``
     - ``tso_top-eco1``
   * - setup at SS, func (ps)
     - +11.3 (``tx_ready`` to the read pointer)
     - +25.0 (``tx3_ready`` to ``u_port3``)
   * - hold at FF, func and shift (ps)
     - +9.2
     - +7.7
   * - flat timing across both levels (ps)
     -
     - func setup +16.2 at SS, hold +8.3 at FF; shift hold +8.3 at FF
   * - forwarded clocks against the frame registers (ps)
     -
     - -9.8 to +5.2; the MAC keeps 11.0 ps of setup and 19.0 ps of hold at
       least
   * - port registers around the mean (ps, limit 42.65 core, 50 fabric)
     - 6.9 (port skew)
     - 30.1 at SS, 24.0 at FF (core); 10.1 (fabric, FF)
   * - static IR drop, VDD and VSS
     - 0.34%, 0.31%
     - 1.45%, 1.75%; sums 1.79% and 2.07% (limit 2.5%)
   * - cells at synthesis, as routed
     - 25,912, 32,791
     - 21,852 (the patched RTL's synthesis), 33,434
   * - ECO: cells added, removed, resized, moved; nets rerouted
     -
     - 67, 0, 5, 0; 164 (targets at most 80, 0, 10, 0 and 200)
   * - die area (goal)
     - 30,308 um2 (30,600)
     - 340,939 um2 (344,000)
   * - SLVT share (limit 28%)
     - 2.9%
     - 7.7%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - bench coverage, lines and branches
     - 99.79%, 99.35%
     - 99.72%, 99.22%
   * - power at TT on the workload (estimate)
     - 50.0 mW
     - 282.6 mW, of it 199.9 mW for the four partitions at their own run's
       power

The worst slew of the ECO's top at SS is at a new cell's input
(``eco1_cell50/B``, 302 ps against the 320 ps limit). The placed total is
164,598 cells (four partitions and the ECO's top).

Excerpts of the run's reports are in ``runs/release-1.1/`` (written by
``make excerpts``), with the hand-off manifests
(``handoff_manifest_*.txt``), each level's Liberty set beside its sign-off
timing (``liberty_check_*.rpt``), the ECO top's timing views against release
1.0's (``liberty_compare_tso_top.rpt``), the changed register and the cone
(``eco_changed.txt``, ``eco_cones.rpt``) and the checks' summary
(``checks_summary.txt``). Release 1.0's excerpts stay in ``runs/release/``.

The GDS streamed twice
----------------------

The ECO's GDS stamp was summed before the partition's GDS copy existed. The
stamp's ``sha256sum`` failed on that file, but the failure was lost inside
the stamp's command group, so the stamp went without the file. ``make
handoff`` then found the stamp changed and streamed the GDS once more from
the same DEF, with a new date inside: the GDS that sign-off judged (SHA-256
f6f5006d...) is not the file that the hand-off carries (2d6a9c25...).
The top's ``signoff run --release`` cut the GDS into its DRC windows at
13:51, before the second stream at 14:11, and its report gives the later
file's sum, so it does not settle which file its DRC judged. ``signoff run
--only drc,lvs``, started at 14:14 on the same build, judged the hand-off's
GDS (SHA-256 2d6a9c25..., its DRC windows cut at 14:20): LVS passes (7 of 7)
and DRC passes (3 of 3, 83 minutes). Commit 185a272 makes a stamp stop on a missing input and
has both top GDS stamps wait for the partition's GDS; it came after this
run and no clean run has built it.

Not run
-------

- ``make ci`` ran on clean clones of 416c1a0 (18.3 minutes) and of 185a272
  (17.3 minutes, with 4 threads) and passed; CI's own run on the landing is separate.
- No clean ``make signoff`` ran on the commits after 416c1a0, which change
  the build's prerequisites, ``make signoff``'s list of steps and documents
  only.
