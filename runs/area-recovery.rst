Area recovery: release 1.2
==========================

Release 1.1 routed 32,791 cells in each partition and 33,434 at the top, 1.27
and 1.52 times what synthesis gave. Release 1.2 lays out the same function
(ECO 1 folded into the sources, no RTL change) with the buffers that the
layout flow added cut class by class at their cause. The floorplan, the
outline, the pins, the macro places and the constraints of sign-off do not
change; the flow's own constraints, scan, repair and placement settings do.

Each class below was read in its paths before a change was made. Trials ran
on development builds at 4 threads and were judged at the clock tree stage
or at the end of routing with ``make census``. The figures of the release
column come from the second release run, of commit 20603cb (run record
Release 1.2 run); the first release run, of 825ef34, is named where its
figures are quoted.

Scan hops
---------

The chains were stitched by place after the first global placement, before
the clock tree existed, so most hops joined flops on different leaves. At
the fast corner, before repair, 5,701 of the partition's 8,147 flop-to-flop
hops crossed leaves; their median hold slack was 11.1 ps, against 24.5 ps
for hops within one leaf, since the derates apply to the parted branches of
the two clock paths. 2,446 crossing hops were under the flow's 10 ps margin,
and 2 of the hops within a leaf.

Right after the clock tree is built, each run of flops between the chain's
fixed cells (the scan input buffer, a lockup latch, the output cell) is now
walked again leaf by leaf (``scan_reorder_by_leaf`` in ``flow/lib/scan.tcl``).
The leaves keep the order of the old serpentine, so that a run still starts
near its entry and ends near its exit, and within a leaf the nearest flop
comes next. The first version took the nearest leaf next, which left
``scan_out[2]`` 82.5 ps short of its budget. Every chain keeps its flops,
its length and its fixed cells. In the partition 386 to 560 hops now cross
leaves, at the top about 580.

The walk moved the top's chain 17 onto a first register that the test clock
reaches 91 ps after its mean at FF. The flow's constraints hold the scan
inputs 35 ps past the edge, not 10, for it: held 10 and 20 ps, sign-off read
-1.1 and +1.8 ps of shift hold there.

Hold cells
----------

The kit's dont-use list bars every ``*xp*`` cell, and so the four HB delay
cells. Hold repair had only BUFx2 and BUFx4, and a path that needed 30 to
60 ps took a chain of two to five: a completion bit into a register file's
write data took five. The need itself comes from the port budgets (an input
at 0 ps from the register nearest the mean arrival, with both clock paths
derated and no common path), the register files' 50 ps hold and the skew
between leaves. The delay cells are now freed for hold repair alone and
barred again after it, and a port's net to its own output buffer stays
untouched, so that no timing view carries a delay cell's slow edge. Sign-off's
electrical check takes a delay cell on an input as that port's buffer.

scan_en
-------

The flow leaves ``scan_en`` free of case analysis, so that the shift hops
are timed, and it timed the enable's own net to every SE pin at the core
period. At the top that built a tree of 944 small buffers for setup.
``scan_en`` moves only with the clocks stopped, and sign-off holds it by case
analysis in both modes, so the top's flow now bounds it at 5 ns with no hold
check, and its net gets slew and load repair alone. In the partition the
same bound changed nothing in the enable's tree (placement built 457 buffers
for slew either way), but the changed placement cost 107 clock buffers and
150 SRAM hold cells, so the partition keeps the old constraint.

Setup buffers at the top
------------------------

Of the top's 5,211 setup buffers, 3,592 came from timing-driven global
placement, whose own repair passes buffer on estimated wires against ideal
clocks. Their sources were the scan enable (944, above), the partitions'
output pins (814, the long nets from the partitions' top edge into the band
and the crossbar), the crossbar registers (392), and the descriptor, report
and request registers (about 700). Three attempts were made on this class:

