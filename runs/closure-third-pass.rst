Third pass: hold repair volume, the frame ports' ready window and margins
=========================================================================

The second pass ended with both levels at SIGNOFF PASS on the layouts of b04533b, but the
top routed with 61,558 cells on 21,965 synthesized, and ``port_clocks`` failed:
``mac1_clk`` came 15.6 ps before port 1's frame registers at FF, and ``tx1_ready`` had only
1.8 ps of flat hold to give. This pass counted the buffers and found why there were so
many, changed the frame output so that ``tx_ready`` drives a handful of flops, and
rebalanced the ready window, the register files' read clocks, the forwarded clocks and
the hold margins. Layouts t1 to t12 were each built in a folder of their own with 4
threads (about 3 minutes for the partition and 8 for the top from synthesis) and judged
by ``signoff run --only slack,electrical`` and the project's ``port_clocks`` and
``flat_timing`` checks. The release run (``runs/release-1.0.rst``) rebuilt the last of
them from a clean checkout.

Buffer census
-------------

``make census`` (``scripts/buffer_census.tcl``) reads each stage's database and counts the
buffers, and the inverters that a step inserted, by the step that named them and by the
stage that first holds them. Hold chains are classed by where they end: a scan hop (an
``SI`` pin), a memory input, a partition pin, a top-level port path, a register's data
pin, other logic. On the layouts of b04533b:

.. list-table::
   :header-rows: 1

   * - kind
     - top: CTS
     - global route
     - detailed route
     - top total
     - partition total
   * - hold, scan hops
     - 2,742
     - 8,053
     - 7,733
     - 18,528
     - 2,500
   * - hold, top-level port paths
     - 2,085
     - 841
     - 2,171
     - 5,097
     - 327
   * - hold, register data pins
     - 182
     - 603
     - 1,558
     - 2,343
     - 423
   * - hold, memory inputs and outputs
     - 1,030
     - 108
     - 330
     - 1,468
     - 141
   * - hold, partition pins and other
     - 716
     - 337
     - 266
     - 1,319
     - 788
   * - slew and length (repair_design)
     - 24
     - 3,727
     - 28
     - 3,920
     - 6
   * - setup rebuffering (most at global placement)
     - 593
     - 25
     - 0
     - 4,154
     - 2,235
   * - clock tree, ports, other
     -
     -
     -
     - 2,127
     - 1,189

Why the hold buffers
--------------------

