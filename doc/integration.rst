Yttrialite-TSO integration notes
================================

Yttrialite-TSO is the transmit segmentation offload of a four-port 100GbE NIC,
in ASAP7 with a core clock of 1.171875 GHz (853 ps). It goes to the chip as
one hard block, ``tso_top``. The block is an L whose missing top-right
quarter holds the PCIe controller, and the four MACs sit along its bottom
edge. Inside
it the top level holds tag allocation, the reorder buffer in nine two-clock
register files, the read arbiters, the crossbar, the report merge,
configuration and the core PLL. Four copies of one hardened partition,
``tso_port``, stand in a row along the bottom edge, one per port.

These notes give what the chip needs to place, connect, clock, reset, power
and test the block. What the ports carry is specified in Yttrialite-TSO
interface, and the reasons for the numbers below are in Yttrialite-TSO
specification.

Unless a figure names another run, it comes from the layouts that commit
b04533b builds. Sign-off figures are from the top's full run
tso_top-second-pass-8 (run 8 in the run record Second pass: top timing
closure, flat timing and forwarded clocks) and the partition's full run
tso_port-second-pass-3 on the same commit. The project's own checks are from
``make checks`` on the same layouts, as Yttrialite-TSO sign-off checks,
section State, lists them. A figure marked (estimate) rests on the typical-only
models of the SRAMs and register files, on the partition's timing views
rather than its netlist, or on powers assigned to macros rather than
measured.

Outline
-------

The flow's tools take only a rectangular die, so the block's die is the L's
bounding box. The notch, where the PCIe controller sits, is closed inside it
by a placement blockage and a routing blockage on every layer and holds no
rows. The floorplan script derives the outline from the partition's
abstract. The width is four partitions with channels of at least 10 um and a
10 um strip at each end, and the height is twice the bottom arm (8 um frame
strip, partition and 40 um band), each rounded up to 2.16 um. The first cut in
Yttrialite-TSO specification, section Floorplan, sized it from a 190 x 140 um
partition. The built outline, from the reports of run 8, is as follows.

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die (bounding box)
     - 0, 0
     - 853.2, 399.6
     - 853.2 x 399.6, 340,939 um\ :sup:`2`
   * - notch (PCIe controller)
     - 426.6, 199.8
     - 853.2, 399.6
     - 426.6 x 199.8
   * - core
     - 2.16, 2.16
     - 851.04, 397.44
     -
   * - ``u_port0`` to ``u_port3``, all R0
     - 8.64 + 210.816N, 8.064
     - 209.088 + 210.816N, 159.264
     - 200.448 x 151.2 each
   * - channels between partitions
     -
     -
     - 10.368 wide
   * - band above the partitions
     - y = 159.264
     - y = 199.8
     - 40.536 tall
   * - ``u_pll`` (``core_pll``), R0
     - 13.824, 342.336
     - 58.824, 387.336
     - 45 x 45
   * - PLL keep-out ring
     - 3.824, 332.336
     - 68.824, 397.336
     - 65 x 65

The L itself covers 255,704 um\ :sup:`2`. The nine register files stand in
two rows just west of the notch's vertical edge, from 2 um above its lower
edge, with the completion pins beside them.

The top routes signals on M1 to M7, and M8 and M9 carry its power grid over
the whole L, partitions included. The chip has no routing layer over the
block. The top's LEF view gives the L as its outline with the notch as an
obstruction (see `Hand-off views`_), and the chip's floorplan must let the
PCIe controller overlap the bounding box there.

Pins
----

