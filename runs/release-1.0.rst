Release 1.0
===========

Release 1.0 is the design as commit e2e91bd builds it. The release run cloned that commit
into an empty folder, linked an empty build folder to it and ran, with 4 threads::

    make signoff THREADS=4 SIGNOFF_ARGS=--record
    make handoff THREADS=4
    make census THREADS=4
    make excerpts EXCERPTS_DIR=...

``make signoff`` synthesized and laid out the partition, ran the sign-off command on it,
did the same for the top, and ran the project's checks (``make checks``). The sign-off
command ran with ``--record``, and its figures are the rows of ``runs/signoff.csv``. Both
final DEFs are byte for byte those of the third pass's last layout (t12 in the run record
Third pass), built earlier in another folder. The pending list was then emptied (commit
9d19b03, no design file changed), and ``signoff run --release`` judged the same build folder
at each level, from a clone of that commit; the top's, which ended last, read
``runs/signoff.csv`` as the release run had written it.

Durations
---------

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - minutes
   * - partition: synthesis to GDS and its views
     - 05:01
     - 2
   * - partition: sign-off command
     - 05:03
     - 27
   * - top: synthesis to GDS
     - 05:30
     - 5
   * - top: sign-off command
     - 05:35
     - 125
   * - project checks (``make checks``, 17 targets)
     - 07:40
     - 2
   * - hand-off views, census and excerpts
     - 07:42
     - 1

``make signoff`` took 160.7 minutes in all. The sign-off commands ran with 4 cores each;
from 05:39 the partition's ``signoff run --release`` (27 minutes) and from 06:40 the top's ran beside
the top's own run, on the same build folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``tso_port``, sign-off command
     - SIGNOFF PASS (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and
       record not applicable)
   * - ``tso_top``, sign-off command
     - SIGNOFF PASS (28 checks passed; lock, frozen, antenna, rebuilt, faults and record
       not applicable)
   * - project checks
     - 17 of 17 pass: scan shift, four-state, SLVT, floorplan of the top, IR split,
       port clocks and flat timing, and the seven bad-input twins, each failing as it
       should
   * - ``tso_port``, ``signoff run --release``
     - SIGNOFF PASS (28 checks passed, the record among them)
   * - ``tso_top``, ``signoff run --release``
     - SIGNOFF PASS (29 checks passed, the record among them, against the figures that
       the top's own run had written; 98 minutes, from 06:40 to 08:18)

The lock check had nothing to compare in the clone, which holds no copy of the locked
limits beside it; the limits that the configurations include are the locked ones, and CI
compares them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tso_port``
     - ``tso_top``
   * - setup at SS, func (ps)
     - +11.3 (``tx_ready`` to the read pointer)
     - +25.3 (``tx3_ready`` to ``u_port3``)
   * - hold at FF, func and shift (ps)
     - +9.2
     - +7.7
   * - flat timing across both levels (ps)
     -
     - func setup +16.2 at SS, hold +8.3 at FF; shift hold +8.3 at FF
   * - forwarded clocks against the frame registers (ps)
     -
     - -9.8 to +5.2; the MAC keeps 11.0 ps of setup and 19.0 ps of hold at least
   * - port registers around the mean (ps, limit 42.65 core, 50 fabric)
     - 6.9 (port skew)
     - 30.1 at SS, 24.0 at FF (core); 10.1 (fabric)
   * - static IR drop, VDD and VSS
     - 0.34%, 0.31%
     - 1.45%, 1.75%; sums 1.79% and 2.07% (limit 2.5%)
   * - cells at synthesis, as routed
     - 25,912, 32,791 (1.27 times)
     - 22,052, 33,367 (1.51 times)
   * - utilization (routed)
     - 54.22%
     - 39.11% of the L's core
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
     - 282.6 mW

The placed total is 164,531 cells (four partitions and the top) against the
specification's 108,000; at synthesis it is 125,637.

Excerpts of the run's reports are in ``runs/release/`` (written by ``make excerpts``), the
buffer census of each level in ``runs/release/census_tso_port.rpt`` and
``runs/release/census_tso_top.rpt`` (written by ``make census``), and the hand-off manifest
in ``runs/release/handoff_manifest_tso_port.txt`` and
``runs/release/handoff_manifest_tso_top.txt`` (copies of the ``MANIFEST.txt`` that
``make handoff`` wrote), with each level's Liberty set beside its sign-off timing in
``runs/release/liberty_check_*.rpt`` (written by ``scripts/liberty_check.py``).

Not run
-------

- ``make ci`` ran on a clean clone of e2e91bd and passed in 17.7 minutes; CI's own run
  on the landing is separate.
- The pictures ``runs/tso_port.png`` and ``runs/tso_top.png`` were drawn by
  ``make picture-port picture-top`` in the release folder after the run.
