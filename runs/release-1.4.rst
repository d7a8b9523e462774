Release 1.4 run
===============

Release 1.4 mends six faults that release 1.3's RTL had against Yttrialite-TSO
interface and Yttrialite-TSO specification, and lays both levels out again
on release 1.3's flow. Each fault has a test in the top bench that failed on
release 1.3's RTL and passes now:

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test, and what it gave on release 1.3's RTL
   * - a loss of lock with nothing outstanding replayed old descriptors and
       notices, and left tags marked completed
     - ``tso_clkrst``: the fabric halves of the crossings are cleared at the
       first edge of the hold, and the core leaves reset only once a
       two-flop chain on the core clock has answered a request raised after
       that clear
     - ``reset_ref_pll`` ends with two 1.5 us lock losses, one with every
       request answered: ``NO_SETUP`` for retired cookies, a tag reused
       while in flight, the watchdog; the reset unit bench: 29 errors
   * - the core reset could end after two or three core edges at power-up
     - the same handshake; ``core_alive`` is cleared at once by the core
       reset
     - every run checks at least four core edges in reset: all eleven runs
       from a zero start state failed (three edges), and 4 of 40 random
       start states of ``reset_min_length``; the four-state check on the
       top's synthesized netlist: ``mac0_rst_n`` unknown from 333 ns
   * - a frame stopped before its last word while reports were not taken
     - ``tso_txout``: a send's last frame waits for report room before its
       first word, and the room is kept until its last word has left
     - every run fails on ``txN_valid`` at 0 inside a frame;
       ``backpressure`` ends with ``rpt_ready`` held low while 32 queues
       each send one 1,400-byte segment: 5,246 errors ("tx_valid 0 inside a
       frame of queue 13 after 90 words")
   * - a template write to another queue left a gap inside a frame
     - ``tso_hdr`` and ``tso_intake``: a template beat for the template RAM
       that a leaving frame's header is read from waits in the intake
     - ``small_mss_rate``: templates of queues 1 to 40 written back to back
       beside a 8,000-byte send at MSS 64: ``tx_valid`` low after header
       word 1, 2 or 3 in four frames
   * - tags were not kept per port
     - ``tso_req``: every port keeps 8 tags that no other port can take, by
       a register that holds the tags in use with each port counted at 8 or
       more
     - ``review_cases``: port 1 answered at once beside three ports waiting
       40 us: port 1 sent 0 of 14 frames, ports 2 and 3 held 12 tags each;
       every request is checked against every port's 8 tags (six runs
       failed on that check alone)
   * - the ``DONE`` of a send whose last segment is dropped came before its
       earlier frames had left
     - ``tso_report`` and ``tso_txout``: the send's end enters the frame
       FIFO in the dropped segment's place and comes back as any other end
     - ``poison`` ends with the issue's send on port 2 and ``tx2_ready``
       held low inside frame 0: "DONE of cookie 31d4 on port 2 queue 3 taken
       with 1 of its frames still to leave", three times

A surviving mutant of the new logic in ``tso_hdr`` (the template's RAM bit
compared as equal, so that a template for the other RAM also waited) got a
test of its own: ``small_mss_rate`` times reports of packets that follow
templates for the other RAM, quiet and beside a leaving frame, and fails
where a report comes more than one fabric cycle later under load (21
cycles against 16 with the mutant). The partition's bench now runs
``small_mss_rate`` too.

Layouts
~~~~~~~

The flow needed three changes for the new netlists. The runs were made in
the development build folder with 4 threads, the partition at commit
eadfbb2 and the top at 8a93095 (the partition's files are the same at
both); the fresh clone below was built but not signed off.