Signal pins are 0.5 um long on the routing tracks. Pins on the horizontal
edges are on M5 and pins on the vertical edges on M4. The pins on the notch's
two inner edges lie on the L's side of the blockage, 0.2 um clear of it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - placement
   * - bottom (y = 0)
     - ``txN_*``, then ``macN_clk`` and ``macN_rst_n``
     - 4 x 140
     - M5
     - each frame pin straight under ``u_portN``'s own ``tx_*`` pin; the MAC
       clock and reset 1.92 um east of the last frame pin, 0.96 um apart
   * - notch, vertical inner edge (x = 426.6)
     - ``cpl_*``
     - 521
     - M4
     - one every 0.192 um, upward from the first row of register files
   * - notch, horizontal inner edge (y = 199.8)
     - ``fabric_clk`` (nearest the corner), ``desc_*``, ``rdreq_*``,
       ``rpt_*``
     - 295
     - M5
     - one every 0.96 um, eastward from 4 um east of the corner
   * - top (y = 399.6)
     - ``ref_clk``
     - 1
     - M5
     - 4 um east of the PLL's keep-out ring
   * - left (x = 0)
     - ``test_clk``, ``test_mode``, ``scan_en``, ``ref_rst_n``,
       ``fabric_rst_n``, ``core_rst_n``
     - 6
     - M4
     - one every 0.96 um, downward from 4 um below the keep-out ring
   * - left (x = 0)
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 40
     - M4
     - one every 0.96 um, downward from 2 um below the band's top
   * - top face, M9
     - ``VDD``, ``VSS``, ``VDDA``
     - bump sites
     - M9
     - see `Power`_

Every port is timed with a ``BUFx2_ASAP7_75t_R`` as its external driver and
4 fF as its external load. The PCIe controller and the MACs must therefore
sit next to the block's edge, as the specification plans, so that each
connection is a short on-die hop.

Clocks
------

The block takes three clocks and makes the core clock itself. The three input
clocks are asynchronous to each other and to the core clock, and the block
needs no phase between them. Every crossing goes through a synchronizer, a
Gray-pointer FIFO or a handshake (Yttrialite-TSO specification, section
Clocks and modes).

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period (ps)
     - uncertainty, setup and hold (ps)
     - tree
     - timed in
   * - ``clk_ref``
     - ``ref_clk`` in
     - 6,400 (156.25 MHz)
     - 200, 10
     - the reference mux beside the PLL, then the PLL's reference pin and
       ``u_pllctl``
     - top sign-off; flat timing for the PLL's control window in both modes
   * - ``clk_core``
     - ``u_pll/clk_out``, inside
     - 853
     - 30, 10 (PLL jitter included)
     - lock gate and test mux beside the PLL, a trunk of root buffers every
       90 um east along the top arm and down into the band, then the
       partitions and the top's registers
     - top sign-off with the partitions' timing views; flat timing
   * - ``clk_fabric``
     - ``fabric_clk`` in
     - 1,000
     - 30, 10
     - local to the inner corner, from a mux fixed under the pin
     - top sign-off
   * - ``clk_macN``
     - ``macN_clk`` out
     - 853
     - 30, 10
     - a branch of the core tree down the channel west of ``u_portN``
     - top sign-off (frame ports); the port clock check
   * - ``clk_test``
     - ``test_clk`` in
     - 10,000 (100 MHz)
     - 200, 10
     - enters the core, fabric and reference roots in shift
     - top and partition sign-off, shift mode

The PLL multiplies ``ref_clk`` by 15 / 2 with the reset value of ``PLL_CFG``.
Timing is closed at 853 ps alone, so other divider values are for test only.
Its control pins (``enable``, ``fb_div``, ``ref_div``) need 150 ps of setup
and 100 ps of hold to the reference, and flat timing on b04533b meets that
window on every pin in both modes. After a reset or a settings load the PLL
relocks within 32 reference cycles.

The frame ports are timed to the core clock, and each MAC receives that clock
on ``macN_clk`` beside its frame pins. The top's constraints count ``txN_*``
from the mean arrival of ``clk_core`` at the registers, and the tree brings
the edge at ``macN_clk`` to the mean arrival at port N's frame registers. A
MAC that samples ``txN_*`` and drives ``txN_ready`` on ``macN_clk`` then sees
the 340 ps budget. The project's port clock check holds each ``macN_clk`` to
30 ps of those registers and takes the offset off the frame ports' slack. On
b04533b the forwarded clocks lie 1.2 to 19.3 ps from their registers, and
``mac1_clk`` comes 15.6 ps early at FF, which leaves the MAC's hold on
``tx1_ready`` 13.8 ps short (see `Known limitations`_). In shift each
``macN_clk`` carries the test clock.

Port budgets
------------

