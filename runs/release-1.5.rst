Release 1.5 run
===============

Release 1.5 mends one fault that release 1.4's RTL had against Yttrialite-TSO
interface, section Frames, and lays both levels out again. The fault was in
release 1.3's RTL as well.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test, and what it gave on release 1.4's RTL
   * - a frame behind one or more dropped segments stopped for a cycle
       after its first word (two-word header behind one dropped segment,
       three-word header behind two), while ``txN_ready`` was 1
     - ``tso_txout``: a frame's first word is emitted only once the frame's
       first payload word is at the head of the payload FIFO
       (Yttrialite-TSO specification, section Frame output)
     - ``poison`` ends with two sends on port 0 at MSS 1,024 with
       ``tx0_ready`` low for 2,000 core cycles from inside frame 0: one
       segment dropped under a 28-byte IPv4 and UDP header at byte 0, two
       dropped under a 42-byte header. "tx_valid 0 inside a frame of queue
       3 after 1 words" and "... of queue 4 after 2 words"

Where the entries after a segment are dropped, the segment buffer's reader
spends a cycle on each and one starting the next segment, so that segment's
first payload word reaches the payload FIFO two or more cycles later than
behind a segment that follows directly. The frame output used to emit the
frame's first header word with that FIFO empty. From the first payload word
on, the reader stays on the segment, and its four credits cover the
four-cycle loop from a payload word taken to the next one in the FIFO, so
waiting for that one word is enough. On the new RTL the 12 top bench runs
pass in the simulator, ``small_mss_rate`` still measures 42.23 core cycles a
segment at MSS 64 on every port, and ``workload`` 4,381 cycles for the 64 KB
send, as on release 1.4's RTL. The partition's unit benches pass too.

The bench's MAC model sorts frames by the port and queue in template bytes 10
and 11; a template whose IP header starts at byte 0 carries them in bytes 12
and 13, part of the source address, and the model reads them there for a
frame that starts with an IP version.

Layouts
~~~~~~~

The runs were made with 4 threads, first in the development build folder and
from the partition's second run on in a second build folder; the layouts of
the last partition and top runs are the release. Each trial below was read
in full before the next.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - partition 1, 4f3ef9f
     - the new RTL on release 1.4's flow
     - 33,854 routed cells (33,448 in 1.4); sign-off FAIL on
       ``electrical`` alone: test_mode's repeaters and the clock gates'
       test enables reached 338 ps of slew at SS against 320, in both
       modes. The flow repaired no constant input's net in the partition.
       Every other check passed, DRC and LVS among them
   * - top 1, 4f3ef9f
     - on partition 1
     - ``check-port-clocks`` failed: bank 7's read clock came 90.5 ps before
       the core registers' mean at SS (limit 42.65). Its tap had climbed to
       the tree's root at the clock tree step, and the repair on the global
       routes had buffered the 300 um wire from the tap for slew. Flat
       shift hold at FF 2.9 ps (goal +5)
   * - top 2, not committed as such
     - on partition 1, with fdeea72's top routing: the read clocks aligned
       again after the repair on the global routes
     - ``check-port-clocks`` passed (23.3 ps off the mean); flat shift hold
       at FF still 2.9 ps on ``rdreq_data[45]``
   * - partition 2, not committed
     - test_mode's net repaired at the global routing stage with its case
       analysis lifted
     - 4 buffers on the net, but that stage's hold repair placed about 400
       more cells: 34,227. Not signed off
   * - partition 3, 55bf530
     - test_mode's net repaired after the routed timing repair of the
       detailed routing stage instead
     - the stages up to global routing identical to partition 1's, 5
       buffers in 3 nets, 33,859 cells; sign-off's slack and electrical
       groups pass (+13.1 ps, +8.2 ps)
   * - top 3, fdeea72
     - on partition 3
     - flat timing passes (shift hold at FF 8.5 ps); ``check-port-clocks``
       failed on the MAC's ``tx3_ready`` setup at SS (-1.5 ps): ``mac3_clk``
       stayed 5.6 ps late on the global routes, where the flow could only
       add delay, and came 12.4 ps after its frame registers once routed
   * - top 4, 18a4b7f
     - a late forwarded clock loses delay buffers of the clock tree step on
       the global routes, and every port aims 7 ps earlier
     - every port gained 3 buffers there and none lost one; MAC margins
       10.7 ps (SS) and 9.5 ps (FF); sign-off setup +18.1 ps, hold +8.0 ps

