Release 1.3 run
===============

Release 1.3 closes the partition against the layout tool's crosstalk estimate,
adds spare cells at both levels, builds the register files' write clocks on a
branch of their own, and checks the scan chains after the walk by leaf (run
records Crosstalk closure: release 1.3 and Register file write clocks).

Commit dd627af was cloned fresh and built with an empty build folder and 4
threads: ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` (both levels to
GDS and the sign-off command on each, as ``--release`` runs), then ``make
handoff``, ``make release-sums``, ``make excerpts``, ``make census``, the
pictures, ``make spares`` and ``make coupling-estimate``. The sign-off
command refuses ``--release`` together with ``--record`` ("write it in a run
of your own"), so ``runs/signoff.csv`` was renewed beforehand by recording
runs (``--record --only placement,routing,size,exceptions,constrained,
slack,power``) on development builds whose final DEFs the release run then
reproduced byte for byte (trials w3 for the partition and w7 for the top).

In this commit ``make signoff`` ran the partition's sign-off beside the top's
layout and sign-off. That was a mistake: the top's run reads the partition's
own finished run, for its ``levels`` check and for the four partitions'
power, and it found none when it started. ``make signoff`` ended with exit
status 2 after both verdicts, so its last two steps, ``make top-equiv`` and
``make checks``, were then run by hand on the same build. The Makefile runs
the two sign-offs one after the other again (commit ed63ba9).

Durations
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - minutes
   * - the partition to GDS and its views
     - 06:40
     - 4
   * - the partition's sign-off (``--release``)
     - 06:44
     - 35
   * - the top to GDS and its views
     - 06:44
     - 4
   * - the top's sign-off (``--release``)
     - 06:48
     - 135 (DRC 134)
   * - hand-off, sums, excerpts, census, pictures, spares, estimate
     - 09:03
     - 2
   * - ``make top-equiv`` and ``make checks``, by hand
     - 09:11
     - 4

Peak memory, sampled every 20 s over each run's process tree: the
partition's sign-off 10.8 GB, the top's 28.1 GB, both together 33.0 GB of
the machine's 47 GB.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``tso_port``, ``signoff run --release``
     - SIGNOFF FAIL: 27 checks passed, the record among them; failed: goals,
       where ``placed_cells`` is 34,716 (at most 33,000), on the pending list
       with its cause; ``--release`` allows nothing open. The other four
       goals pass: power 49.86 mW (51.9), setup +40.4 ps (+10), hold +8.9 ps
       (+5), bench_send64k
   * - ``tso_top``, ``signoff run --release``
     - SIGNOFF FAIL: 27 checks passed, DRC and LVS among them, and its seven
       goals; failed: levels ("no run of its own has judged this GDS" for
       ``tso_port``) and record (``power_mw`` 82.75 against 282.34 mW), both
       because the partition's run had not ended when the top's started
   * - top's final netlist against ``rtl/`` (``make top-equiv``)
     - EQUIVALENT, with ``scan_en`` and ``test_mode`` held at 0
   * - project checks (``make checks``)
     - 21 of 22 pass, the eleven bad-input twins among them; ``check-coupling``
       fails on the top's estimate (setup -552.4 ps at SS, 4,828 endpoints
       below zero, and hold in both modes), a listed miss
   * - ``make handoff``
     - written: both levels' Liberty checks ran to their end, and the
       hand-off's GDS and DEF of both levels, and the partition's LEF and
       Liberty, equal the files that sign-off judged
   * - ``make excerpts``
     - written after ``make checks``, ``runs/release-1.3/``

The top's power and its IR drop in this run leave the partitions out: the
top counted only its own cells, the register files and the PLL (82.75 mW,
own cells 11.93 mW). With the partition's 49.86 mW four times the total is
282.2 mW, reckoned here and not by the sign-off command.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``tso_port``
     - ``tso_top``
   * - routed cells (goal)
     - 34,716 (33,000), missed; 140 spares
     - 30,776 (34,500); 470 spares
   * - cell area
     - 5,683.7 um2 (5,267.5)
     - 4,886.4 um2 (4,823.6)
   * - wire length
     - 314,589 um (296,616)
     - 643,105 um (636,241)
   * - setup, worst over modes and corners (sign-off)
     - +40.4 ps
     - +32.0 ps
   * - hold, worst over modes and corners (sign-off)
     - +8.9 ps
     - +8.7 ps
   * - crosstalk estimate, func: setup SS, hold SS, hold FF
     - +17.8, +17.5, +3.0 ps
     - -552.4, -105.8, -77.3 ps
   * - crosstalk estimate, shift: setup SS, hold SS, hold FF
     - +7,324.4, +17.5, +3.0 ps
     - +4,123.5, -35.7, -71.6 ps
   * - power at TT on the workload (goal)
     - 49.86 mW (51.9): clock 2.28, sequential 4.38, combinational 1.17,
       SRAMs 42.04; leakage 0.96
     - own cells 11.93 mW (12.37): clock 4.11, sequential 5.51,
       combinational 2.31; leakage 1.22; with the partitions, 282.2 mW
       reckoned (293.6)
   * - static IR drop
     - 0.30%
     - 1.16% without the partitions' current (not a figure for the chip)
   * - utilization, routed
     - 54.77%
     - 39.05%
   * - buffer census (by class)
     - clock tree 560, hold 4,630 (memory inputs 359, register data 428,
       port paths 105, scan hops 213, other 3,525), setup 2,790, slew and
       length 169, port 542, spare 140
     - clock tree 867, hold 907 (partition pins 133, port paths 225,
       memory inputs 53, register data 73, scan hops 42, other 381), setup
       4,727, slew and length 215, port 1,356, spare 470
   * - mutants caught (all, control), bench_send64k
     - 96.7%, 95.0%; 4,381 cycles
     - 86.7%, 95.0%; 4,381 cycles

.. list-table:: Project checks on the same layouts
   :header-rows: 1

   * - figure
     - measured
   * - flat timing: func setup (SS), hold (FF); shift hold (FF)
     - +25.0 ps, +9.0 ps; +9.0 ps (goals +10 and +5)
   * - port registers off the mean arrival
     - core 27.1 ps at SS, 18.8 at FF (limit 42.65); fabric 4.4 and 5.4 ps
       (limit 50)
   * - forwarded clocks against the frame registers
     - -19.5 to +15.0 ps at SS, -13.8 to -1.5 ps at FF (limit 30); the MAC's
       least margin 11.2 ps at SS (input setup, port 3) and 12.8 ps at FF
       (input hold, port 2)
   * - SLVT share
     - partition 8.4%, top 12.1% (limit 28%)
   * - IR drop split
     - passes (partition 0.29%, 0.30%; top 1.13%, 1.16%), but the top's drop
       leaves the partitions' current out in this run (above), so the sums
       do not stand for the chip
   * - scan chains
     - 4 in the partition, 4 at the top, 20 in all through the block; the
       chain check of the clock tree stage passed at both levels
   * - PLL keep-out and window
     - no cell within 10 um of ``u_pll`` and no signal wire over it; the
       control window passes in both modes (``runs/release-1.3/pll_window.txt``)

The top's final DEF and the partition's are byte for byte those of trials w7
and w3, on which the flow's settings were judged, and the recording runs
read.

The whole block places 4 x 34,716 + 30,776 = 169,640 cells against
166,500 (missed). ``runs/release-1.3.sha256`` holds the sums of this build's
synthesized netlists, final DEFs, netlists and SPEF files of both levels, for
the metal-only ECO's frozen start. The figures in parentheses are release
1.2's.
