Yttrialite-TSO design review
============================

Before design work the plan was read against the requirements by reviewers
who had no part in it. They worked concrete cases through it and recomputed
its budgets, and reported only faults they could show with a failing case. A
second review, of the plan together with the interface, found the five rows
from mac-clock to mid-frame-reset. The last four rows are cases found on the
routed layouts after the second pass of closure. Every row gives the
failing case, its severity, the fix now in the specification or the reason
for none, and the bench run or check that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 12 30 7 30 16 5

   * - name
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - lane-occupancy
     - A 64 KB send at MSS 1,448 took 4,900 to 5,400 cycles. Each block
       waited for its status read, so it cost 5 cycles, and an 8-word credit
       pool was shorter than the 9 to 10 cycle loop, so the lane fell below
       the 96% the send needs.
     - high
     - The next block's status read overlaps the current block's words, the
       pool is 12 words, and a block shared by two segments of a queue is
       fetched once (4,096 lane words).
     - ``+test=workload``, with ``send64k_cycles`` under 4,500 and lane idle
       cycles counted
     - passes (bench at fccf739)
   * - busy-queue-stall
     - Descriptors D1 (queue 0, 64 KB), D2 (queue 0) and D3 (queue 1) on
       port 0. D2 waited in the intake for D1's 4,400 cycles with D3 behind
       it, and once port 0's FIFO filled ``desc_ready`` fell for every port.
     - high
     - The intake never waits on queue state. The host posts a queue's next
       packet only after its report, and a packet to a busy queue is dropped
       with a ``BUSY`` report.
     - ``+test=errors``, posting to a busy queue of port 0 mid-send while
       other queues and ports keep moving
     - passes (bench at fccf739)
   * - large-mss-starvation
     - With ``tx_ready`` at 2/3, free buffer space first reached the smaller
       segment's size, so queue 0 (MSS 536) always took it and queue 1
       (MSS 1,448, equal weight) never sent.
     - high
     - The scheduler picks the next queue by weight first, then waits for
       room for that queue's segment.
     - ``+test=backpressure``, ``tx_ready`` at 2/3 with MSS 536 and 1,448 at
       equal weights
     - passes (bench at fccf739)
   * - segment-shares
     - Queue 0 at weight 4 and MSS 536 and queue 1 at weight 1 and MSS 1,448
       share frame bytes 61/39, not 80/20.
     - medium
     - None. The weighted round-robin of the reference documents counts one
       transfer a turn, so shares are counted in segments, and the interface
       says so.
     - ``+test=review_cases``, segment shares against weights over whole
       rounds
     - passes (bench at fccf739)
   * - tag-hoarding
     - Port 0's head completion came 2 us late, its sequencer stalled, and
       the allocator kept giving port 0 tags until it held nearly all 128,
       which stopped port 1.
     - medium
     - A port holds at most 56 tags, which leaves each other port a
       1,448-byte segment's worth. Since tag-cap-latency the cap applies
       only while another port waits for or holds tags. Every port keeps 8
       tags that no other port can take.
     - ``+test=review_cases``, one completion on port 0 held back 2 us while
       port 1 streams, and port 1 answered at once beside ports 0, 2 and 3
       waiting 40 us for theirs (port 1 sends its 14 frames, the others
       hold 104, 8 and 8); every request checked against every port's 8
       tags in every run
     - passes (bench at 7b43a79)
   * - relock-replay
     - Lock loss or ``ref_rst_n`` reset only the core halves of the crossing
       FIFOs, and after relock they replayed 37 old descriptors and stale
       notices and requests.
     - high
     - Every cause goes through one core reset, which clears both halves of
       every crossing FIFO and is released only with lock high, no block
       outstanding and the core clock seen to run in reset after the fabric
       halves were cleared.
     - ``+test=reset_ref_pll``, ``ref_rst_n`` in mid-traffic and lock
       taken away for 1.5 us with every request answered and again with 40
       blocks outstanding, with no frame, report or request repeated; the
       reset unit bench's lock loss with an idle host
     - passes (bench at 4cd9d1b)
   * - drain-notice
     - The notice FIFO's fabric half reopened during the drain. Completions
       for old tags 3 and 17 posted notices, the reissued tags read the old
       slots, and wrong payload left with a matching checksum.
     - high
     - During the core reset completions write their slot, are counted and
       post no notice, and both halves of every crossing FIFO leave reset
       together.
     - ``+test=reset_min_length``, ``core_rst_n`` at its minimum with 40 tags
       outstanding and completions in the drain, every later frame checked
       against the model
     - passes (bench at fccf739)
   * - async-handshake-clear
     - The core reset cleared ``rdreq_valid`` in mid-cycle. The host took
       tag 9 but the issued count did not, the count ended one low, and
       tag 9 was reused.
     - high
     - Fabric handshakes change only at fabric edges, and the count is taken
       from the registered ``rdreq`` and ``cpl`` handshakes.
     - ``+test=reset_core``, ``core_rst_n`` in each phase of a fabric cycle
       while requests flow, the host's outstanding set equal to the count
     - passes (bench at fccf739)
   * - pll-control-disturbed
     - ``ref_rst_n`` reset ``u_pllctl`` asynchronously, moving the PLL's
       control pins inside their 150/100 ps window, and the core ran on until
       lock fell.
     - medium
     - ``ref_rst_n`` and a settings load reset the core first, and
       ``u_pllctl``'s outputs change only at ``ref_clk`` edges.
     - flat timing of the PLL control window in both modes,
       ``+test=reset_ref_pll`` with a settings load mid-traffic
     - passes (bench at fccf739)
   * - port-backpressure-stall
     - With ``tx0_ready`` held low and a descriptor waiting for a busy queue,
       port 0's FIFO filled and the shared input stopped, for good when the
       MSS could never fit.
     - medium
     - As busy-queue-stall, and an MSS beyond the segment buffer's bound is
       rejected with ``BAD_MSS``.
     - ``+test=backpressure``, ``tx0_ready`` low for 10,000 cycles while
       ports 1 to 3 carry traffic, and ``+test=mss_limits``
     - passes (bench at fccf739)
   * - frame-port-latency
     - Counted from the ideal edge, clock latency over a trunk of about
       1,070 um to port 3 plus clock-to-output exceeded the 483 ps that the
       340 ps budget leaves.
     - high as raised
     - None to the clocking. Port budgets count from the mean clock arrival
       at the port registers, so latency cancels. The tree keeps port
       registers near the mean, and ``txN_ready`` hold gets delay cells.
     - sign-off timing (port budgets, clocks) at both levels, flat timing
       of all four partitions
     - passes at both levels and in flat timing (release 1.0)
   * - credit-pool-short
     - By the plan's own pipeline table the credit loop was 9 cycles against
       8 words, which gave 4,902 cycles for the 64 KB send.
     - high
     - As lane-occupancy (12 words, overlapped status read).
     - ``+test=workload``
     - passes (bench at fccf739)
   * - strap-over-pll
     - At any strap pitch under 45 um a VDD strap on M8 or M9 crosses the
       45 x 45 um PLL, breaking its keep-out and risking a short to VDDA.
     - medium
     - No VDD strap crosses the PLL outline. Only VDDA and VSS do.
     - keep-out check, seen to fail once on a layout with a strap over the
       PLL
     - passes on the routed top (release 1.0); the check refuses its bad input
   * - partition-halos
     - Six 84 um RAMs as three back-to-back pairs with the 64x256 fit
       190 x 140 um only with channels and halos of about 7 um. The stock
       10 um halo does not fit.
     - note
     - The floorplan script sets the halos itself.
     - floorplan check
     - passes (floorplan check in CI)
   * - mac-clock
     - ``txN_*`` were timed to the internal core clock, which no MAC
       received, so a MAC had no edge to sample them against.
     - high
     - ``macN_clk`` beside each frame port, taken from the core tree at the
       frame-port registers' insertion delay. ``txN_*`` are constrained
       against the mean arrival at the port registers, which the edge of
       ``macN_clk`` matches.
     - MAC clock check (arrival of ``macN_clk`` against that mean at both
       corners), flat timing
     - passes at SS and FF on the routed top (release 1.0); the check refuses its
       bad input
   * - late-fabric-close
     - The core reset reached the fabric halves after the core halves.
       ``desc_ready`` stayed 1 for 2 to 3 fabric edges, and a cleared core
       write pointer could show an old report or request as new.
     - high
     - Every cause is seen first in the fabric domain. The fabric halves
       close at the next fabric edge, and only then is the core reset
       asserted. Both halves of each FIFO are cleared in the core reset,
       which ends only after the core clock has run in it, and reopen after
       the release.
     - ``+test=reset_core`` and ``+test=reset_min_length``, resets in each
       cycle of a transfer between clocks with no transfer accepted and no
       old report or request after the reset starts
     - passes (bench at fccf739)
   * - silent-lock-loss
     - Loss of lock discarded the sends in progress without a report, so
       their queues waited for ever.
     - high
     - After every core reset the top offers one ``RESET`` report and holds
       ``desc_ready`` at 0 until it is taken. The report ends every earlier
       send, and setups and templates must be written again. A descriptor to
       a queue without them is answered ``NO_SETUP``.
     - ``+test=reset_ref_pll`` with lock loss mid-traffic, ``+test=errors``
       for ``NO_SETUP``
     - passes (bench at fccf739)
   * - tag-cap-latency
     - With the 56-tag cap always on, a 64 KB send at a 400 ns tag lifetime
       took about 8,100 cycles instead of 4,500.
     - high
     - The cap applies only while another port waits for or holds tags. A
       lone port may hold up to 104, which leaves 8 for each other port, so
       a late completion on the lone port still stops no other port. The
       covered host latency is 300 ns, and the 64 KB run is made at it.
     - ``+test=workload`` at 300 ns, ``+test=review_cases`` with two ports
       sharing tags, ``+test=small_mss_rate`` ending with port 0 alone at
       exactly 104 tags
     - passes (bench at 7b43a79)
   * - mid-frame-reset
     - A core reset in the middle of a frame left the MAC with an open
       frame, and ``txN_valid`` fell asynchronously in mid-cycle.
     - high
     - ``macN_rst_n`` to each MAC, asserted with the core reset, makes the
       MAC end any open frame with an error. ``txN_valid`` takes a
       synchronous reset and falls at a core clock edge.
     - ``+test=reset_core`` and ``+test=reset_fabric``, resets mid-frame with
       the MAC model checking ``macN_rst_n`` and an edge-aligned fall of
       ``txN_valid``
     - passes (bench at fccf739)
   * - hold-repair-volume
     - The top routed with 61,558 cells on 21,965 synthesized, about 28,750
       of them hold buffers, most of them on scan hops that met hold by 10
       to 30 ps before any repair.
     - medium
     - The layout tool's hold repair pads only the ends under its margin,
       and its crosstalk cures, which no limit asks for, are off. The top's
       routed cells fell to about 33,500.
     - ``make census`` on each layout; the sign-off command's timing and
       electrical checks
     - routed cells 1.51 times synthesized at the top and 1.27 in the partition,
       above the 1.25 aimed at; both sign-offs pass (release 1.0)
   * - ready-window
     - ``tx_ready`` fanned out to 153 registers, so the top could not pad
       ``txN_ready`` for hold. The MAC's hold on ``tx1_ready`` missed by
       13.8 ps once ``mac1_clk`` came 15.6 ps early at FF.
     - high
     - The frame output holds two words and ``tx_ready`` reaches six flops.
       The partition keeps a 565 ps budget with a -10 ps minimum, and the
       top holds ``txN_ready`` 5 ps past the mean, so that a forwarded clock
       landing early or late leaves the MAC both setup and hold.
     - ``port_clocks`` at SS and FF, flat timing, ``+test=backpressure``
     - passes (release 1.0: offsets -9.8 to +5.2 ps, MAC slacks 11.0 ps and more)
   * - rebuild-margins
     - A rebuild moved the top's thin margins by several ps (forwarded clocks
       drift 9 to 29 ps from global to detailed routes), so a release run
       could fail where the records passed.
     - medium
     - Hold margins of 10 ps in the partition and 8 ps at the top in the
       flow, the read clocks and forwarded clocks aligned on the global
       routes at both corners, and the margins stated in the README.
     - the release run from a clean checkout (``make signoff``)
     - passes (release 1.0: hold +9.2 and +7.7 ps, setup +11.3 and +25.3 ps, flat
       +8.3 and +16.2 ps)
   * - figures-from-another-outline
     - The partition's recorded sign-off figures came from a run on an
       earlier outline (c3600c2), while the README cited the final run.
     - low
     - Every figure in the README and ``runs/signoff.csv`` comes from the
       release run, with its commit.
     - the sign-off command's record check on the release run
     - passes (``runs/signoff.csv`` written by the release run; the partition's
       ``--release`` run compared it)