- slack given back for area in timing-driven placement and setup repair (the
  layout tool's spend-slack setting): the top had 32,844 cells at the clock
  tree stage, no fewer, and the partition 74 fewer;
- placement without timing: 595 ps short after placement, and the tree's
  repair then added more (33,604 routed);
- timing-driven placement without its own buffering
  (``keep_resize_below_overflow 0``), so that the repair after placement
  buffers for slew and length and the repair behind the tree for setup: 1,600
  fewer cells at the tree stage (29,583 against 31,245) at the same slack.
  This one was kept for the first release run, and dropped after it (section
  Mended after the first release run): once the output ports and read clocks
  were set as they are now, the routed top had 30,506 cells without the
  placement's own buffering and 30,490 with it, and without it the clock tree
  was 125 buffers larger.

What stays is mostly the die's geometry: about 2,100 repeaters for slew and
length on nets that cross the band between the partitions, the register
files and the host ports, and 2,100 to 2,500 setup buffers on the same nets.

Port buffers
------------

Sign-off's electrical check wants a buffer at each port that switches, and
the flow gives each port one of its own at the floorplan. These stay (544
in the partition, about 1,380 at the top).

Hold at the register files' write pins
--------------------------------------

Not mended. The register files' write clocks are tapped from the fabric
tree after it is built and climb towards its root until they come 30 ps
ahead of the fabric registers' mean. Where the tree comes out shallow (its
registers' mean at 318 ps at SS in one layout, 420 in another), the far
banks' clocks stay late even at the root, and each write input then takes
hold cells: 143 in the best layout, 985 in the last development layout. A
cause that needs a change of the tree's build (a delay ahead of the
registers' subtree, behind the write clocks' taps) is left for a later
release.

Mended after the first release run
----------------------------------

The first release run (commit 825ef34) failed two project checks and the
top's power goals, and stopped the hand-off. Each was read in its reports and mended on
development builds of the top (runs area-F to area-K in ``runs/runs.csv``);
the partition did not change.