These are the budgets of the block's own ports, in the functional mode,
counted from the mean clock arrival at the registers of the named clock.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - delay, max and min (ps)
   * - ``cpl_valid``, ``cpl_tag``, ``cpl_data``, ``cpl_poison``,
       ``rdreq_ready``
     - in
     - ``clk_fabric``
     - 500, 0
   * - ``rdreq_valid``, ``rdreq_data``
     - out
     - ``clk_fabric``
     - 500, 0
   * - ``desc_valid``, ``desc_data``, ``rpt_ready``
     - in
     - ``clk_fabric``
     - 450, 0
   * - ``desc_ready``, ``rpt_valid``, ``rpt_data``
     - out
     - ``clk_fabric``
     - 450, 0
   * - ``txN_ready``
     - in
     - ``clk_core``
     - 340, 0
   * - ``txN_valid``, ``txN_data``, ``txN_bytes``, ``txN_start``,
       ``txN_end``, ``txN_error``
     - out
     - ``clk_core``
     - 340, 0
   * - ``fabric_rst_n``, ``core_rst_n``, ``ref_rst_n``
     - in
     - none
     - bounded by 853 ps to their synchronizers, no hold check
   * - ``macN_rst_n``
     - out
     - none
     - bounded by 853 ps, no hold check

In shift every data and scan port takes 2,000 ps against ``clk_test``, and
``ref_rst_n`` is bounded by one test period. In the functional mode the
constraints hold ``test_mode``, ``scan_en``, ``test_clk`` and ``scan_in`` at
0, so the chip must keep them there in operation.

The constraints take each port delay with the sign-off command's SDC
procedure ``at_mean_arrival``. After the clock tree it gives the delay
against the register nearest the clock's mean arrival, as a reference pin. A
timer at the chip needs that procedure or the same reference.

The partition's own budgets, and how the top holds them in all four placed
contexts, are derived in Yttrialite-TSO specification, section Partition port
budgets. Flat timing on b04533b found every group of partition pins positive
in all four contexts, in both modes at SS and FF. The least slack through
them was 1.8 ps of hold at FF, on ``tx_ready`` of ``u_port1``.

Resets
------

Each reset input is active low, asserted asynchronously and released through
a reset synchronizer on the fabric clock. One controller in ``u_clkrst`` owns
the single core reset. Its causes are ``core_rst_n``, ``fabric_rst_n``,
``ref_rst_n``, lock low and a PLL settings load. The sequence is given in
Yttrialite-TSO interface, section Resets, and the design behind it in
Yttrialite-TSO specification, section Reset and lock.

.. list-table::
   :header-rows: 1

   * - input
     - minimum low time
     - clears
   * - ``fabric_rst_n``
     - 16 fabric cycles (16 ns)
     - the fabric logic at once, the outstanding count and the core
   * - ``core_rst_n``
     - 16 fabric cycles (16 ns)
     - the core, after the fabric halves of the crossings close
   * - ``ref_rst_n``
     - 8 reference cycles (51.2 ns)
     - the core first, then ``u_pllctl``; the PLL relocks

The minimum lengths count cycles of the input clocks, and a cause is seen
only at fabric clock edges, so ``fabric_clk`` and ``ref_clk`` must run while
the resets are low. The project's four-state check holds all three low
together from power-up and releases each after its minimum length. The core
reset then ends only when lock is high and no requested block is
outstanding.

Each MAC gets ``macN_rst_n``. It falls asynchronously with the core reset,
also when lock loss has stopped the core clock, and rises at a core clock
edge after the core reset ends. The MAC ends any open frame with an error
when ``macN_rst_n`` falls and takes no word while it is low. ``txN_valid``
falls at a core clock edge within four edges of the core reset.

After every core reset, power-up included, the top offers one ``RESET``
report on ``rpt_*`` before any other, and ``desc_ready`` stays 0 until the
host takes it. The host then writes each queue's setup and template again.
In shift ``test_mode`` holds every reset inactive, ``macN_rst_n`` included.

Test
----

Scan has 20 chains, shifted at 100 MHz from ``test_clk``. The scan flops of
ASAP7 have only an inverted output, so a chain's polarity follows from the
number of flops on it and any inverters that repair added. The lengths and
polarities below are those of the scan shift check on b04533b.

