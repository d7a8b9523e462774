tso_port first pass to GDS
==========================

The partition was taken from detailed placement through the clock tree, routing, fill,
the GDS merge and its hand-off views, and then through five full sign-off runs. The first
failed three checks. After the fixes below the last ended ``SIGNOFF PASS``. Runs 1 to 3
started from commit e51a7f0 and runs 4 and 5 from f32ad74, which changed only the bench,
with the flow changes of this pass not yet committed.

What ran
--------

.. list-table::
   :header-rows: 1

   * - target
     - steps
     - time
   * - ``make cts-port``
     - clock tree, port budgets on the tree, setup and hold repair at SS and FF
     - 35 s
   * - ``make route-port``
     - global route and repair, detailed route and repair on extracted wires, fill, checks,
       extraction
     - 50 s
   * - ``make gds-port``
     - GDS merge of the final DEF with the kit's cells
     - 4 s
   * - ``make abstract-port``
     - LEF abstract, Liberty at SS, TT and FF (one session each), GDS copy
     - 20 s
   * - ``make picture-port``
     - ``runs/tso_port.png`` from the final DEF
     - 10 s
   * - ``make signoff-port``
     - every sign-off check
     - 12.5 to 17 min

Every layout stage and sign-off ran on 8 threads. ``make ci`` still passes, and ``make
check-route-bad`` shows the new routing and clock checks refusing a planted short (12
router violations) and a port register clocked 106 ps late.

.. list-table::
   :header-rows: 1

   * - run
     - change before it
     - verdict
     - setup SS (ps)
     - hold FF (ps)
   * - 1
     - none
     - FAIL: rtl, ir, mutants
     - 37.5
     - 6.3
   * - 2
     - M5 straps at 2.7 um, ``read_field`` under ``[[retimed]]``
     - OPEN: mutants
     - 25.2
     - 7.5
   * - 3
     - none (plain run, against the recorded figures)
     - OPEN: mutants
     - 25.2
     - 7.5
   * - 4
     - global routing keeps back a fifth of the tracks, not a quarter
     - OPEN: mutants
     - 32.7
     - 7.3
   * - 5
     - the partition's bench entry takes all eleven runs of the top's bench
     - PASS
     - 32.7
     - 7.3

Runs 1, 2, 4 and 5 were made with ``--record``, so ``runs/signoff.csv`` holds the figures
of run 5.

Clock tree
----------

``clk_core`` was built with LVT buffers to a 50 ps slew at the slow corner and 20 ps of
tree skew, with clock wires estimated on M5. The figures below are sign-off's, on the
extracted layout of runs 4 and 5, except the slews at SS and FF, which come from the sessions that
write the timing views.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival (ps)
     - port registers, worst from the mean (ps)
     - worst clock pin slew (ps)
   * - SS
     - 259.2
     - 3.6
     - 47.8
   * - TT
     - 189.6
     - 6.8
     - 33.0 (limit 60)
   * - FF
     - 150.9
     - 9.1
     - 28.6

The insertion delay at SS runs from 253 to 269 ps across the registers, and sign-off reads
a skew of 17 ps. All 691 port registers lie within 10 ps of the mean at every corner,
against the 42.7 ps allowed.

The SRAMs stayed on the register tree. The closing notes advise taking their clock pins
off before the tree and hanging them on it afterwards, because the builder used there put
the SRAMs on a tree of their own, far from the registers. We tried all three ways on the
same placement, before any repair:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - SRAMs from the mean at SS (ps)
     - fast-corner hold ends, at SRAMs
   * - kept on the tree
     - -1 to +1
     - 641, 131
   * - hung on the nearest leaf net
     - +17 to +55
     - 951, 309
   * - own buffer from that leaf's input net
     - +6 to +39
     - 830, 196

Our layout tool's builder gives each SRAM a leaf of its own and balances it with the
registers, so the flow keeps them on the tree. The clock report holds them to the mean
(within 8 ps at every corner after routing).

Hold repair first cost 6,040 buffers with R-flavour clock buffers and a 15 ps hold margin.
Most register-to-register paths at FF end within 15 ps of their hold, so each ps of margin
costs about 300 buffers. LVT clock buffers (insertion 350 to 290 ps before routing, which
shrinks the part of the 5% derates that hold must cover) and a 6 ps margin brought this to
3,019 buffers. Repair on the global routes added 1,075 more, and the partition ends at
33,034 cells.

