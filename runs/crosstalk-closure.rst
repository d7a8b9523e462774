Crosstalk closure: release 1.3
==============================

Release 1.3 closes the partition against the layout tool's crosstalk estimate
and puts spare cells into both levels for metal-only changes. The estimate is
the tool's own (``set_signoff_aim -coupling 2``). It delays late edges by the
wires that switch beside a net within its timing window, and hastens early
ones by the net's share of wire, its input slew and the gate. On ASAP7 it also
takes a factor of 1.04 on late data, because the SRAM views measure slew
between other marks than the cells. Sign-off times no crosstalk, so every
figure below marked "estimate" is the tool's, read by the project's own check
(``make check-coupling``), and not a sign-off figure.

Classes on release 1.2
----------------------

Before changing anything we read the estimate's failing endpoints on release
1.2's final databases, grouped by the unit they end in (endpoints below zero,
worst slack in ps, func mode). The probe was a session of the layout tool on
the same inputs as ``make coupling-estimate``.

.. list-table::
   :header-rows: 1

   * - level and check
     - largest groups
   * - partition, setup at SS
     - ``u_qctx`` 278 (-154.4, the context RAM's write data), ``u_hdr`` 185
       (-113.2, the template RAMs), ``u_txout`` 90 (-44.5), ``u_segbuf`` 49
       (-131.9), ``u_align`` 10 (-32.7)
   * - partition, hold at FF
     - ``u_segbuf`` 542 (-43.4, SRAM address and data), ``u_hdr`` 269
       (-33.5), ``u_qctx`` 221 (-35.0), ``u_txout`` 6 (-18.1)
   * - top, setup at SS
     - ``u_req`` 1,422 (-428.1), ``u_rpt`` 481 (-629.0), the descriptor FIFOs
       1,159 (-502.3), ``u_xbar`` 292 (-323.8), register-file write data 230
       (-127.8), partition pins 613 (``u_port3/lane_data`` -522.4,
       ``u_port3/desc_data`` -500.8), ``u_clkrst`` 5 (-270.3)
   * - top, hold at FF
     - ``u_cfg`` 280 (-83.2), the descriptor FIFOs 1,046 (-89.2),
       register-file write data 192 (-64.3), ``u_req`` 85 (-98.1),
       ``u_clkrst`` 14 (-99.6), the PLL's divider and enable pins 13 (-72.1)

By cause, the partition's misses are SRAM pins: late write data into the
context and template RAMs (weak drivers on long nets into the macros), and
early address and data into the segment buffer, where the estimate hastens
each pin's last wire and its driver's edge by 20 to 50 ps against the SRAMs'
50 ps hold. The rest are the frame output's ``tx_ready`` registers (below).
The top's setup misses follow the streams that cross the die: the request,
report and descriptor paths and the lanes across the L's inner corner into
``u_port3`` and ``u_port0``, long buses laid side by side in the band and
nets over the partitions. Its hold misses are the host and fabric inputs into
the configuration registers and the descriptor FIFOs, the register files'
write data, the reset and clock control and the PLL's control pins.

Partition
---------

Every stage of the partition now times and repairs against the estimate, from
global placement on (``hook_timing_aim`` in the layout tool's hooks, the aim
with ``-ports 0`` since the port budgets are fixed figures, not shares of the
period). The tool's crosstalk cures go by the aim, which is where the cures
that go by timing windows come from. The databases are written with the aim
taken off, so that the timing views, the hand-off and every check time as
sign-off does, and the clock tree is built against sign-off's tables.

By class:

- SRAM inputs. Repair against the estimate sizes the drivers of the late
  pins and pads the early ones. This is where the cells go: 4,630 hold cells
  against 713 in release 1.2, most of them on the segment buffer's address
  and data.
- Long nets with weak drivers. The cures cut 99 long nets with repeaters
  (``max_length*``) and size the drivers that neighbours can throw.
- ``tx_ready``. The frame output's read pointer, occupancy and send-end
  registers take ``tx_ready`` through two or three gates. Its budget counts
  from the register nearest the mean clock arrival, which sits behind a clock
  gate. The gated branch slows about twice from FF to SS and the deep ungated
  leaves of these registers only 1.4 times, so they came 28 ps behind that
  register at FF and 44 ps ahead of it at SS. Under the estimate their hold
  pads at FF cost twice their delay in setup at SS, and eleven trials missed
  one side or the other by 1 to 24 ps. Two changes close it. Each register
  gets a buffer of its own from a tree net higher up until its FF arrival is
  no later than the reference register's, within the port window (this
  gained only about 5 ps after routing, since the gated branches come sooner
  on the routes). The budget's early side moved from 10 ps before the mean
  arrival to the mean arrival itself, and the top pads the rest of
  ``tx_ready``'s hold on its side, where it had 6 to 16 ps to spare under the
  estimate in release 1.2.
