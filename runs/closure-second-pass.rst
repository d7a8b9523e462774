Second pass: top timing closure, flat timing and forwarded clocks
==================================================================

After the top's fifth sign-off run (``runs/tso_top-first-pass.rst``) only slack was open,
on ``txN_ready`` into the partitions in both modes and on the partitions' scan inputs in
shift. The project's own checks then ran on the routed top for the first time: flat
timing, the forwarded clocks (``port_clocks``) and the floorplan check. This record
follows the runs that closed them. Each top layout was rebuilt from its placement with 8
threads (about 4 minutes) and judged by ``signoff run signoff/tso_top.toml --only
slack,electrical`` (q6 to q14 below, about 3 minutes each) before any full run. The
partition was rebuilt four times (under 2 minutes each).

The work is in commits 277eece to 0455060. The final full runs judged the layouts that
commit 0455060 builds: the same sources rebuilt in a second folder on 8 threads gave the
same final DEF at both levels.

Why ``txN_ready`` could not close at the top
--------------------------------------------

The port's budget counts from a top register at the mean clock arrival. That register's
clock path and the partition's share no pin that the timer credits, so the 5% derates
fall on both whole paths (about 850 ps at SS), and the top's tree and the partition's
scale differently between the corners. In q6 the top's setup on ``txN_ready`` stood 63 ps
below the partition's own slack at SS and its hold 46 ps below it at FF: +7 ps of setup at
SS and -24 ps of hold at FF. A delay cell costs about twice at SS what it gives at FF, so
no delay at the top met both. The partition's paths from ``tx_ready`` to its 153 port
registers ran 290 ps at SS through a buffer tree of fanout 160, with 70 ps of slack
against their 390 ps budget, so synthesis had never worked them.

The partition's ``tx_ready`` budget was raised to make it work them: at 480 ps its slack
against the old budget rose from 70 to 113 ps, at 540 ps to 153 ps, at 565 ps to 198 ps
(23 ps left against 565); at 575 ps it missed by 6 ps. At 565 ps the top's repair puts
five ``BUFx2`` on each ``txN_ready`` for hold and keeps setup.

Top runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - q6
     - the root muxes' two leaf buffers go: the core clock mux took the PLL clock on two
       pins through a ``BUFx4`` and a ``BUFx16f`` leaf, and the timer launched through one
       and captured through the other, 25 ps apart at SS with no common path credited
     - ``txN_ready`` hold -23.8 ps at FF (was -35.1), setup +7.0 ps at SS; host outputs'
       shift hold -43 ps at FF on 123 endpoints
   * - q7
     - partition ``tx_ready`` at 540 ps; test legs balanced at SS and FF together
     - func passes (``txN_ready`` setup +17.6 ps, hold +8.7 ps); shift output hold -149 ps
       on 140 host outputs: the fabric leg ran 807 ps of bare wire at SS and 716 at FF,
       which scales little between corners, against the core tree's buffers
   * - q8
     - root buffers every 90 um on each test leg (six on the fabric leg, 562 um)
     - output hold passes; the completions into the register files miss shift hold by
       20 ps at FF on 437 endpoints, since the fabric tree now sat 80 ps after the core's
   * - q9
     - the partition keeps a buffer at each port (repair had hung logic beside
       ``tx_ready``'s, which the partition's electrical check failed)
     - as q8, -29 ps on 560 endpoints
   * - q10
     - fabric leg 30 ps late instead of 80; the flow holds the host outputs 50 ps past the
       edge
     - slack passes: setup +12.5 ps, hold +6.7 ps (func), +9.1 ps (shift). Flat timing:
       ``txN_ready`` setup -14.9 ps at SS, host outputs' shift hold -33.7 ps at FF;
       forwarded clocks 95 to 114 ps early
   * - (run 6)
     - full run on q10's layout
     - stopped when the partition's views changed under it (``macros`` saw a new LEF)
   * - q11
     - partition ``tx_ready`` at 565 ps; host outputs held 90 ps
     - func passes; completions' shift hold -4.7 ps at FF. Flat: ``txN_ready`` setup
       -9.5 ps
   * - q12
     - the partition's latency read from its clock report (261 ps, where the flow had a
       constant of 235 from the first partition); forwarded clocks aligned again on the
       global routes (four or five ``BUFx2`` each)
     - slack passes (setup +13.6, hold +1.2, shift +2.8 ps); flat: completions' shift hold
       -5.4 ps; forwarded clocks within 21 ps
   * - q13
     - fabric leg 15 ps late
     - ``tx0_ready`` hold -0.5 ps at FF; flat shift hold -0.5 ps
   * - q14
     - the flow holds ``txN_ready`` and the completions 8 ps further
     - slack passes: func setup +15.9 ps at SS, hold +5.3 ps at FF, shift hold +11.8 ps.
       Flat timing passes: func setup +12.3 ps, hold +4.9 ps; shift hold +7.0 ps

Flat timing and the views
-------------------------