Review of ECO 1
---------------

Release 1.1 changes the top by an ECO: a PLL_CFG write whose dividers equal
those that the PLL runs with is taken and loads nothing. Before the RTL patch
was written, the change was read against the requirements, the
specification and the interface by a reviewer who had no part in it, on the
plan to compare the written bits with the PLL control's own divider
registers and to write the PLL_CFG register on every write. The rows below
are what it found, with the bench runs of the patched bench (ECO 1's
configuration) that cover them. ``reset_ref_pll`` and ``reset_min_length``
carry the new cases, since a bench takes at most twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 7 30 16 5

   * - name
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - running-value
     - The running value written in mid-traffic on all four ports must load
       nothing. A compare against the fabric's PLL_CFG register would also
       pass here, so this case alone does not tell the two apart.
     - none
     - The write is taken, no ``RESET`` follows and every send completes.
       The interface states that a register write never waits on a port
       FIFO.
     - ``+test=reset_ref_pll`` (once and three times in a row)
     - passes
   * - reset-value-after-fabric-reset
     - The PLL runs 12/2 and a fabric reset alone returns PLL_CFG to 15/2.
       A compare against the register would then ignore a write of 15/2,
       and the PLL would go on at 12/2.
     - high
     - The write is compared with the dividers that drive the PLL, which no
       fabric reset touches, so 15/2 loads. A write of 12/2 after the fabric
       reset is ignored but still written, so a later reference reset
       fetches 12/2.
     - ``+test=reset_ref_pll``
     - passes
   * - write-during-reload
     - A second write of the new value while the first still loads. The
       reviewer expected a second load.
     - none
     - A write taken in the two cycles after a loading write is lost with
       the descriptor buffer, as in release 1.0, and ``desc_ready`` stays
       0 until the ``RESET`` report is taken, by which time the PLL runs the
       new value. The same value written then is ignored.
     - ``+test=reset_ref_pll`` (the two cycles after a load, the first
       cycle after it and mid-traffic)
     - passes
   * - host-cannot-tell
     - After a PLL_CFG write a driver cannot tell from any report whether
       it loaded, and a beat that it offers in the next two cycles is lost
       if it did. Start-up and reload write PLL_CFG every time.
     - medium
     - The interface gives the host rule: offer no beat at the two edges
       after the write at which ``desc_ready`` is 1, then read
       ``desc_ready`` (0 for a load, 1 for an ignored write). A loading
       write keeps release 1.0's behaviour, as the change asks.
     - ``+test=reset_ref_pll`` and ``+test=reset_min_length``, whose bench
       judges each write by ``desc_ready`` as the rule gives
     - passes
   * - first-cycle-after-reset
     - A write of the running value, and one of another value, in the first
       fabric cycle after each reset ends.
     - none
     - As the rule gives: after a reference reset the PLL runs the value it
       fetched, so that value is ignored.
     - ``+test=reset_ref_pll``, ``+test=reset_min_length``
     - passes
   * - minimum-length-resets
     - Resets at their minimum length just after an ignored write and inside
       a load.
     - none
     - No change to the reset sequence.
     - ``+test=reset_min_length``
     - passes
   * - divider-crossing
     - The dividers, registers on the reference clock, enter the fabric's
       compare without a synchroniser.
     - medium
     - The compare is read only while the fabric side is open, which the
       core reset sequence allows only after the PLL has fetched its
       settings, been enabled and locked, and the dividers change only while
       the PLL is held. The crossing is listed as qualified data in ECO 1's
       sign-off configuration, with the reference-to-fabric paths timed at
       1,000 ps as before, and in the specification's crossing table.
     - sign-off's crossing check on ECO 1's top
     - passes
   * - restart-lost-in-fabric-reset
     - A fabric reset of minimum length just after a loading write clears
       the restart bookkeeping, so the core may leave reset while the PLL
       control is still switching the PLL off, and a second ``RESET``
       follows after relock.
     - medium
     - None in ECO 1. The hazard is in release 1.0 and this change does not
       touch it. It is listed in the specification's known limitations.
     - not covered: the bench's generator refuses a fabric reset inside a
       load
     - open
   * - fabric-reset-during-fetch
     - A fabric reset while the PLL control fetches its settings can change
       the held word as the reference side samples it, so the PLL may take
       a mix of old and reset bits.
     - high
     - None in ECO 1, for the same reason. Listed in the specification's
       known limitations.
     - not covered
     - open
   * - divider-of-zero
     - A divider of 0 never locks, so ``desc_ready`` stays 0 and only a
       fabric reset followed by a reference reset recovers.
     - low
     - The interface states that both dividers must be nonzero and gives
       the recovery. No change to the RTL.
     - not covered
     - open
   * - documents-disagree
     - The interface gave a reference reset "within 20 fabric cycles" to
       close the fabric side, the specification one edge.
     - low
     - The RTL registers every reset cause at the next fabric edge. The
       interface now gives the specification's figure.
     - not covered by a run of its own
     - documents fixed