- Hold margin. The estimate already brings early edges forward, so the
  flow's hold margin came down from 10 ps to 3 ps. The tool's own help warns
  that a margin for crosstalk is paid twice under the aim.

Trials on the partition, each from release 1.2's netlist at 4 threads, read on
the final database (func mode; "estimate" is the tool's estimate and "flow"
the same session without it):

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - routed cells
     - estimate setup SS / hold FF (ps)
     - flow setup SS / hold FF (ps)
   * - release 1.2
     - no estimate, cures off
     - 29,567
     - -154.4 / -43.4
     - 18.6 / 10.2
   * - xa
     - estimate from placement, cures off, hold margin 10 ps
     - 35,192
     - -46.9 / 10.3
     - -15.8 / 16.3
   * - xb
     - as xa with the cures by the aim
     - 34,687
     - -8.5 / -19.5
     - 15.1 / -2.1
   * - xc
     - as xa, hold margin 5 ps
     - 34,575
     - -15.9 / 4.6
     - 8.2 / 10.4
   * - xd
     - as xb, hold margin 5 ps
     - 33,015
     - 18.8 / -29.2
     - 41.5 / -12.5
   * - xg
     - as xd, routed hold repair may take setup
     - 33,031
     - -22.9 / 3.9
     - -2.0 / 10.3
   * - xh
     - as xg, LVT clock gates
     - 33,569
     - -6.6 / -23.9
     - 53.7 / -2.4
   * - xl
     - as xg, ``tx_ready`` registers tapped higher
     - 33,411
     - -3.6 / 4.4
     - 16.5 / 10.5
   * - xm
     - as xl, hold margin 3 ps, the tool's tree and clock-power parts off
     - 33,113
     - -13.6 / 3.0
     - 13.5 / 8.8
   * - xn
     - as xl, hold margin 3 ps, tree built without the estimate
     - 33,551
     - -0.6 / 2.7
     - 25.8 / 8.1
   * - xq
     - as xn, placement without the estimate
     - 34,162
     - -8.0 / -6.0
     - 11.9 / 9.1
   * - dev2
     - as xn with the spares (commit 25fe012)
     - 33,140
     - -10.3 / -1.6
     - 16.8 / 9.4
   * - w3
     - as dev2, ``tx_ready`` held to the mean arrival (commit 2738678)
     - 34,716
     - 17.8 / 3.0
     - 38.2 / 9.3

Every miss from xg on is in the ``tx_ready`` registers alone. The rule that
keeps the next tracks free on long late nets (``set_opt_config
-wide_late_nets 1``) gave the same layout as xd. LVT clock gates made the tree
faster but left the ``tx_ready`` window as it was. A setup margin of 3 ps in
place of 10 saved no cells. The estimate in placement spreads the registers
(651 tree buffers against 412), but placement without it took more hold
cells and missed the estimate. The last trial's cells went up by 1,576 with a
change that touched six registers' constraints: its hold cells rose from
3,038 to 4,630 on the SRAM pins, which is how far a layout moves from run to
run under the estimate. In sign-off's own timing a trial of this flow (xn's
layout) read +27.9 ps of setup, +8.3 ps of hold and 50.06 mW.

Top
---