Flat timing (``make check-flat-timing``, both netlists with each partition's SPEF by
``-path``) and sign-off with the partitions' timing views disagree on ``txN_ready`` by
about 25 ps: flat timing takes the partitions' 31,000 registers into the mean arrival,
which comes 18 ps later there, and the partition's clock pin arrives 9 ps earlier with its
real load. The views' setup arcs equal the flat paths (-11.8 ps against -11.9 ps at SS).
Both must pass, which q14 does with 5 ps of hold in hand in the views and 5 ps flat.

Forwarded clocks
----------------

``macN_clk`` leaves the tree one level above ``u_portN/clk`` and runs down the channel and
along the frame strip. Aligned on placement estimates with M5 resistance, the ports came
95 to 114 ps before the frame registers once routed (q10, q11): the long branches route
higher and faster. The global-route stage now measures each port on the global routes and
adds delay buffers at the branch head. On the final layout the ports are 0.9 to 20.0 ps
from the frame registers at SS and FF (limit 30 ps).

Partition
---------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - growth 12% (c3600c2)
     - final, growth 10% (b04533b)
   * - core area (um2)
     - 24,429
     - 28,998
     - 28,807
   * - utilization placed / routed (project's checks)
     - 54.5% / 56.1%
     - 52.40% / 54.06%
     - 52.70% / 54.32%
   * - setup at SS, hold at FF (ps)
     - +32.7, +7.3
     - +19.2, +6.9
     - +11.2, +8.0
   * - cells routed, SLVT share
     - 33,034, 2.4%
     - 33,493, 7.3%
     - 33,487, 4.8%
   * - ``tx_ready`` budget (ps)
     - 390
     - 565
     - 565

The run on the 12% outline ran in full with ``--record`` (16 minutes, 5 threads) and ended
``SIGNOFF PASS``; an earlier run on that outline had failed only ``record``, since the
outline's figures had changed. The 12% outline then failed the placed utilization check
that CI runs (52.40% against 54% +- 1.5), so the final outline counts the logic 10%
larger; its full run (``signoff run signoff/tso_port.toml``, 19 minutes) ended ``SIGNOFF
PASS`` with ``record`` comparing its figures to the recorded ones within their bounds.

Still open
----------

The register files' read clocks are tapped no later than the core registers' mean for
their read path's setup, and so stand 46.6 ps (SS) and 53.4 ps (FF) from the mean against
the project's 42.65 ps bar on port registers (``port_clocks``). Sign-off's clocks check,
which gives macros a wider bar, passes.

Two tries on a second build folder were taken back. Delay buffers ahead of each read
clock in the tree step, sized on placement estimates, brought the read clocks within
11 ps at FF but left bank 7's 48 ps late at SS once routed, and the forwarded clock of
port 0 then left the MAC 0.2 ps short of setup. Aligning the read clocks again on the
global routes (as the forwarded clocks are) put every one within 10 ps there, but routed
bank 7's came 130 ps late at SS. The read clocks' wires are long and their estimates
poor; an alignment on the routed database, as an ECO, is the way left.

Full top runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - setup SS, hold FF func, hold FF shift (ps)
     - IR VDD, VSS
   * - 7
     - commit 0455060 (partition at 12% growth)
     - SIGNOFF PASS, 29 checks passed (figures recorded)
     - +15.9, +5.3, +11.8
     - 1.67%, 1.68%
   * - 8
     - commit b04533b (partition at 10% growth, final)
     - SIGNOFF PASS, 29 checks passed (figures recorded)
     - +18.4, +12.7, +16.1
     - 1.45%, 1.75%

Run 7's layout left the project's ``port_clocks`` check failing on the register files'
read clocks (46.6 ps at SS and 53.4 ps at FF from the mean against 42.65 ps), and CI's
placed utilization check failing on the partition (52.40%). The final layout passes both
of these (read clocks within 30.2 ps), and fails ``port_clocks`` elsewhere: ``mac1_clk``
comes 15.6 ps before port 1's frame registers at FF, within its 30 ps, but that leaves
the MAC's hold on ``tx1_ready`` 13.8 ps short once the offset is taken off the 1.8 ps of
flat hold slack. ``mac3_clk`` on the build before, aimed without the drift allowance, was
32.4 ps late at SS.

A last try on a third build folder had the flow hold ``txN_ready`` 20 ps past the edge
instead of 8. Flat hold on ``tx1_ready`` rose from 1.8 to 9.4 ps but on ``tx0_ready`` fell
from 6.5 to 5.9 ps, since the flow judges the partitions by their views, and
``port_clocks`` still failed on ``mac0_clk`` (-0.3 ps) and ``mac1_clk`` (-6.2 ps). It was
taken back.

Excerpt of run 8 (``signoff run signoff/tso_top.toml --record``, 9 threads)::

  PASS  slack        39 of 39 items passed
  PASS  ir           drop/VDD 1.4471 %, drop/VSS 1.75 %, drop/VDDA 0.00042857 %
  PASS  routing      5 of 5 items passed
  PASS  mutants      all 86.667 % (26 of 30), control 95 % (19 of 20)
  PASS  drc          3 of 3 items passed (781065 markers in 16 stock-block rules, not judged)
  SIGNOFF PASS tso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: 61,558 cells placed (21,965 at synthesis), 7,341 um2 of cells, 667 mm of
wire, 283.8 mW. The run took 61 minutes on 9 threads, DRC most of it.