.. list-table::
   :header-rows: 1

   * - chain
     - owner
     - flops
     - polarity
   * - ``scan_in[4N+3:4N]`` to ``scan_out[4N+3:4N]``
     - ``u_portN``, four chains
     - 2,045 each
     - inverted
   * - ``scan_in[19]`` to ``scan_out[19]``
     - top
     - 1,831
     - inverted
   * - ``scan_in[18]`` to ``scan_out[18]``
     - top
     - 1,830
     - true
   * - ``scan_in[17]`` to ``scan_out[17]``
     - top
     - 1,831
     - inverted
   * - ``scan_in[16]`` to ``scan_out[16]``
     - top
     - 1,830
     - true

The top's chains take its flops tree by tree. Chain 19 passes from the core
tree to the fabric tree and from the fabric tree to the reference tree, each
time through a lockup latch. No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - what else holds
   * - functional
     - 0
     - 0
     - PLL for the core, ``fabric_clk`` and ``ref_clk``; ``test_clk`` held low
     - ``scan_out`` is 0
   * - shift
     - 1
     - 1
     - ``test_clk`` at the core, fabric and reference roots, the PLL bypassed;
       ``fabric_clk`` and ``ref_clk`` held low
     - every reset inactive, clock gates open through their test enable

Of the test modes only shift is timed. Its constraints cut the D checks of the
scan flops, the partitions' ``tx_ready`` and the register files' write pins,
since ``scan_en`` selects the scan input at every flop. The scan shift check
drives the functional inputs with new random values on every shift cycle and
sees every chain's pattern come out whole, which shows that none of them
reaches a chain in shift. A capture mode is neither constrained nor checked,
and no test patterns were generated.

Power
-----

VDD and VSS feed every cell and the register files and SRAMs. VDDA feeds the
PLL alone and never touches the core grid. The supply is 0.7 V typical.

.. list-table::
   :header-rows: 1

   * - layer
     - top
     - partition
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.12 um straps every 2.7 um
     - 0.12 um straps every 2.7 um
   * - M6
     - 0.288 um straps every 5.4 um
     - 0.288 um straps every 5.4 um, the partition's supply pins
   * - M7
     - 0.544 um straps every 5.4 um over the whole L, joining the partitions'
       M6 pins and the register files' own M5 and M6 straps
     -
   * - M8
     - 2 um straps every 8 um
     -
   * - M9
     - 2 um straps about every 10 um, where the bumps land
     -

At the top each layer joins only the next. The M9 pitch is set so that the
notch's west edge falls midway between two straps, and the M8 straps so that
its south edge does. No VDD strap crosses the PLL outline, and only VDDA and
VSS do.

VDD and VSS are fed at bump sites modelled as block pins on M9, each 16 um
long on a strap of its net. They stand on every fifth M9 strap of the net and
40 um apart along it, VDD from y = 20 um and VSS from y = 40 um, so each
rail's bumps lie on a grid of about 50 x 40 um and the two grids are 20 um
apart along the straps. Run 8 counted 123 VDD and 108 VSS pin shapes. The
package must bring its bumps down on these sites, since the IR figures below
are fed there.

The drops of the two levels add, because a cell in a partition sees the
top's drop at the partition's M6 pins plus its own. Yttrialite-TSO
specification, section Power, splits the 2.5% limit into 0.5% inside the
partition and 2.0% at the top, and holds VDDA to 2.0%. The figures are static
drops on the workload's power at TT. They are estimates, because each SRAM,
register file and the PLL count a power assigned to them (3 mW for a
256x128, 1.5 mW for any other SRAM or register file, 4 mW for the PLL).

.. list-table::
   :header-rows: 1

   * - net
     - partition (limit 0.5%)
     - top (limit 2.0%)
     - sum (limit 2.5%)
   * - VDD
     - 0.271%
     - 1.447%
     - 1.719%
   * - VSS
     - 0.234%
     - 1.750%
     - 1.984%
   * - VDDA
     -
     - 0.0004%
     -

The worst drop of both nets at the top lies at the partitions. The sums are
the project's IR split check, which adds the two levels' sign-off reports.

VDDA
~~~~

VDDA comes from two dedicated bumps. The package must place them over the
PLL at the top-left corner, straight on the PLL's two VDDA pins, which are M9
bars 6 um wide over the PLL's full height, at x = 17.824 to 23.824 um and
x = 48.824 to 54.824 um, from y = 342.336 to 387.336 um. The block pins that
stand for the two bumps are 16 um long and centred on these pins, from
y = 356.836 to 372.836 um. Between them, an M9 VSS strap runs down the middle
of the PLL's VSS pin, which spans x = 33.324 to 39.324 um, straight through
the keep-out, and carries VSS bumps beside the VDDA bumps.