Routing
-------

Global routing on M2 to M6 keeps back a quarter of each layer's tracks in the platform's
setting. With it, two gcells ended one track over that reserve, one in the face channel of
segment banks 0 and 1 and one above the frame pins, though both still had free tracks.
With a fifth kept back no gcell is over, and the congestion report stays empty:

::

   M4   503094   123973   24.64%   0 / 0 / 0
   Total   2906847   512823   17.64%   0 / 0 / 0

The detailed route was clean after six passes (2,946 violations, then 756, 324, 105, 67
and 0). Fill leaves no router violation (``drt::check_drc``: 0), and the repair on
extracted wires found nothing to do (setup 26.4 ps, hold 8.0 ps by its own extraction).

Sign-off
--------

First run:

::

   FAIL  rtl   64 of 8168 registers' next states differ from the RTL: u_hdr.rewrite_data[120] ...
   FAIL  ir    drop/VSS: 0.54571 % (at most 0.5), 3.82 mV at clkbuf_leaf_12_clk (117.342, 88.02)
   FAIL  mutants  fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL tso_port (not signed off): 24 passed; failed: mutants, rtl, ir

The ``rtl`` failure comes from naming alone. Synthesis names the bits of the header
rewriter's unpacked array ``read_field`` (16 lanes of 4 bits) by lane and bit, and the RTL
check reads it as one flat vector, leaving 14 bits on each side without a partner. Every
difference flows from those bits. Equivalence checking proves the placed netlist equal to
the RTL, so ``u_hdr.read_field`` is now listed under ``[[retimed]]``.

The drop sat in the short rows between segment bank 3 and the header RAMs, under clock
leaf buffers. Each M5 strap reaches the M2 rails through a stack of three single vias,
which holds most of the drop, and these rows had few crossings. The M5 straps now stand at
2.7 um instead of 5.4 um, which leaves M5 with 10% fewer routing tracks.

Runs 2 to 4 still missed the mutant bar, at 83% (25 of 30) with the pending row that the
item needed. The partition's bench entry then named only the workload run of the top's
bench, which reached none of the five survivors (a first dropped segment of 256 or more,
``u_segbuf.total_dropped``, the ``ST_IDLE`` test of ``u_report`` and two per-queue compares
in ``u_qctx``). With all eleven runs of the top's bench it catches 30 of 30, and the
pending row was taken out. Last run:

::

   PASS  ir       drop/VSS: 0.22886 % (at most 0.5), 1.6 mV at clkbuf_leaf_12_clk (117.342, 88.02)
   PASS  rtl      7 of 7 items passed
   PASS  mutants  all 100 % (at least 85), 30 of 30 caught; control 95 % (at least 70), 19 of 20
   SIGNOFF PASS tso_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 5
   * - setup slack, func SS (ps)
     - 37.5
     - 32.7
   * - hold slack, func FF (ps)
     - 6.3
     - 7.3
   * - IR drop, VSS (%)
     - 0.546
     - 0.229
   * - cell area (um2)
     - 5,569
     - 5,554
   * - wire length (um)
     - 293,550
     - 293,730
   * - router violations
     - 0
     - 0

Slack of runs 4 and 5, in ps (TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - output setup
     - output hold
   * - func
     - SS
     - 32.7
     - 21.4
     - 194.8
     - 121.7
   * - func
     - TT
     - 182.3
     - 15.3
     - 277.9
     - 78.8
   * - func
     - FF
     - 236.9
     - 7.3
     - 323.0
     - 53.2
   * - shift
     - SS
     - 7,388
     - 21.4
     - 7,562
     - 121.7
   * - shift
     - FF
     - 7,584
     - 7.3
     - 7,690
     - 53.2

The worst setup path at SS runs from ``u_segbuf.total_carry[0]`` to ``u_segbuf.total[27]``,
the last adder of the checksum. Sign-off counts 64.0% utilization (33,034 cells in 5,554
um2, macros 9,983 um2) against a core of 24,429 um2, which it takes from the rows. The
floorplan's own figure is 56.1% of the 27,884 um2 core outline. Power on the workload is
50.0 mW, of which the SRAMs take about 42.

Unchecked
---------

SRAM timing and power are estimates, since the fakeram views are typical only. The DRC
deck ran on 60 of the die's 300 windows. The partition's hand-off views were written but
have not yet been read by the top, and flat timing across both levels has not been run.