.. list-table::
   :header-rows: 1

   * - top layout
     - change
     - result
   * - partition, eadfbb2
     - the nets from each scan chain's output cell to its port are kept
       from repair after the walk by leaf: setup or hold repair had hung a
       context-RAM load on ``scan_chain3_out``'s net, and the chain check
       failed ("chain 3 runs from 'scan_in[3]' to ''")
     - chain check passes; sign-off SIGNOFF OPEN (below)
   * - top 1, eadfbb2
     - the same at the top
     - sign-off ``electrical`` failed: chain 18's output net ran 200 um
       unbuffered, 406 ps of slew at SS against 320. Stopped
   * - top 2, 8c28eb1
     - the top's chain output nets open to repair again
     - sign-off setup +13.7 ps, hold +6.1 ps; ``check-port-clocks`` failed
       at FF (the MAC's ``tx0_ready`` hold -3.8 ps behind ``mac0_clk``,
       which landed 8.6 ps early) and flat hold at FF was 4.8 ps (goal +5)
   * - top 3, not committed
     - ``txN_ready`` held 12 ps in the flow's repair in place of 5
     - the repair put a delay cell on ``tx0_ready`` (HB3, 86.7 ps at SS):
       flow setup -22.2 ps. Not signed off
   * - top 4, not committed
     - held 8 ps
     - again a delay cell: sign-off setup -0.4 ps on ``tx0_ready``;
       ``check-port-clocks`` passed; flat setup at SS 8.3 ps
   * - top 5, 8a93095
     - held 5 ps, and one BUFx4 after the repair at each partition's
       ``tx_ready`` pin
     - sign-off setup +26.1 ps, hold +7.7 ps; ``check-port-clocks`` passes
       (the MAC's least ``txN_ready`` hold 7.2 ps at FF); flat func setup
       +15.4 ps (SS), hold +8.3 ps (FF)

Commands: ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` at eadfbb2 ran
the partition's sign-off to its end and was stopped in the top's first
sign-off; at 8a93095 ``make signoff-top THREADS=4 SIGNOFF_ARGS=--record``
(19:45 to 21:11 UTC, DRC 85 minutes), ``make top-equiv``, ``make checks``,
``make handoff``, ``make release-sums``, ``make excerpts``, ``make census``,
the pictures and ``make spares``. The bench's last test (the report
latency in ``small_mss_rate``) came after both sign-off runs had started.
With it, sign-off runs limited by ``--only`` passed: the partition's bench,
coverage and mutant groups at its commit bfef56d (30 of 30 mutants caught,
19 of 20 in control), the top's the same (27 of 30, 20 of 20), and the
partition's gate-level simulation of its 12 runs on this layout. CI
(``.ci/run`` with 4 threads) passed on a clean clone of f9cc566 in 13
minutes.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
   * - ``tso_port``
     - SIGNOFF OPEN: 27 checks pass; open: goals, where ``placed_cells`` is
       33,448 (at most 33,000), on the pending list. The other four goals
       pass: power 49.87 mW (51.9), setup +11.1 ps (+10), hold +8.4 ps (+5),
       bench_send64k
   * - ``tso_top``
     - SIGNOFF OPEN: 28 checks pass, DRC, LVS, crossings and its seven goals
       among them; open: levels, since the partition's run is OPEN
   * - top's final netlist against ``rtl/`` (``make top-equiv``)
     - EQUIVALENT, with ``scan_en`` and ``test_mode`` held at 0
   * - project checks (``make checks``)
     - 22 of 23 pass, the four-state check on the top's synthesized netlist
       and the eleven bad-input twins among them; ``check-coupling`` fails
       at both levels, a listed miss
   * - ``make handoff``, ``make excerpts``
     - written (``runs/release-1.4/``)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``tso_port``
     - ``tso_top``
   * - routed cells (goal)
     - 33,448 (33,000), missed; 140 spares (34,716)
     - 31,380 (34,500); 470 spares (30,776)
   * - cell area
     - 5,624.7 um2 (5,683.7)
     - 4,962.8 um2 (4,886.4)
   * - wire length
     - 310,989 um (314,589)
     - 639,161 um (643,105)
   * - setup, hold (sign-off, worst over modes and corners)
     - +11.1 ps, ``tx_ready`` to ``u_txout.ends_kept[1]``; +8.4 ps
     - +26.1 ps; +7.7 ps
   * - crosstalk estimate, func: setup SS, hold SS, hold FF
     - -14.4, +12.9, +2.4 ps
     - -576.4, -68.1, -70.6 ps (shift hold -107.5, -92.2)
   * - power at TT on the workload (goal)
     - 49.87 mW (51.9): clock 2.28, sequential 4.38, combinational 1.17,
       SRAMs 42.04; leakage 0.96
     - 282.0 mW (293.6), own cells 11.68 mW (12.37): clock 3.90,
       sequential 5.51, combinational 2.27; leakage 1.21
   * - static IR drop, VDD and VSS
     - 0.25%, 0.31%
     - 1.45%, 1.75%, with the partitions' current
   * - buffer census
     - clock tree 533, hold 3,415 (memory inputs 188, register data 467,
       port paths 263, scan hops 98, other 2,399), setup 3,087, slew and
       length 67, port 544, spare 140
     - clock tree 827, hold 961 (partition pins 68, port paths 181, memory
       inputs 143, register data 126, scan hops 44, other 399), setup
       4,929, slew and length 626, port 1,281, spare 470
   * - coverage (lines, branches); mutants caught (all, control)
     - 99.8%, 99.6%; 96.7%, 95.0%
     - 99.7%, 99.4%; 90.0%, 100%

.. list-table:: Project checks on the same layouts
   :header-rows: 1

   * - figure
     - measured
   * - flat timing: func setup (SS), hold (FF); shift hold (FF)
     - +15.4 ps, +8.3 ps; +8.3 ps (goals +10 and +5)
   * - port registers off the mean arrival
     - core 34.6 ps at SS, 19.2 at FF (limit 42.65); fabric 8.7 and 5.3 ps
       (limit 50)
   * - forwarded clocks against the frame registers
     - -8.0 to +7.0 ps at SS, -9.1 to -3.5 ps at FF (limit 30); the MAC's
       least margin 13.7 ps at SS (``tx1_ready`` hold) and 7.2 ps at FF
       (``tx2_ready`` hold)
   * - SLVT share
     - partition 8.8%, top 9.4% (limit 28%)
   * - IR drop split
     - passes (partition 0.25%, 0.31%; top 1.45%, 1.75%)

The whole block places 4 x 33,448 + 31,380 = 165,172 cells against 166,500.
``runs/release-1.4.sha256`` holds the sums of this build's synthesized
netlists, final DEFs, netlists and SPEF files of both levels, for the next
ECO's frozen start. The figures in parentheses are release 1.3's.

A fresh clone of 4ccedb7 with an empty build folder and 4 threads
(``make THREADS=4 gds-top``, 8 minutes) rebuilt all eight files of
``runs/release-1.4.sha256`` byte for byte (``make check-frozen-rebuild``:
eight lines OK); sign-off was not run on that clone. Neither level was run
with ``--release``, which fails on anything open. The partition's
crosstalk estimate, met in release 1.3, is missed by the new register on
``tx_ready``'s path; the layout was not run again for it.