The VDDA figure of run 8 (0.0004%) does not measure the wire from the bumps
to the PLL. The bump sites sit on the PLL's own M9 pins, so the solver lands
the PLL's 4 mW on a node that the bumps feed directly and sees no wire in
between. The current still crosses about 11 um of the 6 um M9 pins, from a
bump to the middle of each half of its pin, about 0.4 ohm for the two pins
together, or about 2 mV (0.3%) at 5.7 mA. That figure is an estimate, made
by hand in the run record tso_top first pass to GDS, section Power grid, and
no run has measured it. It lies well inside the 2.0% (14 mV) that VDDA may
drop at the top.

Partition placement
-------------------

The partition is placed four times by the top's floorplan. The rules below
are what its views and budgets assume, and the project's floorplan check
holds the routed top to them.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - on b04533b
   * - instances
     - four of ``tso_port``, identical, from one set of views
     - four
   * - orientation
     - one for all four (R0)
     - all R0
   * - channels between partitions
     - plain routing channels, at most 12 um, holding only repeaters and the
       ``macN_clk`` branches
     - 10.368 um
   * - origin grid
     - x on 1.728 um, y on 0.192 um, so that the partition's pins land on the
       top's tracks
     - x = 8.64 + 210.816N, y = 8.064
   * - utilization
     - 54% +- 1.5 points, counted as cells, taps and macros over the core
     - 54.32% routed
   * - routing over it
     - M7 alone for the top's signals, M7 to M9 for power
     -
   * - band
     - a top register above each partition for every band port
     - 40.536 um band

The partition routes on M1 to M6. Its pins are on M5, all on the top edge but
``tx_*``, which are on the bottom edge, with ``clk`` at the middle of the top
edge. Its supply pins are its M6 straps, 28 shapes each of VDD and VSS, which
the top's M7 straps cross and join. The top's tree reaches each partition's
``clk`` early by the partition's own insertion delay, read from the
partition's clock report (248 ps at SS on b04533b) plus about 10 ps for the
pin's slew, so that the band's registers and the partition's registers are
clocked together.

The top reads these views of the partition:

* the LEF abstract, with the pins and every layer that the partition uses
  blocked whole,
* the timing views at SS, TT and FF,
* the clock report, for its insertion delay,
* the netlist and parasitics, for flat timing,
* the GDS, merged into the top's.

Known limitations
-----------------

At a small MSS a port is limited by its segment rate, not by its word rate.
A partition emits one word a cycle within a frame, but at MSS 64 with a
54-byte header a frame is only eight words, and the bench measured one
segment every 42.2 core cycles on each port, alone and with all four ports
busy (the ``small_mss_rate`` run on f9aa628). That is 0.19 words a cycle,
about 28 million segments a second per port, under a third of what the MAC
takes at that frame size. Only MSS 64 was measured, with aligned payloads,
the 54-byte IPv4 and TCP header, the host at 300 ns and ``tx_ready`` always
high. Other sizes, offsets and host latencies are not measured.
Yttrialite-TSO specification, section Segment rate at a small MSS, gives the
run and its figures.

``BAD_QUEUE`` cannot be reached. The queue field of a packet has 6 bits and
``NUM_QUEUES`` is 64, so every queue number is in range. The bench's
``errors`` run probes queues from 32 up and reports no ``BAD_QUEUE`` up to
queue 63 (the ``errors`` run in the bench of run 8).

The MAC of port 1 is 13.8 ps short of hold on ``tx1_ready`` at FF, once the
15.6 ps by which ``mac1_clk`` leads port 1's frame registers is taken off the
1.8 ps of flat hold slack. The port clock check fails on it, and the item
stands open in the sign-off configuration's pending list. Until it is closed,
that MAC's output must hold ``tx1_ready`` at least 13.8 ps past the edge of
``mac1_clk`` at FF. A try that held ``txN_ready`` 20 ps longer in the flow
moved the miss to ports 0 and 1 and was taken back.