The top still times as sign-off's tables do, with the tool's cures off, as
in release 1.2. Timed and repaired against the estimate from placement on, it
grew from about 30,500 to 40,600 routed cells and still missed the estimate by
200 ps at SS, and sign-off's own setup at the register files' write data fell
to -84 ps: the hold pads for the estimate's hastened early edges at FF cost
their delay twice at SS. Repairing only its hold against the estimate after
routing brought the worst hold from -102 to -8 ps with about 4,600 hold
buffers, and the tool took both rounds back because they cost the lanes more
setup than they won. Both are far past the top's goal of 34,500 cells.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - routed cells
     - estimate setup SS / hold FF (ps)
     - flow setup SS / hold FF (ps)
   * - release 1.2
     - no estimate, cures off
     - 30,490
     - -629.0 / -99.6
     - 19.7 / 8.8
   * - ya
     - estimate from placement, cures off, hold margin 4 ps
     - 40,849
     - -368.5 / -3.7 (flow stage figures)
     - not read
   * - yb
     - as ya with the cures by the aim
     - 40,637
     - -199.8 / 5.7
     - -84.3 / 12.2
   * - yc
     - no estimate but the cures on, hold repaired against the estimate
       after routing
     - 36,016
     - -458.5 / -79.5
     - 12.7 / 5.6
   * - yd
     - as yc with the cures off
     - 30,990
     - not read
     - 11.0 / 1.6

What the top's classes need lies in the floorplan and the budgets rather
than in repair. The lanes across the L's inner corner into ``u_port3`` are
long because of where the partitions sit. The band's long layers are about
55% full, so a spacing rule on every long bus there overflows it. The hold at
the host and fabric inputs comes from their budgets against the registers'
mean arrival. Each of these moves the outline, the partition places or the
port budgets, which this release keeps. The top's estimate is therefore a
listed miss of this release.

The write clocks of the register files now come from one branch of their
own (run record Register file write clocks). The top's hold cells fell from
1,518 to 925 with the same partition and spares, and the flow's hold at FF
went from -8.7 to +7.7 ps.

Spare cells
-----------

Both levels now carry groups of spare cells for metal-only fixes after tape-out. A group is
one row of ten RVT cells, abutted and placed FIXED and dont_touch at the end of the power
grid stage, before placement, so that every later repair, the clock tree and fill work around
them. Every input sits on the group's own tie cells and every output is open. The cells are
named ``spare_<group>_<kind>`` (for example ``spare_g012_nand2`` or ``spare_pllctl1_flop``),
so that a ``[frozen]`` table can list them with ``except = ["spare_*"]``, and ``make census``
counts them as the class ``spare`` in the power grid stage's column.

.. list-table:: Cells of one group
   :header-rows: 1

   * - kind
     - master
     - inputs
     - use
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - (outputs)
     - low tie for every input below, high tie for ``rflop``'s set and reset
   * - ``inv``
     - INVx2
     - A low
     - inverter, or the select inverter of the mux
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - low
     - also a second inverter with one input moved to a tie
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - low
     - also NOR2 or NAND2 with one input moved to a tie
   * - ``mux2``
     - AO22x1
     - low
     - 2:1 mux with ``inv`` on the select: the kit has no mux cell
   * - ``flop``
     - SDFHx1
     - CLK, D, SE, SI low
     - plain or scan flop, synchronous reset through a gate on D
   * - ``rflop``
     - DFFASRHQNx1
     - CLK, D low, SETN, RESETN high
     - flop with asynchronous reset (or set)

The flops are the masters that the design already uses. Every plain flop of the netlist is
swapped for SDFHx1 after the floorplan, so a spare SDFHx1 is the same cell as its neighbours
and can join a scan chain by a metal change; a spare DFFHQNx1 could never be scanned.
DFFASRHQNx1 is the only kit flop with an asynchronous reset that the flow allows, and the
reset synchronizers of both levels use it; no scan flop of ASAP7 has one, so it stays out
of the chains like those synchronizers.

.. list-table:: Spare cells on the release run's layouts (``make spares``, ``make census``)
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - routed cells
     - share
     - farthest register from a group
   * - partition (each of four)
     - 14
     - 140 (14 of each kind)
     - 34,716
     - 0.40%
     - 37.0 um
   * - top
     - 47 (38 on the lattice, 9 in rings)
     - 470 (47 of each kind)
     - 30,776
     - 1.53%
     - 45.8 um
   * - block
     - 103
     - 1,030
     - 169,640
     - 0.61%
     -

A group takes 1.43 um2 (5.29 x 0.27 um), so the spares add 0.07 points of
utilization to the partition, whose floorplan check read 52.89% placed with
them in the spares trial (54% with 1.5 points either way). In that trial's
power run the partition's 140 spares drew 16 nW, all leakage.