Review of the area recovery
---------------------------

Release 1.2 recovers area with no change to the RTL or the floorplan. The
plan as reviewed walks each scan chain again, leaf by leaf, once the clock
tree is built. It frees the kit's HB delay cells for hold repair alone, and
it makes ``scan_en`` a false path in the layout flow's constraints. Placement
and setup repair give slack back for area, and the port buffers stay. After
the review, ``scan_en`` became a loose bound at the top alone, slack given
back for area was tried and not kept, and output ports' nets were kept from
delay cells (run record Area recovery: release 1.2). The
targets are 29,800 routed cells in the partition and 27,500 at the top. Power
at TT must not rise, and sign-off must show at least +10 ps of setup and
+5 ps of hold at both levels, in both modes and in flat timing. Everything
else holds as in release 1.1.

The plan was read against the requirements, the specification, the
interface, the integration notes and the sign-off command's checks before
the release runs. Where a row quotes a figure, it comes from the reports and
netlists of trial T2 (chains walked by leaf and delay cells freed, both
levels routed). Some figures come from T2's rerun of the partition with the
``scan_en`` false path, which stopped at global placement. No check was run
for the review itself. The last column gives the outcome of the first
release run, of commit 825ef34, where "the release run" stands alone, and of
the second, of commit 20603cb, where it is named (run record Release 1.2
run). The partition is the same layout in both runs.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 26 15 5

   * - name
     - hazard
     - severity
     - where it shows
     - covered by
     - status
   * - scan-enable-unconstrained
     - With ``set_false_path -from scan_en`` the SE pin of every scan flop
       has no constraint left. The partition's rerun stopped at global
       placement on 8,182 unconstrained endpoints, all of them SE pins. CI
       fails on an unconstrained endpoint, and the top has about 7,300 more.
       A relaxed ``set_max_delay`` of one test period from ``scan_en``, in
       the flow's own constraints, would keep the pins constrained without
       buffering them for timing.
     - high, seen
     - the global placement stage checks (``timing setup``) and their
       ``check_setup`` report, at both levels
     - CI flow through global placement; stage checks of every later stage
     - addressed before the release run: the top bounds ``scan_en`` at 5 ns
       with no hold check, the partition keeps 1.1's constraint; every stage
       check passed in the release run, and CI passed on 825ef34
   * - chain-table-stale
     - ``check-scan-shift`` takes each chain's length and polarity from its
       own trace. Nothing holds them to the table in Yttrialite-TSO
       integration notes, section Test. A quick trace of T2's netlists gave
       the documented lengths (4 x 2,045/2,046 in the partition, 1,830/1,831
       at the top). The partition's polarities matched, but three or four of
       the top's four chains had the opposite polarity to the table.
       Polarity follows the inverters that repair adds, so it changes from
       build to build.
     - medium, seen
     - ``check-scan-shift`` report of each level against the table, and the
       hand-off that a tester reads
     - ``check-scan-shift`` with the documented chain count and lengths as
       expected values, and the table regenerated from the release run
     - the release run's scan shift check gives the same count, lengths and
       polarities as the table (integration notes, section Test); the table
       is not compared by a check
   * - chains-checked-before-walk
     - CI's floorplan and scan check reads the placed DEF from global
       placement, before the walk. Chain count, balance, the rule that no
       chain ends on a synchronizer's first stage and the buffered scan
       enable are therefore never checked on the walked chains. The final
       netlist's scan shift check does not test the synchronizer rule. In
       T2 no run ended on a first stage.
     - medium
     - the walk asks its stage for a scan check, which traces each chain
       as the stage leaves it, once its repairs are done
     - the clock tree stage's scan check at both levels
       (``STAGE.scan_chains.rpt``), ``check-scan-chains-bad``;
       ``check-scan-shift``
     - closed for release 1.3: the check fails the stage on a chain count
       other than the flow's, a chain off its own ports, a scan flop in no
       chain, lengths more than one flop or 1% apart, or a chain or a run
       before a lockup latch that ends on a first stage. The partition has
       no scan flop that is a first stage. CI's floorplan check still reads
       the placement before the walk
   * - chain-end-far-from-output
     - The walk goes from leaf to leaf and ignores where the chain's output
       cell stands. After the walk, ``scan_out[2]`` of T2's partition
       missed setup by 82.5 ps against its 300 ps band budget. Repair then
       resized 2,335 cells in its first pass, which gives back some of the
       recovered area. Ending each run at the leaf nearest the cell that
       follows it avoids this.
     - low, seen
     - first setup repair of the clock tree stage (log), and the buffer
       census
     - ``make census``; sign-off ``slack`` (setup, func, SS)
     - mended before the release run: leaves keep the old order, so runs end
       near their exit
   * - lockup-latch-hops
     - The walk keeps chain 19's two lockup latches where the first stitch
       placed them, while the run's new first and last flops can lie far
       from them. The hop from each latch into the fabric and reference
       trees is timed only in shift, at FF, against the test clock at every
       root.
     - low
     - shift hold at FF of the latch outputs; the latch count on chain 19
       in the scan trace
     - sign-off ``slack`` (hold, shift, FF); ``check-flat-timing`` shift at
       FF; ``check-scan-shift``
     - sign-off slack at the top passed in shift at FF (+8.0 ps worst); scan
       shift check passed
   * - chains-outside-equivalence
     - The RTL and bench do not change, so coverage and mutants do not move.
       Equivalence, the RTL comparison and gate simulation hold ``scan_en``
       and ``test_mode`` at 0 and leave ``scan_out`` out, so a chain that a
       walk broke or rewired passes all of them. Only the scan shift
       simulation sees the chains.
     - note
     - as stated
     - sign-off ``coverage``, ``mutants``, ``gatesim``, ``equiv``;
       ``check-scan-shift``
     - as stated; scan shift check passed at both levels
   * - flat-hold-inside-partition
     - Repair pads only the ends under the 10 ps margin, so with one delay
       cell per end the fixed ends settle just above it. T2's partition
       shows its twenty worst hold ends at FF between 8.0 and 10.9 ps.
       Flat timing can read hold inside a block 4 to 6 ps worse than the
       block alone, and each of the four copies sees different top wiring
       and clock arrival. One end of one copy below +5 ps then misses the
       target.
     - high
     - flat hold at FF, both modes, worst internal end of each of
       ``u_port0`` to ``u_port3``
     - ``check-flat-timing`` (FF, func and shift)
     - flat hold +8.6 ps at FF in both modes, through every copy's pins at
       least +10.1 ps; passes the +5 ps floor
   * - targets-not-checked
     - The sign-off ``slack`` check and ``check-flat-timing`` pass at 0 ps,
       so +10 ps of setup and +5 ps of hold are checked nowhere. Slack
       given back for area takes ends down to the flow's margin, and
       sign-off has read up to a few ps from the flow on these layouts. T2's
       top already ends at 0.6 ps of setup in the flow (``rdreq_valid``).
     - high
     - each level's setup and hold figures by mode and corner, and the flat
       figures
     - a ``[[goal]]`` on ``setup_slack_ns`` (at least 0.010) and
       ``hold_slack_ns`` (at least 0.005) at each level, and the same bars
       in ``check-flat-timing``
     - mended before the release run: goals on setup and hold at both levels,
       and floors in ``check-flat-timing``; the flat setup floor failed in
       the first release run (+1.5 ps on ``rdreq_data[28]``, a host output;
       that run's record named the reset recovery into ``u_port3`` in
       error). The second release run (20603cb) holds the host outputs
       100 ps and repairs the output ports further: flat +19.7 / +8.8 ps,
       sign-off top +25.0 / +8.3 ps, partition +20.1 / +9.1 ps
   * - ready-window-delay-cell
     - The top's hold repair put an HB3 on ``tx3_ready`` that takes 81.9 ps
       at SS for about 40 ps at FF. T2's top was left with 9.6 ps of setup
       into ``u_port3``. In release 1.0 the MAC kept 10.97 ps of setup on
       ``tx3_ready`` with ``mac3_clk`` 5.2 ps late, and the forwarded clocks
       drift 9 to 29 ps from global to detailed routes. Inside the
       partition, T2's ``tx_ready`` window is 8.0 ps of hold at FF and
       12.9 ps of setup at SS, with an HB1 in the path.
     - high, seen
     - MAC margins on ``txN_ready`` at SS, flat setup on ``tx3_ready``, the
       partition's ``tx_ready`` paths
     - ``check-port-clocks`` (SS and FF); ``check-flat-timing`` (SS);
       sign-off ``slack`` (setup, func, SS) at both levels
     - ``check-port-clocks`` failed in the first release run: ``mac3_clk``
       18.0 ps early at SS, MAC output setup -4.2 ps, input hold -10.1 ps at
       FF. Port 3 now aims 20 ps early (drift 19.5 ps measured on that
       layout); in the second release run it lands 7.2 ps late at SS and
       5.6 ps early at FF, and the MAC keeps 37.5 ps of input setup on port 3
       at SS and 17.3 ps of input hold at FF; passed
   * - host-outputs-on-delay-cells
     - The flow holds the host outputs 115 ps past the edge for shift hold
       in flat timing. Delay cells now supply that pad at twice their FF
       delay at SS, so ``rdreq_valid`` kept 0.6 ps of setup in T2. In T2, 92
       outputs of the top (``rdreq_data``, ``rpt_data``, ``desc_ready``)
       are driven straight by HB1 to HB4. An HB4 drives at most 23 fF, and
       its slew at SS passes 320 ps near 15 fF, so the top's view grows
       steeply with load at the chip.
     - high, seen
     - top setup at SS on the host outputs; the top's view at its largest
       load; the output cell of each host pin
     - sign-off ``slack`` and ``electrical`` at the top;
       ``liberty_check.rpt`` of the top's hand-off
     - mended before the release run: output ports' nets are kept from hold
       cells; the top's sign-off slack and electrical checks passed
   * - delay-cell-as-port-buffer
     - The plan keeps one buffer per port, yet in T2 the only cell on 81 of
       the partition's inputs (``desc_data``, ``lane_data``, ``desc_valid``,
       ``lane_valid``) is a delay cell. Most are hold cells placed ahead of
       the kept port buffer, and 17 are port buffers resized to HB cells.
       At the top the port buffer of ``scan_in[0]`` is now an HB1. The
       flow's own port check now accepts an HB cell. Whether the sign-off
       command counts a delay cell as the "buffer at each port that
       switches" is its own decision.
     - medium, seen
     - the cell on every port at both levels
     - sign-off ``electrical`` (ports) at both levels; the flow's port check
     - sign-off ``electrical`` passed at both levels in the release run with
       delay cells on inputs
   * - partition-view-moves-top
     - The delay cells at the partition's inputs change its timing views.
       Against the partition built with the walk alone, T2's
       ``desc_valid`` setup rose 87.6 ps
       at SS, ``desc_data`` 69.6 ps and ``lane_data`` 66 ps. At FF the hold
       arcs moved between -16 and +9.2 ps (``lane_data``), with
       ``lane_last`` at +7.9 ps. The top's hold repair at the partition pins
       and its 120 ps margin on the band follow these views, while the
       300 um lanes to ``u_port0`` and ``u_port3`` are timed flat. The top
       must be rebuilt on the new views.
     - medium
     - flat slack through each copy's input pins, setup at SS and hold at
       FF; the Liberty arcs against the partition's own sign-off
     - ``check-flat-timing`` (per-instance pin groups); top sign-off
       ``slack`` and ``levels``; ``liberty_check.rpt``
     - the top was rebuilt on release 1.2's views in the release run; its
       slack passed, and ``check-port-clocks`` failed on port 3 (row ready-
       window-delay-cell)
   * - delay-cell-slew-and-setup
     - At SS an HB4 takes 90 ps for 44 ps at FF (2.03 times, against 1.83
       for ``BUFx2``). Its output slew rises by about 21 ps per fF, against
       the 320 ps Liberty limit, and it drives at most 23 fF. T2's delay
       cells drive at most 5 fF of wire, but a later route or an ECO that
       lengthens their nets takes the slew and the setup at once.
     - medium
     - slew and capacitance at SS on delay cell outputs; setup at SS on
       paths that carry delay cells
     - sign-off ``electrical`` and ``slack`` at SS, both modes
     - sign-off ``electrical`` and ``slack`` passed at both levels
   * - delay-cell-drc
     - The platform bars every ``*xp*`` cell, so no stock ASAP7 block places
       HB cells. A rule that their layout breaks after routing would be a
       class of error beyond a stock block's. The DRC deck samples windows
       (688 of 3,440 at the top), so it may miss them. The router reported
       no violation in T2.
     - medium
     - DRC markers in windows that hold HB cells; LVS at their pins
     - sign-off ``drc``, ``lvs`` and ``routing`` at both levels
     - sign-off ``drc``, ``lvs`` and ``routing`` passed at both levels (DRC
       samples windows)
   * - scan-enable-unjudged
     - Once ``scan_en`` is a false path in the flow, its net to the SE pins
       gets slew and capacitance repair alone. Sign-off holds it constant in
       both modes, so neither its arrival nor its slew is judged anywhere.
       The timing views are written through the flow's constraints, so
       they would lose ``scan_en``'s arcs. They already time ``scan_en``,
       which sign-off holds constant. The clock gates' test enables come from
       ``test_mode`` (53 gates in the partition, 161 at the top), so the
       false path does not reach them.
     - low
     - ``scan_en`` slew and fanout at the final stage; the buffered-enable
       rule on the final DEF; ``scan_en`` pins of the views
     - flow limits report of the final stage; CI floorplan and scan check;
       ``liberty_check.rpt``
     - as stated; not judged by any check
   * - record-and-frozen
     - The recovery moves the main figures beyond the record's 2%. The
       top's recorded setup slack is 25.3 ps, so anything under 5.3 ps is
       more than 2% of its 1 ns period away, and T2's flow reads 0.6 ps. By
       the flow's figures T2's cell area is 4.5% under the record in the
       partition and 2.9% at the top. ``check-frozen-rebuild`` holds the
       rebuilt release 1.0 layouts to their sums byte for byte, so any flow
       change breaks it. ECO 1's configuration starts from a rebuilt top
       that is no longer release 1.0's. A release run that neither records
       anew nor retires or re-targets these checks fails.
     - medium, certain
     - sign-off ``record`` at both levels; ``check-frozen-rebuild``; ECO 1's
       ``frozen``
     - ``signoff run --record`` on the release run, with a run record of the
       moved figures; ``check-frozen-rebuild``
     - the release run recorded anew (``--record``); the frozen-rebuild check
       is not applicable in 1.2 and its twin passed
   * - power-with-delay-cells
     - Delay cells toggle with data on ``cpl_data``, ``desc_data`` and
       ``lane_data`` at full rate, and the walked hops change the wire on
       functional outputs, since every SI hop hangs on a flop's functional
       QN net. An HB cell takes about half the energy of a ``BUFx2`` per
       transition at TT but drives slower edges into its load. Fewer cells
       should mean less power and static drop, but it has to be measured.
     - low
     - power at TT on the workload (partition 49.98 mW, top 282.6 mW, the
       top's own cells 11.9 mW); static drop
     - sign-off ``power`` and ``ir``; ``check-ir-split``
     - partition 49.91 mW (goal met); first release run: top 282.62 mW,
       12.18 mW own (goals missed by 0.02 and 0.28 mW: the clock tree grew,
       from leaves that drove half as many registers); second release run,
       with the top's placement buffering on its own again: 282.34 mW,
       11.89 mW own (goals met); IR split passed

Release 1.3
-----------

Release 1.3 closes the layout against the layout tool's crosstalk estimate,
puts spare cells into both levels for metal-only changes, and takes up release
1.2's open items: the hold at the top's register-file write pins, the
``scan_en`` arcs of the top's timing views, and the chain checks after the
walk by leaf. Before the trial runs the plan was read against the
requirements, the sign-off configurations, the constraints, the run records
Crosstalk estimate and Release 1.2 run, the sign-off checks notes and the
layout tool's own help on the estimate and its parts, by a reviewer who had no
part in it. No check was run for the review itself, and every figure in the
hazard column comes from release 1.2's records. The last column gives what
the trials of run record Crosstalk closure: release 1.3 and the release run
of commit dd627af (run record Release 1.3 run) showed.

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 24 20

   * - name
     - hazard
     - severity
     - covered by
     - status
   * - partition-utilization
     - The floorplan check holds the partition within 1.5 points of 54%,
       and release 1.2 stands at 54.22% of its core, so only about 370 um2 of
       cells fit before 55.5%. The 3,433 cells that the 33,000 goal allows
       would take about 611 um2.
     - high
     - the partition's floorplan check at global placement, ``make census``
     - the check reads the placed partition, before the repairs that add
       cells: 52.89% with the spares in the spares trial (the 140 spares
       take 0.07 points), inside the band
   * - cells-for-hold
     - The estimate's hold misses alone could fill the cell goals: 2,215
       endpoints at FF at the top (worst -99.6 ps) against 4,010 cells of
       headroom, 1,135 in the partition against 3,433.
     - high
     - ``make census`` by class, ``placed_cells`` goals
     - seen: the partition's hold cells rose from 713 to 2,900 to 4,600,
       and its goal is missed; the top's hold under the estimate took about
       4,600 buffers and was not kept (the top times without the estimate)
   * - late-data-factor
     - The estimate's factor of 1.04 on late data comes from the SRAM views'
       slew marks but applies to every path, and took 42 to 43 ps of setup at
       SS at both levels in release 1.2, which sign-off does not charge.
     - high
     - the derated reading of ``make coupling-estimate``
     - seen: it is part of the estimate that ``check-coupling`` holds to
       0 ps; the partition meets it (+17.8 ps in the trial of 2738678)
   * - cures-one-switch
     - The tool gives one switch for its crosstalk cures. Off, it also ends
       the cures that go by timing windows; left to the estimate it brings
       back the cures that buffer every net into or over a partition.
     - high
     - top trials through global route with the cures off and by the aim,
       ``make census`` by stage
     - seen: with the estimate the cures go by it at both levels' trials; a
       top without the estimate but with the cures on took 4,750 cells at
       global route, so a level that times without the estimate keeps them
       off
   * - hold-pads-cost-setup
     - Delay cells take about twice their FF delay at SS, so padding the
       estimate's hold at FF costs setup at SS on the same ends, and where
       those are late too, neither side closes.
     - high
     - ``signoff run --only slack``, the estimate's hold and setup lists
     - seen on the partition's ``tx_ready`` registers (no window in eleven
       trials) and on the top's register-file write data (sign-off setup
       -84 ps when the top repaired against the estimate); the partition's
       ``tx_ready`` budget moved (run record Crosstalk closure)
   * - hold-margin-twice
     - The flow kept hold margins of 10 ps and 8 ps while it now times
       against the estimate, which already brings early edges forward.
     - medium
     - hold at FF in sign-off, hold cells in ``make census``
     - addressed: the partition's margin is 3 ps; the top times without the
       estimate and keeps 8 ps
   * - port-buffers-under-aim
     - Under the estimate the tool gives no buffer to ports whose outside
       the constraints give, and repairs may take such buffers out after the
       last place where the flow puts them back.
     - medium
     - the routing stage's port check, sign-off ``electrical``
     - no trial stopped on the port check; the partition's sign-off
       ``electrical`` passed in the spares trial
   * - copies-under-aim
     - Under the estimate, paths into and out of the four partition copies
       get rows of quick buffers and further hold checks.
     - medium
     - the partition-pin class of ``make census`` at the top
     - not reached: the top times without the estimate
   * - band-spacing
     - The band's long layers are about 55% full, so a rule that keeps the
       next track free fits on the two lanes each side of it but not on
       every long bus there.
     - high
     - global route overflow at the top
     - not tried at the top; on the partition the tool's rule for long late
       nets changed nothing
   * - split-estimate
     - Each level's estimate sees only its own side of a port path, and a
       lane over a partition couples with the partition's wires, which
       neither estimate sees.
     - medium
     - the record's list of what went unchecked
     - open, listed in the run record and the integration notes
   * - frame-output-margins
     - Faster drivers on the frame outputs make ``txN_*`` reach the MAC
       earlier, and the MAC kept only 6.2 ps of input hold at FF in release
       1.2.
     - high
     - ``make check-port-clocks``
     - passed on the trials of 2738678 and of the write-clock branch
   * - trees-under-aim
     - Under the estimate the tool builds trees differently, while the
       forwarded clocks' route drift and the read clocks' aim were measured
       on release 1.2's trees.
     - high
     - ``make check-port-clocks`` on two builds
     - the tree is built without the estimate (hooks); port_clocks passed on
       the trials
   * - write-clock-window
     - A write clock taken from higher in the tree scales less than the
       registers' buffers, so it can break the fabric port window or leave
       the completions short of setup.
     - high
     - ``make check-port-clocks``, sign-off slack on ``cpl_*``
     - seen: the write-clock branch (run record Register file write clocks)
       stopped two trials at global route on the fabric port window and
       left sign-off setup at -0.14 ps on ``cpl_tag[1]`` with an 85 ps lead;
       not in this release's flow
   * - spare-flops-and-scan
     - The scan swap and stitch take every plain flop, so spares placed
       before them would join the chains, and a spare of a kind without a
       scan twin could never be scanned.
     - medium
     - ``make check-scan-shift``, the clock tree stage's chain check
     - addressed: spares go in after the swap, the stitch skips them, the
       flop spares are SDFHx1 and the checks count them apart
   * - spare-clock-on-tie
     - A spare flop with its clock on a tie cell is a register without a
       clock, which CI's placement check and sign-off's ``constrained`` may
       refuse.
     - high
     - the placement stage's timing check, sign-off ``constrained``
     - passed: the stage check leaves out the spares' tied clock pins by
       name, and sign-off passed ``constrained`` and ``clocks`` on the
       partition with spares
   * - spares-and-equivalence
     - Spares are in the placed and final netlists only, so an extra
       register may fail or stall the equivalence proofs.
     - high
     - sign-off ``equiv``, ``rtl``, ``structure``, ``lvs``; ``make top-equiv``
     - passed in the spares trial and in the release run at both levels
       (EQUIVALENT, and the four sign-off checks)
   * - spares-removed
     - Repairs may resize or remove cells put in by hand, and spares with
       open outputs look like dead logic.
     - medium
     - the spare class of ``make census`` at every stage
     - addressed: FIXED and dont_touch; all 140 and 470 spares were in the
       trials' final databases
   * - own-power
     - The top's own-cell power goal leaves 0.48 mW, and cures and delay
       cells on the full-rate lanes add switching power.
     - medium
     - sign-off ``power``, ``make check-ir-split``
     - the release run: partition 49.86 mW (goal 51.9), the top's own cells
       11.93 mW (12.37); the top's run left the partitions' power and current
       out, so its IR split passed on figures that do not stand for the chip
   * - signoff-memory
     - Three sign-off runs at once ran out of memory in release 1.2, and one
       at a time the release takes six hours or more. ``--release``
       compares ``runs/signoff.csv`` and fails on moved figures unless the
       same run records them.
     - medium
     - each run's peak memory, the release record
     - seen: the sign-off command refuses ``--release`` with ``--record``, so
       the figures were recorded beforehand on the same layouts; peaks of
       10.8 GB (partition) and 28.1 GB (top), 33.0 GB together. Run side by
       side, the top's run found no partition run and failed its levels and
       record checks, so the runs go one after the other again
   * - pll-hold-ring
     - The estimate asks the PLL's ``fb_div`` for about 110 ps of hold at FF,
       so its hold cells must stand outside the 10 um ring.
     - medium
     - ``check-floorplan-top``
     - not reached: the top times without the estimate; the spares stand
       outside the keep-out (``check-floorplan-top``)
