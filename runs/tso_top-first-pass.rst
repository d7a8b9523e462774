tso_top first pass to GDS
=========================

The top was synthesized with the four partitions as hardened macros (their LEF abstract and
one-corner Liberty views from the partition build that passed sign-off), floorplanned as an
L, given its power grid, placed with its own four scan chains, given its clock trees,
routed on M1 to M7, filled and merged to GDS with the partition's GDS. Five runs of
the sign-off command followed (the fourth stopped after 17 minutes), each on a layout rebuilt from a clean stage with the fixes
that the run before had asked for. The work sits on commit 03c8e96 and the later top-level
edits to the flow scripts, constraints and sign-off configuration that come with this
record.
The fifth run ended SIGNOFF OPEN: every check passed but slack, whose misses are the
pending rows on ``txN_ready`` and the scan inputs.

What ran
--------

.. list-table::
   :header-rows: 1

   * - target
     - steps
     - time
   * - ``make synth-top``
     - synthesis against the partitions' Liberty, 22,045 cells
     - 8 s
   * - ``make floorplan-top``
     - L outline from the partition's abstract, macros, clock roots, pins, grid and bumps
     - 15 s
   * - ``make place-top``
     - global placement, four chains with two lockup latches, port buffers, repair,
       legalization
     - 35 s
   * - ``make cts-top``
     - core trunk, trees, partition and register alignment, forwarded clocks, register
       files, test legs, setup and hold repair at SS and FF
     - 90 s
   * - ``make route-top``
     - global route and repair, detailed route and repair on extracted wires, fill, checks,
       extraction
     - 100 s
   * - ``make gds-top``
     - GDS merge of the final DEF with the kit's cells and the partition's GDS
     - 20 s
   * - ``make picture-top``
     - ``runs/tso_top.png`` from the final DEF
     - 10 s
   * - ``make signoff-top``
     - every sign-off check, ``-j 8`` (DRC over half of it)
     - 62 min

Every layout stage ran on 8 threads. The layout stages are deterministic: the same
sources rebuilt in a second build folder gave the same final DEF.

Floorplan
---------

The partition's abstract is 196.99 x 149.04 um, larger than the 190 x 140 um that the plan
sized the outline with, so the floorplan now derives the die from it: the partition row
(three 207.36 um steps on the 1.728 um grid and one partition) with a 10 um strip at each
end, and twice the bottom arm (8 um frame strip, partition, 40 um band), each rounded up to
2.16 um. That gives an 840.24 x 395.28 um die with a 420.12 x 197.64 um notch, 10.37 um
channels and a 40.5 um band. The notch is a placement blockage and a routing blockage on
every layer, and the rows stop 0.5 um short of it and of the PLL's keep-out, since at the
first route the last rails ended within the M2 end-of-line keep-out of both blockages
(2 router violations).

The core clock's mux and gate, the lock synchronizer and the reference mux stand fixed just
east of the keep-out, level with the PLL's pins. The fabric mux stands fixed under the
``fabric_clk`` pin at the notch's corner; left to the placer it sat about 150 ps of wire
away, pulled toward ``test_clk`` on the left edge, and the whole fabric tree came that much
later. The keep-out check of the project passes on the routed top (no cell within 10 um of
the PLL, no signal wire over the outline, only the PLL's own nets in the ring from the east,
only VDDA and VSS over the outline).

Scan
----