Without any hold buffer, the scan hops of the top's clock-tree stage met hold at FF by 10
to 40 ps (7,322 ``SI`` pins, 42 under 0 ps and 160 under 5 ps). The repair at the global
route stage found 16 ends under its 6 ps margin and inserted 9,823 buffers. Repeated in a
session, the hops it padded had met hold by 10 to 30 ps before: the layout tool's hold
repair keeps slack in hand at every end that meets the margin narrowly, for crosstalk that
no limit here asks for, and every later stage did the same again. With its
``-hold_missed_only`` option (in the tool's hook, ``tools/pnr_hooks.tcl``) the same session
inserted 48, and every ``SI`` pin still ended above 5 ps.

The 3,727 slew and length buffers of the global route stage were the tool's crosstalk
cures: ``repair_design`` found 4,373 nets "into or over blocks that need sharper edges".
Sign-off analyses no crosstalk and no limit asks for it, so the hook turns the cures off;
the same repair then added 17 buffers. Without the cures one net under case analysis, an
inverted ``test_mode`` to three clock gates, broke the slew limit (520 ps at SS), so the
routing stages now repair the nets of the inputs that the functional constraints hold
(``flow_constant_inputs``) once more with the case analysis lifted, as the placement
stage already did.

What the top still adds is mostly where the hold or the drive is real. The completions
reach the register files' write pins, which ask 50 ps of hold, straight from their ports.
The host outputs are held 115 ps past the fabric edge in the flow so that they meet shift
hold flat. The descriptor inputs reach slot registers whose clocks come up to 35 ps after
the fabric mean, inside the port registers' 40 ps window. The timing-driven global
placement rebuffers the long nets of the L (about 1,100 buffers and 2,500 inverters). The
1,300 port buffers are the flow's own, one at each port.

The frame ports' ready window
-----------------------------

``tx_ready`` steered the enable of the 150-bit port word, so it fanned out to 153
registers through a 290 ps tree. The frame output now holds two words, written on
alternate emits and read through a registered pointer, and ``tx_ready`` reaches only the
read pointer, the occupancy and the send-end flops (the specification, section Frame
output). The handshake at ``txN_*`` is unchanged.

With short paths behind the pin, the window in which the top must land ``tx_ready`` is set
by their shortest and longest paths. Those flops sit about 40 ps before the partition's
mean arrival at SS with the slow derate and 27 ps after it at FF with the fast one.

Register files' read clocks
---------------------------

The tree step moves a register file's clock tap up the tree until the pin's edge is no
later than its target, and one step up brought bank 4's read clock 43 ps early at SS (t3).
Delay buffers beside the file now bring a read clock that lands early back to within 8 ps,
at SS and FF together. Done for the write clocks as well (t5), this cost about 1,600 hold
buffers on the completions, whose hold takes an early write clock, so the write clocks
keep their lead. Routed, the read clocks still came up to 30 ps early at SS and 45 ps at FF
(t8, bank 7 beyond the 42.65 ps limit at FF): the placement estimates priced their long
wires slow. Aligning them again on the global routes (t10) put bank 7 84.6 ps late at SS,
since the global routes priced its wire no better, and was taken back. The tree step now
aims the read clocks 15 ps after the mean (t11): 24.0 ps off at most at FF and 30.1 at SS
on t12.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - t1
     - hold repair only at ends under the margin
     - top 61,558 to 36,789 cells, partition 33,487 to 31,569. Partition sign-off setup
       +13.6, hold +2.1 ps (seven hops under 5 ps at FF); top hold in shift -2.6 ps at FF
       on ``scan_in[16]``
   * - t2
     - crosstalk cures off; two-word frame output; partition ``tx_ready`` 390 ps, minimum
       0; flow holds ``txN_ready`` 40 ps; hold margins 10 ps (partition) and 8 ps (top);
       scan inputs held 10 ps
     - partition 32,121 cells, sign-off +35.5/+8.9 ps. Top 34,855 cells; flow setup
       -13.1 ps and hold -60.3 ps on ``txN_ready``: at 390 ps synthesis let the ready paths
       grow to 410 ps at SS, and the view asked 112 ps of hold at FF
   * - t3
     - partition ``tx_ready`` 565 ps with minimum -50, then -20
     - at -50 the partition's own repair stopped 48.6 ps short of hold (setup 14.7 ps);
       at -20 top flow setup +2.7 ps, hold -16.0 ps; ``port_clocks`` passes at FF but bank
       4's read clock stood 49.1 ps before the core mean at SS
   * - t4
     - partition minimum -15; flow holds ``txN_ready`` 25 ps
     - partition hold +1.9 ps in the flow; top setup +5.3 ps on ``tx1_ready``; top 32,708
       cells
   * - t5
     - partition minimum -10; flow holds ``txN_ready`` 15 ps; register files' clocks
       brought up to their targets
     - partition sign-off +11.3/+9.2 ps; top slack passes (+16.4/+7.1 ps); ``mac3_clk``
       22.4 ps late at SS took the 9.6 ps of flat setup on ``tx3_ready``; ``test_mode``
       inverter at 520 ps of slew; host outputs 14.3 ps short of flat shift hold; top
       34,372 cells, about 1,600 more than t4 from the write clocks
   * - t8
     - flow holds ``txN_ready`` 5 ps; only read clocks aligned; constant inputs repaired on
       the routes; host outputs held 115 ps
     - top 33,416 cells; sign-off slack and electrical pass; flat timing passes (setup
       +10.4, hold +8.3, shift hold +8.2 ps); ``port_clocks`` passes at SS, fails at FF on
       bank 7's read clock (45.4 ps early)
   * - t10
     - read clocks aligned on the global routes
     - bank 7's read clock 84.6 ps late at SS; taken back
   * - t11
     - read clocks aim 15 ps after the mean
     - read clocks within 30.1 ps; ``mac3_clk`` 20.9 ps late at SS left the MAC -7.4 ps of
       setup on ``tx3_ready``
   * - t12
     - port 3's forwarded clock aims 30 ps early on the global routes (21 to 23 ps late at
       SS on t5, t8, t10 and t11)
     - ``port_clocks`` passes at SS and FF (offsets -9.8 to +5.2 ps, the MAC's slacks 11.0
       ps and more); flat timing passes (func setup +16.2 ps, hold +8.3 ps, shift hold
       +8.3 ps); top sign-off slack +25.3/+7.7 ps; top 33,367 cells

Shared routing steps
--------------------

The routing steps that both levels' ``route.tcl`` repeated (opening the stage, global route
with its congestion count, repair on the routes, antennas, detailed route, extraction,
fill and the router's checks, the stage reports) moved into ``flow/lib/route.tcl``
(commit 72485d7). Both levels were then rebuilt from synthesis with the sources of
b04533b and the new file, once with 2 threads and once with 8: every DEF from the
floorplan to ``6_final.def``, the netlists, both SPEF files and the partition's views were
byte for byte those of b04533b's own build. The GDS files differ only in the date fields
of their headers.