- Flat setup at SS was +1.5 ps, on ``rdreq_data[28]``, a host output (the
  first record of that run named the reset recovery into ``u_port3``, which
  has 187 ps; the check's report lists the reset group first). The flow
  holds the host outputs past the edge for shift hold, and that run's
  padding (115 ps) left 29.7 ps of flat shift hold at FF on them. Flat
  timing reads an output's reference register at its early arrival, less
  the common clock path, where sign-off reads its late arrival: 32.0 ps at
  sign-off against 1.5 ps flat on the same path. Held 100 ps (area-F) the
  path kept 11.6 ps flat, and the frame outputs of port 3 then came to
  5.5 ps flat (``tx3_data[116]``, 27.2 ps at sign-off). The flow now
  repairs the frame outputs 15 ps and the host outputs 10 ps beyond their
  budgets (``constraints/tso_top.flow.sdc``, which sign-off does not read):
  area-G kept 15.1 ps flat.
- ``mac3_clk`` landed 18 ps ahead of port 3's frame registers at SS. The
  global-route step aims it 30 ps early for a drift to the detailed routes
  measured on release 1.0's layouts; on that run's layout the drift was
  19.5 ps (3 to 21 ps on the other ports), so it aims 20 ps early. In
  area-H port 3 lands 6.7 ps after its frame registers at SS and 5.6 ps
  before them at FF.
- With those changes (area-G) one register file's read clock landed 56 ps
  after the core registers' mean at SS in flat timing, beyond the port
  registers' 42.65 ps: the read clocks aimed 15 ps after the mean, and on
  the routes they come 15 to 27 ps later than at the tree. Aimed at the
  mean (area-H) the latest lands 29.5 ps after it; aimed 5 ps after
  (area-I), 42.0 ps.
- The hand-off's Liberty check read the fabric clock's reference arrival
  and port slews only from a setup path, and sign-off's 20 listed setup
  paths at SS held no fabric input. The reference time is the mean of the
  pin's early and late arrivals, so a hold path of the same corner now
  gives it too; on the first run's build the top's check then compared all
  its arcs and the partition's report did not change.
- The timing excerpt read only the register-to-register items, so it gave
  the top's func setup at SS as 55.2 ps where sign-off's figure is 32.0 ps
  (the output path above). It now takes the worst of the register, port and
  reset checks and stops where that differs from the report's figure.
- Own power stayed over its goal (area-H: 12.08 mW against 11.9). The core
  registers' tree behind the core clock gate held 255 buffers against 147 in
  release 1.1: its leaves drove a median of 15 registers, mostly from BUFx4,
  against 30 from BUFx8, on 13.4 mm of wire against 11.2 mm, over leaves of
  9 um median span against 11 um. Leaves forced to BUFx8 (area-J, to the
  tree stage only) took the core clock's tree from 555 to 477 buffers at that
  stage but the fabric tree from 145 to 184, and were not kept. The thin
  leaves follow the placement: with the placement's own buffering passes
  back (area-K) the core registers sit closer, the leaves drive a median of
  42 registers over 17 um, the core clock's tree has 430 buffers at the tree
  stage, own power is 11.89 mW and the routed top has 30,490 cells (30,506
  in area-H). That setting went into the second release run.

Trials
------

Routed cells and the flow's worst setup and hold (ps) at the final stage;
"tree" marks a run judged and stopped at the clock tree stage. Each row
adds to the one it names.

.. list-table::
   :header-rows: 1

   * - name
     - change
     - partition cells
     - partition setup, hold
     - top cells
     - top setup, hold
   * - 1.1
     - release 1.1 (release run)
     - 32,791
     - +11.3, +9.2 (sign-off)
     - 33,434
     - +25.0, +7.7 (sign-off)
   * - R1
     - chains walked by leaf, nearest leaf next
     - 30,126
     - +11.2, +10.1
     - 33,687
     - +16.6, +8.5
   * - T1
     - R1, top placement without timing
     - -
     - -
     - 33,604
     - +6.1, +7.1
   * - T2
     - R1, hold repair with delay cells, a delay cell taken as a port's buffer
     - 29,570
     - +12.9, +10.1
     - 31,770
     - +0.6, +7.7
   * - T3
     - R1, slack given back for area
     - 30,052
     - +20.3, +7.9
     - 32,844 (tree)
     - -0.2, +8.6 (tree)
   * - T6
     - T2, scan_en bounded at both levels
     - 29,921
     - +15.9, +8.0 (sign-off +16.0, +8.0)
     - 31,245 (tree)
     - -25.1, -6.0 (tree)
   * - T7
     - T6, top placement without its own buffering
     - as T6
     - as T6
     - 30,151
     - +10.3, +7.6
   * - T8
     - T7, partition placement without its own buffering, port nets kept from hold cells, leaves in the old order
     - 29,692
     - +3.3, +10.1
     - -
     - -
   * - A
     - T7, port nets kept from hold cells, leaves in the old order
     - 30,197
     - +9.8, +3.7
     - 30,177 (tree)
     - -13.6, -13.9 (tree)
   * - B
     - A, only output ports' nets kept from hold cells
     - 30,144
     - +11.5, +6.8
     - -
     - -
   * - C
     - B, partition's scan_en as in 1.1
     - 29,567
     - +18.6, +10.2 (sign-off +20.1, +9.1)
     - 31,142
     - +6.5, +3.6 (sign-off +28.0, -1.1)
   * - D
     - C, top's scan inputs held 20 ps
     - as C
     - as C
     - 31,492
     - +6.6, +4.2 (sign-off +34.5, +1.8)
   * - E
     - C, top's scan inputs held 35 ps (release)
     - 29,567
     - as C
     - 31,181
     - +9.7, +4.0 (sign-off +32.0, +8.0)

Census by class
---------------

Buffers and inverters that the flow added, by class, in release 1.1 and in
the release 1.2 run (``make census``).

.. list-table::
   :header-rows: 1

   * - class
     - partition, 1.1
     - partition, 1.2
     - top, 1.1
     - top, 1.2
   * - clock_tree
     - 412
     - 412
     - 777
     - 764
   * - hold/memory_inputs
     - 45
     - 78
     - 164
     - 50
   * - hold/other
     - 212
     - 77
     - 652
     - 303
   * - hold/partition_pins
     - -
     - -
     - 144
     - 79
   * - hold/port_paths
     - 390
     - 67
     - 1,241
     - 231
   * - hold/register_data
     - 448
     - 375
     - 64
     - 70
   * - hold/scan_hops
     - 2,745
     - 116
     - 1,110
     - 58
   * - other
     - 47
     - 42
     - 51
     - 46
   * - port
     - 544
     - 544
     - 1,339
     - 1,334
   * - setup
     - 2,071
     - 2,007
     - 5,211
     - 4,744
   * - slew_and_length
     - 3
     - 3
     - 127
     - 644
   * - routed cells
     - 32,791
     - 29,567
     - 33,434
     - 30,490

By the stage that placed them, release 1.2's top (second release run) put
3,619 setup buffers at global placement (3,592 in 1.1), whose own buffering
passes are back in this run, 600 slew and length repeaters at the detail
placement step and the rest at the clock tree stage and behind it
(``runs/release-1.2/census_tso_top.rpt``). The first release run, without
those passes, had 2,453 setup buffers and 2,128 slew and length repeaters,
a clock tree of 877 buffers and 917 hold cells at memory inputs, 31,181
routed cells in all. The 1.1 top census is release
1.0's, which ECO 1 changed by 14 hold buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition, 1.1
     - partition, 1.2
     - top, 1.1
     - top, 1.2
   * - synthesized cells
     - 25,912
     - 25,912
     - 21,852
     - 21,840
   * - routed cells
     - 32,791
     - 29,567
     - 33,434
     - 30,490
   * - cell area (um2)
     - 5524.74
     - 5267.52
     - 5102.72
     - 4823.63
   * - wire length (um)
     - 292,361
     - 296,616
     - 632,933
     - 636,241
   * - power at TT (mW)
     - 49.98
     - 49.91
     - 282.62
     - 282.34
   * - internal (mW)
     - 27.20
     - 27.15
     - 59.37
     - 59.33
   * - switching (mW)
     - 2.35
     - 2.33
     - 4.63
     - 4.69
   * - leakage (mW)
     - 0.93
     - 0.93
     - 1.21
     - 1.19
   * - clock (mW)
     - 2.49
     - 2.50
     - 4.07
     - 4.22
   * - macros and partitions (mW)
     - 42.04
     - 42.04
     - 270.74
     - 270.45
   * - setup, func, SS (ps)
     - +11.3
     - +20.1
     - +25.0
     - +25.0
   * - hold, func, SS (ps)
     - +28.0
     - +28.5
     - +28.6
     - +39.6
   * - setup, func, TT (ps)
     - +87.6
     - +89.3
     - +115.9
     - +128.6
   * - hold, func, TT (ps)
     - +16.8
     - +16.8
     - +19.2
     - +21.3
   * - setup, func, FF (ps)
     - +127.0
     - +125.0
     - +158.6
     - +174.5
   * - hold, func, FF (ps)
     - +9.2
     - +9.1
     - +7.7
     - +8.3
   * - setup, shift, SS (ps)
     - +7425.8
     - +7397.7
     - +4295.8
     - +4409.9
   * - hold, shift, SS (ps)
     - +28.0
     - +28.5
     - +28.6
     - +39.6
   * - setup, shift, TT (ps)
     - +7543.3
     - +7527.6
     - +4448.8
     - +4543.0
   * - hold, shift, TT (ps)
     - +16.8
     - +16.8
     - +19.2
     - +21.3
   * - setup, shift, FF (ps)
     - +7604.2
     - +7597.8
     - +4530.6
     - +4615.3
   * - hold, shift, FF (ps)
     - +9.2
     - +9.1
     - +7.7
     - +8.3

The 1.1 columns are the release 1.1 run's (the top is ECO 1's), the 1.2
columns the second release 1.2 run's (commit 20603cb; the partition is the
first run's byte for byte). The top's power counts each partition at its own
run's figure. SLVT share (``check-slvt``): partition 3.2%, top 6.8% in 1.2
(1.1: 2.9% and 7.7%, by release 1.0's layouts). Flat timing
(``check-flat-timing``, second release run): func setup at SS +19.7 ps, hold
at FF +8.8 ps; shift hold at FF +8.8 ps (1.1: +16.2, +8.3, +8.3; first
release run +1.5, +8.6, +8.6).

Pictures
--------

.. image:: tso_port.png

.. image:: tso_top.png

Both pictures are of release 1.2's routed layouts (``make picture-port``,
``make picture-top`` on the release run's build).

What failed or went unchecked
-----------------------------

In the second release run:

- The top's cell goal (27,500) is missed: 30,490 routed cells. The whole block
  places 4 x 29,567 + 30,490 = 148,758 cells against 146,700.
- The top's ``signoff run --release`` was ended by the out-of-memory killer
  and not run again (run record Release 1.2 run).
- The top's hold at the register files' write pins is not mended at its
  cause (section above); the release layout's fabric tree came out deep
  (its registers' mean at 410 ps at SS) and only 50 cells hold memory
  inputs.
- Own power meets its goal by 0.01 mW (11.89 against 11.9).

In the first release run (825ef34), each mended for the second (section
Mended after the first release run): the top's power goals missed (282.62
and 12.18 mW); ``check-port-clocks`` failed on ``mac3_clk``, 18.0 ps early
at SS (MAC output setup -4.2 ps, input hold -10.1 ps at FF);
``check-flat-timing`` failed on its +10 ps floor with +1.5 ps on
``rdreq_data[28]`` (that record named the reset recovery into ``u_port3``
in error); ``make handoff`` stopped at the top's Liberty check.

Throughout:

- CI's floorplan and scan check reads the placement before the chains are
  walked, so chain balance and the rule that no chain ends on a
  synchronizer's first stage are checked on the walked chains only by the
  walk itself and by the scan shift check on the final netlist.
- Each trial changed the layout beyond its own class: the same clock tree
  builder gave 412 to 574 buffers in the partition and 760 to 880 at the
  top across trials, and the top's write-pin hold 140 to 1,000 cells. A
  single run of each setting was judged, so gains under about 300 cells
  are within that spread.