Where. The groups are placed such that every free row lies within a radius of one: 35 um in
the partition, whose registers stand about three times as dense as the top's, and 50 um at
the top. Rows are sampled every 5 um, groups go first at the points of a hexagonal lattice
of that radius where one still covers a sample, then at any sample left uncovered, each on
the free sites nearest its point, clear of taps, macros and their halos, and placement
blockages. At the top, three more groups stand in a ring of 8 um at each of three points:
beside the PLL's control pins just east of its keep-out (``spare_pll*``), beside the PLL
control in the band west of the notch's inner corner (``spare_pllctl*``) and beside the
configuration decode east of it (``spare_cfg*``). The last two points are where placement
put ``u_pllctl`` and ``u_cfg`` in release 1.2, so they are fixed offsets from the notch,
and were read again on this layout: three groups lie within 20 um of ``u_pllctl``'s
registers and eight within 20 um of ``u_cfg``'s. No spare lies in the PLL's keep-out
(``check-floorplan-top``: "PLL keep-out cells: none within 10 um of u_pll").

.. figure:: spares-top.png

   The top with each spare group marked in red: registers green, other cells grey,
   partitions, register files and the PLL outlined, the notch and the keep-out shaded.

.. figure:: spares-port.png

   The partition, marked the same way.

How a metal-only change uses a spare flop. The cell pins of ASAP7 are on M1, so a change
reworks M1 and above and leaves the cells and their places as they are.

- Clock: the CLK pin is cut from the group's low tie and joined to the nearest leaf net of
  the wanted tree (a clock buffer's output within a few um). The leaf gets one more load, so
  the change is timed again at both corners on the new extraction.
- Reset: for ``rflop``, RESETN (or SETN, for a flop that resets to 1) is cut from the high
  tie and joined to the output of that domain's reset synchronizer, as the design's own
  synchronizers are. ``flop`` takes a synchronous reset as the design's registers do, through
  the group's NOR2 or AOI21 on D.
- Scan: ``flop`` keeps SE and SI on the low tie and runs as a plain flop, or joins a chain.
  SE is then moved to the nearest net of the ``scan_en`` buffer tree, and one hop between two
  neighbouring chain flops is split: the earlier flop's QN goes to the spare's SI and the
  spare's QN to the later flop's SI. The chain grows by one flop and flips polarity, which
  ``check-scan-shift`` reads from the netlist. ``rflop`` has no scan input and stays out of
  the chains.

What the PLL control fix would use. The three open hazards of the design review are in
``u_pllctl`` and its handshake, and in the configuration decode.

- Fabric reset during the settings fetch (high): the handshake's answering side takes
  ``held_data`` again when a fabric reset clears ``acknowledge`` while a request is still
  up. A flag that the fabric reset does not clear, set by the capture and cleared when the
  request falls, stops the second capture: one ``flop`` with an OAI21 and an inverter on D,
  and a NOR2 into the capture enable, from the ``spare_pllctl*`` groups.
- Fabric reset just after a loading write (medium): the restart bookkeeping in the
  configuration decode must outlive a short fabric reset: one or two ``flop`` cells held by
  their own set and clear terms (AOI21 or OAI21 and NAND2), from the ``spare_cfg*`` groups.
- A divider of 0 (low): the fetch is refused, and the PLL control fetches again, when
  either divider is zero. The zero test of eight plus four bits takes about six NOR2, three
  NAND2 and one AOI21 into the FETCH state's condition; the three ``spare_pllctl*`` groups
  give three NOR2, three NAND2, three AOI21 and three OAI21 (each of which serves as a
  NOR2 or NAND2 with one input on a tie), and the grid groups within 20 um add the rest.

The ``spare_pll*`` groups beside the PLL's pins are there for a hold fix on the control
pins' 100 ps window (an inverter pair from NAND2 and NOR2 with one input on a tie), should
the fix move the registers that drive them.

Effect on the checks. In a trial of the spares on commit ea1f60e, whose top
still timed against the estimate, none of these refused them: the partition's
full sign-off passed every check but its goals and record, which were release
1.2's and moved by the crosstalk flow (LVS, DRC, IR, power, structure,
crossings, constrained, clocks, gatesim, equiv and rtl passed); the top's
sign-off passed structure, equiv, rtl and electrical; ``make top-equiv`` and the
partition's placed proof gave EQUIVALENT; ``check-scan-shift`` passed with the
spare scan flops counted apart (14 in the partition, 103 in the top's
netlist); the partition floorplan check read 4 chains of 2,045 and 2,046 flops
with 14 spare flops outside them; ``check-floorplan-top`` found the keep-out
empty; ``check-four-state`` and ``check-slvt`` passed; and the clock tree was
built with the same sinks as without spares, since the spare flops' clocks
stand on tie nets. The flow's own checks were taught three things for them:
the stage timing check leaves out the spare flops' clock pins where they stand
on a low tie, the scan stitch and the chain check leave ``spare_*`` flops out,
and the floorplan and scan shift checks count spare scan flops apart. The
layout tool warns at each repair that a group's low tie holds too many pins
(it serves 21 inputs) and leaves it, as dont_touch asks.