After the first global placement the top's 7,322 scan flops are taken tree by tree (5,589
core, 1,693 fabric, 40 reference), each tree in a serpentine of 20 um columns that starts
where the last ended, and cut into four chains of 1,830 or 1,831 on ``scan_in[19:16]`` and
``scan_out[19:16]``. Chain 19 passes from the core tree to the fabric tree and from the
fabric tree to the reference tree through two lockup latches (``DLLx1``, open while the
earlier tree's clock is low). Each chain output is gated by ``test_mode``, as the RTL gates
``scan_out[15:0]`` from the partitions; ``scan_in[15:0]`` pass straight to the partitions'
chains, as the RTL has them. No chain ends on a synchronizer's first stage, and, since the
third run, no tree's segment does either: there the reference segment began right after
``u_clkrst.u_lock_fabric_sync.stage1``, whose output then fed the lockup latch, and the
crossings check failed its synchronizer entry.

Clock trees
-----------

``clk_core`` leaves the gate beside the PLL on a trunk of six BUFx16f root buffers, 90 um
apart, east along the top arm and down the register files' pin channel into the band at the
inner corner. The trunk is legalized and then fixed: left movable, the tree builder moved all
six into the band and routed the root as it liked. The builder then takes the trees from the
clock sources, so that the 161 gated branches are balanced with the rest. Building on the
trunk's end and the gates' outputs as listed nets left the gated branches unbalanced (the
registers of ``clk_core`` spread over 990 ps).

The builder reaches each partition's ``clk`` early by the insertion delay of its timing view,
but left the four pins up to 74 ps apart and the partitions' registers (224 ps after the pin
at SS on the partition's extracted layout, plus about 10 ps for the pin's slew) later than
the top's. Delay buffers bring the pins to the latest one and then delay the branch that
feeds only the top's registers, so that at SS the partitions' registers come within 18 ps of
the top's mean arrival (838 against 820 ps in the flow).

