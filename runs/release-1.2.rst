Release 1.2 run
===============

Release 1.2 is the area recovery on release 1.1's function (run record Area
recovery: release 1.2). It had two release runs. The first, of commit
825ef34, failed two project checks and the top's power goals and stopped the
hand-off (section First release run, below). What it showed was mended on
development builds of the top (run record Area recovery: release 1.2,
section Mended after the first release run), and the second run, of commit
20603cb, is the release. Later commits change records and notes only.

Second release run
------------------

Commit 20603cb was cloned fresh and built with an empty build folder and 4
threads: ``make signoff SIGNOFF_ARGS=--record`` (both levels to GDS, the
sign-off command on each, the top's equivalence proof, ``make checks``),
then ``make release-sums``, ``make handoff``, ``make excerpts``, the pictures
and ``make census``. ``signoff run --release`` ran on each configuration
beside it, on the same build folder, each with a folder of its own. Every
step ran to its end except the top's ``--release`` run (below).

The partition's and the top's final DEFs are byte for byte those of the
development builds that the settings were judged on (the partition's that of
the first release run, the top's that of run area-K).

Durations
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - minutes
   * - ``make signoff``: the partition to GDS and its sign-off command
     - 23:31
     - 31
   * - ``make signoff``: the top to GDS
     - 00:03
     - 6
   * - ``make signoff``: the top's sign-off command
     - 00:09
     - 145
   * - ``make signoff``: ``make top-equiv`` and ``make checks``
     - 02:34
     - 2
   * - partition, ``signoff run --release``
     - 00:10
     - 31
   * - top, ``signoff run --release``
     - 00:10
     - killed after about 15
   * - ``make release-sums``, ``make handoff``, ``make excerpts``, pictures,
       ``make census``
     - 02:36
     - 1

``make signoff`` took 185 minutes (11,110 s) and ended with exit status 0.
The top's DRC alone took 145 minutes (8,690 s), its mutants 87 minutes.

The top's ``signoff run --release`` was ended by the machine's out-of-memory
killer at about 00:25, with three sign-off runs in one memory: it had passed
13 checks (power the last). It was not run again: a second run would have
ended after the time this record had to be written by, and it cannot pass
while the top's cell goal is on the pending list, since ``--release`` allows
nothing open.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``tso_port``, sign-off command
     - SIGNOFF PASS (27 checks passed, goals among them; lock, frozen,
       antenna, rebuilt, levels, faults and record not applicable)
   * - ``tso_port``, ``signoff run --release``
     - SIGNOFF PASS (28 checks passed, the record among them)
   * - ``tso_top``, sign-off command
     - SIGNOFF OPEN: 27 checks passed; open: goals, where ``placed_cells``
       is 30,490 (at most 27,500), on the pending list with its cause. The
       other six goals pass: power 282.34 mW (282.6), own power 11.89 mW
       (11.9), setup +25.0 ps (+10), hold +8.3 ps (+5), die area and
       bench_send64k
   * - ``tso_top``, ``signoff run --release``
     - killed (out of memory) after 13 checks had passed; no verdict
   * - top's final netlist against ``rtl/`` (``make top-equiv``)
     - EQUIVALENT, with ``scan_en`` and ``test_mode`` held at 0
   * - project checks (``make checks``)
     - 19 of 19 pass, the nine bad-input twins among them
   * - ``make handoff``
     - written: both levels' Liberty checks ran to their end, and the
       hand-off's GDS and DEF of both levels, and the partition's LEF and
       Liberty, equal the files that sign-off judged (9 files)
   * - ``make excerpts``
     - written, ``runs/release-1.2/``

The lock check had nothing to compare in the clone, which holds no copy of
the locked limits beside it. ``make ci`` (``.ci/run``) passed on clean
clones of bbea70e (17.9 minutes) and of 20603cb (18.4 minutes), each beside
the runs of this record, and on a clean clone of 0f4a87a, which holds these
records, in 19.4 minutes.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``tso_port``
     - ``tso_top``
   * - routed cells (goal)
     - 29,567 (29,800)
     - 30,490 (27,500), missed
   * - cell area
     - 5,267.5 um2
     - 4,823.6 um2
   * - setup, worst over modes and corners
     - +20.1 ps
     - +25.0 ps (``cpl_poison`` into a register file's write data, func,
       SS)
   * - hold, worst over modes and corners
     - +9.1 ps
     - +8.3 ps
   * - power at TT on the workload
     - 49.91 mW (49.98)
     - 282.34 mW (282.6); own cells 11.89 mW (11.9), of which clock
       4.22, sequential 5.49 and combinational 2.19 mW (first run 4.38,
       5.50, 2.30)
   * - static IR drop, VDD and VSS
     - 0.34%, 0.31%
     - 1.45%, 1.75% (sums 1.79%, 2.07%)
   * - SLVT share
     - 3.2%
     - 6.8%
   * - flat timing: func setup (SS), hold (FF); shift hold (FF)
     - \-
     - +19.7 ps, +8.8 ps; +8.8 ps
   * - port registers off the mean arrival (limit 42.65 ps)
     - \-
     - core 24.1 ps (SS), 10.3 ps (FF); fabric 31.3 ps (SS, limit 50)
   * - forwarded clocks against the frame registers
     - \-
     - -6.3 to +7.2 ps at SS, -6.5 to -2.7 ps at FF; the MAC's least
       margin 27.2 ps at SS (input hold, port 1) and 6.2 ps at FF (input
       hold, port 0)
   * - buffer census of the top (by class)
     - as the first run
     - clock tree 764, hold 791 (port paths 231, scan hops 58), setup
       4,744, slew and length 644, port 1,334
   * - scan chains
     - 4 of 2,046, 2,045, 2,046, 2,045 flops
     - 4 of 1,831, 1,830, 1,831, 1,830 at the top, 20 in all, 0 of 1,280
       bits wrong
   * - mutants, coverage
     - 29 of 30, 19 of 20; 99.79%, 99.35%
     - 26 of 30, 19 of 20; as release 1.1
   * - bench_send64k
     - 4,381 cycles
     - 4,381 cycles

The whole block places 4 x 29,567 + 30,490 = 148,758 cells against 146,700
(missed). ``runs/signoff.csv`` is this run's record. ``runs/release-1.2.sha256``
holds the sums of the release build's synthesized netlists, final DEFs,
netlists and SPEF files of both levels, for the next ECO's frozen start.
The partition is the first run's byte for byte, so its LEF is release 1.1's
file and its Liberty moved as the first run's section below gives.

First release run
-----------------

This section is the first run's record as it was written (commit ff95fbb).
Its excerpts, census, pictures, database sums and ``runs/signoff.csv`` rows
were replaced by the second run's; they stand in the repository's history at
that commit.


Release 1.2 is the area recovery on release 1.1's function (run record Area
recovery: release 1.2). The release run built commit 825ef34 from a fresh
clone with an empty build folder and 4 threads: ``make signoff
SIGNOFF_ARGS=--record``, then ``make release-sums``, ``make handoff``,
``make excerpts``, the pictures and ``make census``. ``signoff run
--release`` ran on each configuration beside it, on the same build folder,
each with a folder of its own.

The top's sign-off ended in SIGNOFF FAIL on its goals, so ``make signoff``
stopped before its last two steps. The top's equivalence proof and ``make
checks`` were then run by hand on the same build, with the same commit's
files. ``make handoff`` stopped twice at the top's Liberty check (below);
the second try ran from commit 5d55928, whose only change for the hand-off
drops the check's reported path from the completion inputs.

Durations
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - minutes
   * - ``make signoff``: the partition to GDS and its sign-off command
     - 18:03
     - 30
   * - ``make signoff``: the top to GDS and its sign-off command
     - 18:33
     - 142
   * - partition, ``signoff run --release``
     - 18:36
     - 28
   * - top, ``signoff run --release``
     - 19:05
     - 136
   * - ``make top-equiv`` and ``make checks``, by hand
     - 20:57
     - 8

``make signoff`` took 172 minutes (10,295 s) and ended with exit status 2.
The top's DRC alone took 135 minutes, beside its own ``--release`` run.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``tso_port``, sign-off command
     - SIGNOFF PASS (27 checks passed, goals among them; lock, frozen,
       antenna, rebuilt, levels, faults and record not applicable)
   * - ``tso_port``, ``signoff run --release``
     - SIGNOFF PASS (28 checks passed, the record among them)
   * - ``tso_top``, sign-off command
     - SIGNOFF FAIL: 27 checks passed, goals failed. ``placed_cells``
       31,181 (at most 27,500, on the pending list when the run began),
       ``power_mw`` 282.62 (at most 282.6) and ``own_power_mw`` 12.18 (at
       most 11.9). Setup and hold goals pass
   * - ``tso_top``, ``signoff run --release``
     - SIGNOFF FAIL: 28 checks passed, the record among them (18 of 18);
       goals failed as in the sign-off run. 136 minutes, from 19:05 to 21:21
   * - top's final netlist against ``rtl/`` (``make top-equiv``)
     - EQUIVALENT, with ``scan_en`` and ``test_mode`` held at 0
   * - project checks (``make checks``)
     - 17 of 19 pass. ``check-port-clocks`` fails (``mac3_clk``) and
       ``check-flat-timing`` fails (flat setup +1.5 ps under its +10 ps
       floor). The nine bad-input twins fail as they should
   * - ``make handoff``
     - stops at the top's Liberty check: ``no reported input path of
       clk_fabric shows its reference pin's arrival``. The check of the
       hand-off sums did not run
   * - ``make excerpts``
     - written, ``runs/release-1.2/``

The lock check had nothing to compare in the clone, which holds no copy of
the locked limits beside it. ``make ci`` passed on a clean clone of 825ef34
in 18.3 minutes (1,099.6 s, 8 threads, beside the release run), and on a
clean clone of d90e383, which holds these records, in 19.1 minutes.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``tso_port``
     - ``tso_top``
   * - routed cells (goal)
     - 29,567 (29,800)
     - 31,181 (27,500), missed
   * - setup, worst over modes and corners
     - +20.1 ps
     - +32.0 ps
   * - hold, worst over modes and corners
     - +9.1 ps
     - +8.0 ps
   * - power at TT on the workload
     - 49.91 mW (49.98)
     - 282.62 mW (282.6), missed; own cells 12.18 mW (11.9), missed
   * - static IR drop, VDD and VSS
     - 0.34%, 0.31%
     - 1.45%, 1.75% (sums 1.79%, 2.07%)
   * - SLVT share
     - 3.2%
     - 8.2%
   * - flat timing: func setup (SS), hold (FF); shift hold (FF)
     - \-
     - +1.5 ps (fails the +10 ps floor), +8.6 ps; +8.6 ps
   * - forwarded clocks against the frame registers
     - \-
     - -18.0 to +2.2 ps at SS, -20.2 to -5.3 ps at FF; MAC port 3 output
       setup -4.2 ps (SS), input hold -10.1 ps (FF), fails
   * - scan chains
     - 4 of 2,046, 2,045, 2,046, 2,045 flops
     - 4 of 1,831, 1,830, 1,831, 1,830 at the top, 20 in all, 0 of 1,280
       bits wrong
   * - mutants, coverage
     - 29 of 30, 19 of 20; 99.79%, 99.35%
     - as release 1.1
   * - bench_send64k
     - 4,381 cycles
     - 4,381 cycles

The whole block places 4 x 29,567 + 31,181 = 149,449 cells against 146,700.
``runs/signoff.csv`` is this run's record. ``runs/release-1.2.sha256`` holds
the sums of the release build's synthesized netlists, final DEFs, netlists
and SPEF files of both levels, for the next ECO's frozen start.

The partition's LEF is the same file as release 1.1's. Its Liberty moved:
the median table by 10.3 ps at SS, 6.9 ps at TT and 4.2 ps at FF, 375 tables
by more than 20 ps at SS (``scripts/liberty_compare.py`` against release
1.1's views). The top's views were not written, since ``make handoff``
stopped first.

Noticed and not traced
~~~~~~~~~~~~~~~~~~~~~~

- The timing excerpt (``runs/release-1.2/timing.txt``) read the top's func
  setup at SS as 55.2 ps, from the worst path it lists, while the top's
  sign-off figure ``setup_slack_func_SS_ns`` is 32.0 ps. The figures above
  are the report's. Traced after the run: the excerpt read only the
  register-to-register items, and 32.0 ps is an output path; mended for the
  second run.
- The same build under the same commit gave a top of 31,181 cells, as the
  development build did byte for byte (its final DEF), while small changes
  of the flow moved the top by up to 1,300 cells (run record Area recovery:
  release 1.2, section Trials).