Results of the release run
--------------------------

The release run (commit dd627af, run record Release 1.3 run) reproduced
trials w3 and w7 byte for byte. Before and after, on release 1.2's and this
release's final databases (``make coupling-estimate``; ``runs/release-1.3/coupling.txt``):

.. list-table::
   :header-rows: 1

   * - level, mode
     - estimate setup SS, 1.2 / 1.3
     - estimate hold SS, 1.2 / 1.3
     - estimate hold FF, 1.2 / 1.3
   * - partition, func
     - -154.4 / +17.8 ps
     - +6.7 / +17.5 ps
     - -43.4 / +3.0 ps
   * - partition, shift
     - +7,359.1 / +7,324.4 ps
     - +10.5 / +17.5 ps
     - -43.4 / +3.0 ps
   * - top, func
     - -629.0 / -552.4 ps
     - -107.9 / -105.8 ps
     - -99.6 / -77.3 ps
   * - top, shift
     - +4,348.0 / +4,123.5 ps
     - -120.8 / -35.7 ps
     - -75.5 / -71.6 ps

``check-coupling`` read 4,828 endpoints below zero at the top in setup at SS
(func), and passed the partition in both modes.

.. list-table:: Sign-off and layout figures, release 1.2 against 1.3
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, hold at sign-off
     - +20.1, +9.1 / +40.4, +8.9 ps
     - +25.0, +8.3 / +32.0, +8.7 ps
   * - routed cells
     - 29,567 / 34,716
     - 30,490 / 30,776
   * - cell area
     - 5,267.5 / 5,683.7 um2
     - 4,823.6 / 4,886.4 um2
   * - wire length
     - 296,616 / 314,589 um
     - 636,241 / 643,105 um
   * - power at TT
     - 49.91 / 49.86 mW
     - own cells 11.89 / 11.93 mW
   * - power by component (1.3)
     - clock 2.28, sequential 4.38, combinational 1.17, SRAMs 42.04 mW;
       leakage 0.96 mW
     - clock 4.11, sequential 5.51, combinational 2.31 mW; leakage 1.22 mW
   * - SLVT share
     - 3.2% / 8.4%
     - 6.8% / 12.1%
   * - hold cells (census)
     - 4,630 in 1.3 (713 hold-named cells in 1.2)
     - 907 in 1.3 (791 in 1.2)
   * - setup buffers (census)
     - 2,790 in 1.3
     - 4,744 / 4,727

The partition's SLVT share and hold cells grew with repair against the
estimate; its power did not, since the SRAMs' 42 mW dominate it. The top's figures moved with the
partition's views, the spares and the write clocks, not with crosstalk
repair, which it does not have.


What failed or went unchecked
-----------------------------

- The top's estimate misses in both modes (``check-coupling`` fails on it).
  Its failing paths were read by class but not cured.
- Each level's estimate sees only its own side of a port path: the top
  times its partitions by their views, so the partitions' own wires and
  their coupling to the top's wires over them on M7 are not in the top's
  figures.
- The estimate takes one SPEF for SS and FF, since the kit has one set of
  extraction rules.
- The partition's cell goal is missed (on the pending list with its cause).
- Run-to-run movement under the estimate is large: 1,576 cells between two
  layouts that differ in six registers' constraints.
- In the release run the top's sign-off left the partitions' power and
  current out (its run started before the partition's had ended), so the
  top's power and IR figures there, and the IR split check that reads them,
  do not stand for the chip. Release 1.2's figures with the partitions
  (1.45% and 1.75%) are the last that do.
- The spares were read at both levels in the release run as well: every
  sign-off check that the spares could touch (structure, equiv, rtl, lvs,
  drc, clocks, constrained, power, ir) passed, and the top's final netlist is
  EQUIVALENT to the RTL.