The hold margins are thin, with 1.8 ps in flat timing and 12.7 ps in the
top's sign-off with the partitions' views (estimate), both at FF on
``txN_ready``. The top's worst setup at SS, 18.4 ps, is a completion into a
register file (estimate).

The host latency that the block covers depends on how many ports are busy.
A 64 KB send alone on its port meets its cycle target at up to 300 ns, and
the bench measured 4,381 cycles against 4,500 (workload run, runs 8 and
tso_port-second-pass-3). With four ports busy, the 128 tags carry all four at
the MAC rate only while a tag lives up to about 164 ns, and at 300 ns the
block carries about half of that, as Yttrialite-TSO specification, section
Tags and host latency, derives.

``txN_error`` is always 0, since a poisoned segment is dropped before its
first word.

Not checked
-----------

* SRAM, register file and PLL timing rests on typical-only or written
  views. The register files are derated 10% at the top, and the partitions'
  SRAMs 10% inside the partition but 5% in flat timing.
* The PLL's views were written by the project from its requirements, not
  characterized.
* The GDS holds no layout for the SRAMs, the register files or the PLL.
  They stay as empty cells named after their macros, for the chip to fill.
* DRC ran the kit's deck in the sign-off command on a sample of windows
  (688 of 3,440 at the top in run 8, 68 of 336 in tso_port-second-pass-3),
  and 781,065 markers of 16 rules that stock blocks also break were not
  judged at the top.
* LVS traced the metal and vias to the cells' pins and extracted no device,
  since the kit has no LVS deck. At the top the partition is traced to its
  pins only.
* The kit has no antenna rules, and no antenna check was made.
* Power and IR drop are static and estimated as above. Dynamic drop and
  electromigration were not analysed, and the bumps are modelled as block
  pins with no package.
* One set of RC rules serves the slow and the fast corner, so there is one
  extraction.
* Crosstalk was not analysed.
* Flat timing runs at SS and FF only. The four-state check of the outputs
  after reset runs on the RTL only.
* Equivalence of the netlists with the RTL was proved with ``scan_en`` and
  ``test_mode`` at 0, and the scan outputs were left out.
* The sign-off crossings check is structural. Gray coding and the stability
  of data across crossings are left to the bench, and crossings inside the
  register files are not seen.
* Scan capture and test patterns, as above.

Hand-off views
--------------

``make handoff`` collects the views of each level into
``build/handoff/<level>/``, one folder for ``tso_top`` and one for
``tso_port``, from the layouts that the same checkout builds.

.. list-table::
   :header-rows: 1

   * - view
     - ``tso_top``
     - ``tso_port``
   * - GDS
     - the merged GDS, the partition's GDS included
     - the merged GDS
   * - LEF
     - the L as outline, with the notch as an obstruction
     - the abstract, with its pins and blockages
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - netlist
     - with and without the physical cells (taps, fill and decaps)
     - with and without the physical cells
   * - SPEF
     - one for each extraction corner
     - one for each extraction corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
   * - PLL views
     - ``core_pll`` LEF and Liberty at SS, TT and FF, as the project wrote
       them
     -
   * - manifest
     - each file's size and checksum
     - each file's size and checksum

Each Liberty view is written in a session of its own with one corner loaded,
from the mode's constraints without the ``set_driving_cell`` lines. With
several corners loaded every view would get the slow corner's clock to
output, and a driving cell on the clock port would be counted into every arc.
The kit gives one set of RC rules today, so each level has one SPEF. The SDC
files are the sign-off constraints of each mode, not the layout flow's
additions, and they need the procedure named under `Port budgets`_.

Liberty against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

To be filled from the views of the hand-off. For each corner, the table will
give the worst setup and hold slack of each port group of the partition
(band inputs, band outputs, ``tx_ready``, ``tx_*`` outputs) as the top's
sign-off times it through the partition's Liberty view, beside the same
figure from the partition's own sign-off on its extracted layout and, at SS
and FF, from flat timing. The difference shows how far the views can be
trusted at the chip.

.. list-table::
   :header-rows: 1

   * - corner
     - port group
     - check
     - Liberty view (ps)
     - partition sign-off (ps)
     - flat timing (ps)
     - difference (ps)
   * -
     -
     -
     -
     -
     -
     -