Each ``macN_clk`` branch leaves the tree one level above ``u_portN/clk``, drops down the
channel west of the partition into the frame strip and runs along it to its pin; delay
buffers at its start bring the port to the partition's frame registers within 8 ps at SS in
the flow (0 to 5 buffers a branch). The register files' clock pins (25 fF each) come off the
trees before the builder runs and each gets a buffer of its own, fed by a second buffer at
the tree net it taps, so that the long wire to the file loads no tree net; fed straight from
higher nets the files had spread the fabric tree by 50 ps. The read clock comes no later than
the core registers' mean and the write clock 30 ps ahead of the fabric registers' mean (at
50 ps the completions' setup into the banks missed by 7 ps). The two lock synchronizer flops
stay on the gate's own clock; balanced with the registers they launched the gate's enable
700 ps after the gate's edge (-11 ps setup).

In shift ``test_clk`` enters the three roots, whose trees differ by up to 500 ps. Delay
buffers on each test leg but the latest bring the three trees to one edge at the fast
corner. Without them shift missed hold by 285 ps on 547 paths between the trees; balanced at
the slow corner, the fabric registers' outputs still missed output hold by 27 ps at the fast
one.

.. list-table::
   :header-rows: 1

   * - sign-off, run 3
     - SS
     - TT
     - FF
   * - mean arrival, ``clk_core`` (ps)
     - 789
     - 597
     - 489
   * - mean arrival, ``clk_fabric`` (ps)
     - 380
     - 274
     - 216
   * - mean arrival, ``clk_ref`` (ps)
     - 358
     - 268
     - 217
   * - fabric port registers, worst from the mean (ps, bar 50)
     - 8.2
     - 4.9
     - 6.2
   * - ``clk_test`` port registers, worst from the mean (ps, bar 500)
     - 64
     - 72
     - 78

The worst register clock pin slew at TT is 33.3 ps against 60. Sign-off's skew figure,
760 ps, is the distance of the two lock synchronizer flops, which sit on the gate's input,
from the core registers.

Power grid
----------

The first grid (M5 straps 0.12 um wide every 10.8 um, M8 1.6 um every 20 um, M9 2 um every
40 um, the register files reaching M8 from M5 only) dropped 4.89% on VDD and 3.27% on VSS.
The kit's upper layers have 0.4 ohm a square in sign-off's analysis, and a register file's
0.12 um M5 straps put about 14 ohm between its pins and the nearest M8 strap: each file read
30 mV at 1.5 mW. An analysis of our own, with sign-off's resistances and instance powers on
the routed database, gave the same 4.89% for that grid and was used to size the next.

A second grid with 6 um M9 straps dropped 1.47% and 1.09% but broke the kit deck's 2 um
maximum on M9, and its M5-to-M8 via stacks left M6 landing pads as tall as the 2 um M8
straps, over the deck's 640 nm. The grid now follows the partition's recipe below M7 and
joins each layer only to the next: M1 and M2 rails, M5 straps 0.12 um every 2.7 um, M6
0.288 um every 5.4 um, M7 0.544 um every 5.4 um over the whole L, partitions included, M8
2 um every 8 um and M9 2 um every 10 um. The partitions join M7 at their M6 pins, the
register files by M5 and M6 straps of their own. The M9 pitch is set so that the notch's
west edge falls midway between two straps and the M8 straps so that its south edge does,
since wide straps along those edges broke their spacing to the blockage; the M8 straps west
of the notch are cut back to 1.2 um from it, as pdngen left them 0.888 um away (24 router
violations).

VDD and VSS are fed at bumps modelled as block pins 16 um long on every fifth M9 strap of
their net, 40 um apart along it, which puts each rail's bumps on a 50 x 40 um grid. VDDA has
two bumps on the PLL's own M9 pins.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first
     - 4.89%
     - 3.27%
   * - 6 um M9 (broke the deck)
     - 1.47%
     - 1.09%
   * - as built
     - 1.74%
     - 1.79%

The worst drop is at the partitions (12.2 mV at ``u_port1``, 12.5 mV at ``u_port0``). With the
partition's own 0.23% the sum stays under the 2.5% limit. VDDA reads 0.00%: the solver lands
the PLL's 4 mW on a node of its own that the bumps sit on, so the figure does not measure the
M9 pins. Along those pins the current crosses about 11 um of 6 um M9 from the bump to the
middle of the pin's half, about 0.4 ohm for the two pins together, or about 2 mV (0.3%) at
5.7 mA, an estimate.

Timing repair
-------------

The hold repair of the flow added about 26,500 buffers, most of them one to three on each
scan hop: with ``scan_en`` free in the flow the chains are timed at the core period, most
hops end within the 6 ps margin of their hold at FF, and every repair stage pads them again.
The area stays small against the core (7,258 um2 of cells), but the count is far above the
partition's.

Routing
-------

Global routing on M2 to M7 keeps back a fifth of each layer's tracks and ends with no gcell
over them. The detailed route is clean, the router's checker finds no violation after fill,
and sign-off's routing check passes (665 mm of wire, no router violation, no open or short).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict, failed checks
     - setup SS (ps)
     - hold FF (ps)
     - IR VDD, VSS
   * - 1
     - first layout
     - stopped after 68 min: structure, electrical, slack, ir (drc, mutants, levels not run)
     - -7.0
     - -15.0
     - 4.89%, 3.27%
   * - 2
     - names apart, port buffers, reserved bits listed, 6 um M9 grid, test legs at SS
     - stopped after 52 min: electrical, slack (drc not finished)
     - -7.7
     - -39.0
     - 1.47%, 1.09%
   * - 3
     - grid as built, fabric mux fixed, ``test_mode`` and ``test_clk`` nets repaired, shift
       D checks cut
     - FAIL: crossings, slack, record (drc, electrical and levels only for stale pending
       rows)
     - -12.9
     - -24.7
     - 1.74%, 1.79%
   * - 4
     - tree ends clear of first stages, test legs at FF, stronger register file taps
     - stopped after 17 min: slack (shift output hold, 140 host outputs, -214 ps at SS)
     - not read
     - -37.6
     - as run 3
   * - 5
     - fabric leg 80 ps later than the others, ``txN_ready`` nets left as built
     - OPEN: slack (``txN_ready`` hold in both modes, ``scan_in[3:1]`` hold in shift)
     - +22.3
     - -35.1
     - 1.74%, 1.79%

The first run's netlist checks could not read the final netlist at all: an instance and a
net of the forwarded clock branches had the same name (``mac0_branch0``), which Yosys
refuses. Every cell the flow makes now has a net name of its own. The structure check then
named the 23 reserved bits ``rdreq_data[95:73]``, driven 0 as the interface specification
gives them; they are listed under ``[[allow]]``. Eight scan ports met logic with no buffer,
because ``buffer_ports`` passes over inputs under case analysis and the chains' outputs are
new; every signal port that meets logic directly now gets a buffer after stitching.

In shift the 544 paths between the trees that missed hold after the test legs were balanced
all ended on the D pins of scan flops. In shift ``scan_en`` selects SI at every scan flop and
no flop samples D, but the kit's scan flop gives its D checks no condition on SE, so the
shift constraints now cut those checks (``set_disable_timing -from CLK -to D`` on the SDFH
cells). The sign-off's exceptions check accepts it, and the shift mode keeps 9,227 timed
endpoints.

Three pins of one gate, the inverted ``test_mode`` that reaches the three clock muxes, had a
321.7 ps slew against 320 ps: repair leaves nets under case analysis alone, so the placement
step repairs with ``test_mode`` and ``test_clk`` free.

The third run is the first on this grid with DRC: it passed (0 violations, 770,321 markers
of the kit's stock rules), as did LVS, IR, routing, equivalence, the bench, gate simulation
and mutants (86.7%, 26 of 30, control 95%). Its crossings failure is the lockup latch after
the first stage, described under Scan.

The fourth run balanced the three test legs at the fast corner and so moved the fabric
tree's registers 214 ps earlier than the core's mean at the slow one: the host outputs,
launched on the fabric tree and counted from the core registers' mean, then missed output
hold in shift on 140 of 704 endpoints. The fifth run brings the fabric leg 80 ps later than
the other two (``test_clock_fabric_margin``) and passed every check but slack.

Excerpt of the fifth run (``signoff run signoff/tso_top.toml``, 59.5 minutes on 8 threads)::

  OPEN  slack        33 of 39 items passed
    fail hold/func/FF: -0.035078 ns, tx0_ready to u_port0/tx_ready; 4 of 16480 endpoints miss
    fail hold/shift/SS: -0.058896 ns, tx3_ready to u_port3/tx_ready; 5 of 9227 endpoints miss
    fail hold/shift/FF: -0.050006 ns, tx0_ready to u_port0/tx_ready; 8 of 9227 endpoints miss
  PASS  ir           drop/VDD 1.7386 %, drop/VSS 1.79 %, drop/VDDA 0.00042857 %
  PASS  mutants      all 86.667 % (26 of 30), control 95 % (19 of 20)
  PASS  drc          3 of 3 items passed (766918 markers in 16 stock-block rules, not judged)
  SIGNOFF OPEN tso_top (not signed off): 28 passed; open: slack

Open items
----------

These were the items open after the fifth run; ``runs/closure-second-pass.rst`` follows
their closure.

``txN_ready`` into ``u_portN/tx_ready`` misses hold at FF (and TT, and in shift) while its setup
at SS is within a few ps of zero, so no delay can mend both. The budget on that path is 340
ps at the top and 433 ps inside the partition, 823 ps together, which leaves nothing for the
5% derates: the input delay counts from the top registers' mean arrival (about 820 ps at SS)
and the partition's pin is clocked at about 600 ps, with no common path credited, so about
70 ps of derate falls on the path. A fix needs a change of the plan: a smaller ``tx_ready``
budget inside the partition, or a top register in front of ``tx_ready``.

In shift ``scan_in[3:1]`` reach ``u_port0`` over about 20 um of wire and miss its hold by up
to 45 ps at FF. The flow repairs hold in the functional mode alone, where the scan inputs
are held at 0; the repair needs the shift constraints as a second mode.

The flat timing and forwarded clock checks of the project are given in the report of this
work; their results stand in ``signoff/pending``.