Commands: at 7f3faa0, ``make THREADS=4 signoff-port SIGNOFF_ARGS=--record``
(22:59 to 23:24 UTC) and then ``make THREADS=4 signoff-top SIGNOFF_ARGS=--record``
(23:24 to 00:56 UTC, DRC most of it), ``make top-equiv``, ``make checks``,
``make release-sums``, ``make excerpts``, ``make census``, the pictures and
``make handoff`` (its 9 files equal those that sign-off judged).
The partition's layout files are the same at 55bf530 and 7f3faa0 (the
commits between change the top's flow and the pending list), and the
top's at 18a4b7f and 7f3faa0 (the pending list). ``make spares`` was
not run for this release. A fresh clone of 810ffa6 (the same layout
files), with an empty build folder, an empty environment and 4 threads
(``make THREADS=4 gds-top``, 7 minutes), rebuilt all eight files of
``runs/release-1.5.sha256`` byte for byte (``make check-frozen-rebuild``:
eight lines OK); sign-off was not run on that clone. CI (``.ci/run`` with 4
threads) passed on a clean clone of b7026f4 in 12 minutes.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``tso_port``
     - SIGNOFF OPEN: 27 checks pass; open: goals, where ``placed_cells`` is
       33,859 (at most 33,000), on the pending list. The other four goals
       pass: power 50.03 mW (51.9), setup +13.1 ps (+10), hold +8.2 ps (+5),
       bench_send64k
   * - ``tso_top``
     - SIGNOFF OPEN: 28 checks pass, DRC, LVS, crossings and its seven goals
       among them; open: levels, since the partition's run is OPEN
   * - top's final netlist against ``rtl/`` (``make top-equiv``)
     - EQUIVALENT, with ``scan_en`` and ``test_mode`` held at 0
   * - project checks (``make checks``)
     - 22 of 23 pass, the eleven bad-input twins among them;
       ``check-coupling`` fails at both levels, a listed miss
   * - ``make handoff``, ``make excerpts``
     - written (``runs/release-1.5/``)

Mutants: the partition's catch 30 of 30 and 19 of 20 control ones. The
control survivor (bit 1 of ``skip_left - 1`` stuck at 0 in ``tso_align``)
skips the same number of words as the design: from 3 the count runs 3, 0,
1 in place of 3, 2, 1, and only "count is 1" ends the skip. That was
reasoned from the RTL, not proved. The top's catch 27 of 30 (survivors 11,
21 and 28) and 20 of 20; 21 and 28 are described in the run record ECO 1,
and 11 is the status arbiter's pointer kept through reset, of the kind of
that record's survivor 10. The top's RTL did not change in this release.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``tso_port``
     - ``tso_top``
   * - routed cells (goal)
     - 33,859 (33,000), missed; 140 spares (33,448)
     - 31,453 (34,500); 470 spares (31,380)
   * - cell area
     - 5,658.1 um2 (5,624.7)
     - 4,936.3 um2 (4,962.8)
   * - wire length
     - 315,051 um (310,989)
     - 636,897 um (639,161)
   * - setup, hold (sign-off, worst over modes and corners)
     - +13.1 ps, ``tx_ready`` to ``u_txout.ends_kept[1]``; +8.2 ps
     - +18.1 ps, ``tx0_ready`` to ``u_port0/tx_ready``; +8.0 ps
   * - crosstalk estimate, func: setup SS, hold SS, hold FF
     - -9.9, +17.8, +3.3 ps
     - -567.0, -97.5, -76.8 ps (shift hold -91.4, -83.6)
   * - power at TT on the workload (goal)
     - 50.03 mW (51.9): clock 2.41, sequential 4.40, combinational 1.19,
       SRAMs 42.04; leakage 0.97
     - 283.3 mW (293.6), own cells 12.34 mW (12.37): clock 4.56,
       sequential 5.50, combinational 2.28; leakage 1.22
   * - static IR drop, VDD and VSS
     - 0.27%, 0.26%
     - 1.45%, 1.76%, with the partitions' current
   * - buffer census
     - clock tree 604, hold 3,625 (memory inputs 313, register data 357,
       port paths 60, scan hops 186, other 2,709), setup 3,292, slew and
       length 140, port 542, spare 140
     - clock tree 915, hold 946 (partition pins 31, port paths 135, memory
       inputs 131, register data 152, scan hops 47, other 481), setup
       4,749, slew and length 629, port 1,344, spare 470
   * - coverage (lines, branches); mutants caught (all, control)
     - 99.8%, 99.6%; 100%, 95.0%
     - 99.7%, 99.4%; 90.0%, 100%

.. list-table:: Project checks on the same layouts
   :header-rows: 1

   * - figure
     - measured
   * - flat timing: func setup (SS), hold (FF); shift hold (FF)
     - +10.7 ps, +8.3 ps; +8.3 ps (goals +10 and +5)
   * - port registers off the mean arrival
     - core 27.7 ps at SS, 11.0 at FF (limit 42.65); fabric 8.0 and 9.7 ps
       (limit 50)
   * - forwarded clocks against the frame registers
     - -16.6 to -5.3 ps at SS, -13.2 to -1.3 ps at FF (limit 30); the MAC's
       least margin 10.7 ps at SS (``tx3_ready`` setup) and 9.5 ps at FF
       (``tx2_ready`` hold)
   * - SLVT share
     - partition 9.7%, top 13.0% (limit 28%)
   * - IR drop split
     - passes (partition 0.27%, 0.26%; top 1.45%, 1.76%)

The whole block places 4 x 33,859 + 31,453 = 166,889 cells against 166,500,
a miss (165,172 in release 1.4). ``runs/release-1.5.sha256`` holds the sums
of this build's synthesized netlists, final DEFs, netlists and SPEF files of
both levels, for the next ECO's frozen start. The figures in parentheses are
release 1.4's. Neither level was run with ``--release``, which fails on
anything open. The partition's crosstalk estimate is missed on
``tx_ready``'s path as in release 1.4 (-9.9 ps against -14.4).
