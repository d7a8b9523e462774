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

Unless a figure names another run, it comes from release run 1.0. That run
built commit e2e91bd from a clean checkout with ``make signoff``, which runs
the sign-off command on both levels and then the project's checks, and then
ran ``make handoff``, ``make census`` and ``make excerpts`` on the same
build. Both levels give SIGNOFF PASS there, and again under the sign-off
command's release bars (``signoff run --release``) on the same build. The run
record Release 1.0 gives the run. Figures from the layouts of
the closure passes before it name their run record and layout. A figure
marked (estimate) rests on the typical-only models of the SRAMs and register
files, on the partition's timing views rather than its netlist, or on powers
assigned to macros rather than measured.

Release 1.5
-----------

Release 1.5 mends one fault of release 1.4's RTL, found against
Yttrialite-TSO interface, section Frames, and lays both levels out again (run
record Release 1.5 run). Pins and outlines are unchanged. These are the
changes that the chip sees.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.5 against 1.4
   * - frames
     - a frame's first word leaves only once its first payload word is in
       the partition's payload FIFO, so a frame behind dropped segments no
       longer stops for a cycle after its first word: once a frame's first
       word has been transferred, a word follows each cycle while
       ``txN_ready`` is 1. A frame behind dropped segments may wait a cycle
       or two longer before its first word
   * - constraints of the chip
     - unchanged
   * - GDS, netlists, SPEF, timing views
     - new layouts: 33,859 cells a partition with 140 spares (33,448),
       31,453 at the top with 470 spares (31,380)
   * - power at TT
     - partition 50.03 mW (49.87); top's own cells 12.34 mW (11.68), 283.3
       mW in all with the partitions, from the sign-off runs
   * - forwarded clocks
     - each ``macN_clk`` lands between 16.6 ps before and 1.3 ps before its
       partition's frame registers at SS and FF; the MAC keeps at least
       10.7 ps at SS and 9.5 ps at FF (``runs/release-1.5/port_budgets.txt``)

Both sign-off runs end SIGNOFF OPEN, so the block is not signed off. The
partition's only open item is its cell goal (33,859 routed cells against
33,000); the top's only open item is ``levels``, which follows from it.
Every other check passed at both levels, DRC and LVS among them.

Release 1.4
-----------

Release 1.4 mends six faults of release 1.3's RTL, found against
Yttrialite-TSO interface and Yttrialite-TSO specification, and lays both
levels out again (run record Release 1.4 run). Pins and outlines are
unchanged. These are the changes that the chip sees.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.4 against 1.3
   * - core reset
     - released only once the core domain has answered a request that the
       fabric side raises after clearing its halves of the crossings, so the
       core halves see the cleared pointers before they leave reset. From
       any power-up state the core reset now lasts at least four core edges,
       and a loss of lock with no request outstanding no longer brings old
       descriptors, notices or requests back
   * - frames
     - reports that are not taken and template writes hold a port's frames
       only before a frame's first word. A frame behind dropped segments
       could still stop for a cycle after its first word in this release
       (see Release 1.5)
   * - ``DONE`` of a send whose last segment is dropped
     - follows the send's earlier frames, as every other ``DONE`` does, and
       is lost with them if a core reset cuts one of them
   * - template writes
     - a template beat for the template RAM that a leaving frame's header is
       read from waits in the partition, at most eight core cycles a frame;
       ``desc_ready`` falls only once two beats wait
   * - tags
     - every port keeps 8 tags that no other port can take, idle ports
       included, so three busy ports beside an idle one share 120 tags
       (128 before). A lone port still holds up to 104
   * - constraints of the chip
     - unchanged
   * - GDS, netlists, SPEF, timing views
     - new layouts: 33,448 cells a partition with 140 spares (34,716),
       31,380 at the top with 470 spares (30,776); each partition's
       ``tx_ready`` pin has one buffer ahead of it at the top
   * - power at TT
     - partition 49.87 mW (49.86); top's own cells 11.68 mW (11.93),
       282.0 mW in all with the partitions, from the sign-off run (282.2
       reckoned by hand)
   * - forwarded clocks
     - each ``macN_clk`` lands within 9.1 ps of its partition's frame
       registers at SS and FF; the MAC keeps at least 13.7 ps at SS and
       7.2 ps at FF (``runs/release-1.4/port_budgets.txt``)

Both sign-off runs end SIGNOFF OPEN, so the block is not signed off. The
partition's only open item is its cell goal (33,448 routed cells against
33,000); the top's only open item is ``levels``, which follows from it.
Every other check passed at both levels, DRC and LVS among them.

Release 1.3
-----------

Release 1.3 has release 1.1's function and pins. The partition is laid out
against the layout tool's crosstalk estimate, both levels carry spare cells,
and the register files' write clocks come from a branch of their own (run
records Crosstalk closure: release 1.3 and Register file write clocks). Its release run, of commit dd627af (run
record Release 1.3 run), ended with SIGNOFF FAIL at both levels under
``--release``: the partition on its open cell goal alone (34,716 routed
cells against 33,000), the top on its levels and record checks, because its
run started before the partition's had ended, so it also left the
partitions' power and current out. Every other sign-off check passed at both
levels, DRC and LVS among them, and 21 of 22 project checks passed
(``check-coupling`` fails on the top).

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 against 1.2
   * - outline, pins
     - unchanged; both levels' LEFs are the same files as release 1.2's,
       byte for byte
   * - constraints of sign-off and of the chip
     - the partition's ``tx_ready`` is taken from the mean clock arrival
       (``-min 0`` in place of ``-10``), so the top covers 10 ps more of its
       hold; the top's constraints are unchanged
   * - GDS, netlists, SPEF
     - new layouts: 34,716 cells a partition with 140 spares (29,567),
       30,776 at the top with 470 spares (30,490)
   * - partition timing views
     - moved: the median table by 26.7 ps at SS, 16.3 ps at TT and 7.8 ps
       at FF, 906 tables by more than 20 ps at SS
   * - top timing views
     - moved: the median table by 33.5 ps at SS, 23.3 ps at TT and 20.4 ps
       at FF (``scripts/liberty_compare.py`` against release 1.2's
       hand-off); the four ``scan_en`` tables against ``fabric_clk`` and
       ``ref_clk`` are gone, since the views hold ``scan_en`` at 0 as the
       functional constraints do
   * - power at TT
     - partition 49.86 mW (49.91); top's own cells 11.93 mW (11.89), 282.2 mW
       in all with the partitions, reckoned from the two runs
   * - register files' write clocks
     - one branch of their own from the fabric root, 53.9 ps ahead of the
       fabric registers' mean at FF and 128.9 ps at SS on the tree stage's
       estimate; the fabric port registers lie within 5.4 ps of the mean
       (limit 50)
   * - forwarded clocks
     - each ``macN_clk`` lands within 19.5 ps of its partition's frame
       registers at SS and FF; the MAC keeps at least 11.2 ps at SS and
       12.8 ps at FF (``runs/release-1.3/port_budgets.txt``)

Crosstalk
~~~~~~~~~

Sign-off analyses no crosstalk. The layout tool estimates it on a routed
database: it delays late edges by the wires that switch beside a net in its
timing window and hastens early ones by the net's share of wire, and takes a
factor of 1.04 on late data for the SRAM views' slew marks. ``make
check-coupling`` holds that estimate to 0 ps on each level's final database,
setup at SS and hold at SS and FF, in both modes.

The partition meets it: every layout stage times and repairs against it, and
the tool's crosstalk cures go by it. On the release layout it leaves
+17.8 ps of setup at SS and +3.0 ps of hold at FF in the functional mode,
and as much in shift. The top does not: it
times as sign-off does and misses the estimate by 552.4 ps of setup at SS and 105.8 ps of hold at SS
(77.3 ps at FF) in the functional mode, and 71.6 ps of hold at FF in shift. Its worst
nets for a chip's noise analysis are the request, report and descriptor
streams and the lanes across the inner corner into ``u_port3`` and
``u_port0`` (setup), and the host and fabric inputs into the configuration
registers and the descriptor FIFOs, the register files' write data, the reset
and clock control and the PLL's control pins (hold). Neither level's estimate
sees a whole port path, nor the coupling between the top's wires over a
partition and the partition's own.

Spare cells
~~~~~~~~~~~

Both levels carry groups of ten kit cells for metal-only changes, each one
row abutted, FIXED and dont_touch: ``TIELOx1`` and ``TIEHIx1``, ``INVx2``,
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` (with the
inverter on its select, the 2:1 mux that the kit lacks), ``SDFHx1`` and
``DFFASRHQNx1``, all RVT. Every input stands on the group's ties (the reset
flop's set and reset on the high one) and every output is open. They are
named ``spare_GROUP_KIND`` so that a frozen check can list them.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - where
   * - ``tso_port`` (each copy)
     - 14
     - a lattice of 35 um over the rows, clear of the SRAMs' halos
   * - ``tso_top``
     - 47
     - a lattice of 50 um over the rows, and three groups each beside the
       PLL's control pins (``spare_pll*``, outside the keep-out), the PLL
       control (``spare_pllctl*``) and the configuration decode
       (``spare_cfg*``)

A change reworks M1 and above and leaves the cells in place. A spare flop
takes its clock by cutting CLK from the low tie and joining the nearest leaf
net of the wanted tree, and the change is timed again at both corners. The
reset flop takes its reset from the output of that domain's reset
synchronizer. ``SDFHx1`` takes a synchronous reset through the group's NOR2 or
AOI21 on D, and can join a scan chain: SE goes to the nearest ``scan_en``
buffer net, and one hop between two neighbouring chain flops is split through
it, so the chain grows by one flop and flips polarity. The planned fix of the
PLL control's three hazards (design review) would take a flop, an OAI21, an
inverter and a NOR2 from the ``spare_pllctl*`` groups for the settings fetch,
one or two flops with their set and clear gates from the ``spare_cfg*`` groups
for a reset just after a loading write, and NOR2, NAND2 and AOI21 cells from
the ``spare_pllctl*`` and nearby groups for the zero test of the dividers.

Release 1.2
-----------

Release 1.2 has release 1.1's function and pins, laid out anew from the
sources with fewer repair buffers (run record Area recovery: release 1.2).
Its release run is the second release run, of commit 20603cb (run record
Release 1.2 run): the partition gives SIGNOFF PASS, the top SIGNOFF OPEN on
its cell goal alone (30,490 routed cells against 27,500, on the pending
list), every project check passes, and ``make handoff`` wrote both levels'
hand-off from the files that sign-off judged.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2 against 1.1
   * - outline, pins
     - unchanged; both levels' LEFs are the same files as release 1.1's,
       byte for byte
   * - constraints of sign-off and of the chip
     - unchanged; only the layout flow's own constraints changed
   * - GDS, netlists, SPEF
     - new layouts: 29,567 cells a partition (32,791), 30,490 at the top
       (33,434)
   * - partition timing views
     - moved: the median table by 10.3 ps at SS, 6.9 ps at TT and 4.2 ps at
       FF, 375 tables by more than 20 ps at SS
   * - top timing views
     - moved: the median table by 31.8 ps at SS, 26.6 ps at TT and 22.6 ps
       at FF, 2,536 tables by more than 10 ps at SS (``scripts/liberty_compare.py``
       against release 1.1's hand-off); the fabric tree reaches its
       registers later (mean 410 ps at SS in flat timing). The hold arcs of
       ``scan_en`` against ``fabric_clk`` and ``ref_clk`` are no longer in
       the views, because the session that wrote them took the layout
       flow's loose bound on ``scan_en``, which has no hold check. They are
       not true arcs (see `Hand-off views`_)
   * - power at TT
     - partition 49.91 mW (49.98); top 282.34 mW (282.62), 11.89 mW of it in
       the top's own cells (11.87)
   * - scan chains
     - the same count, lengths and polarities (section Test); the order of
       the flops inside each chain changed
   * - forwarded clocks
     - each ``macN_clk`` lands within 7.2 ps of its partition's frame
       registers at SS and FF; the MAC keeps at least 27.2 ps at SS and
       6.2 ps at FF (``runs/release-1.2/port_budgets.txt``)

The first release run, of 825ef34, is not a release: its top missed its
power goals, ``mac3_clk`` missed the MAC's margins and its hand-off stopped
before it wrote the top's views.

Unless a figure names release 1.2, the figures below are those of release
1.0 or 1.1.

Release 1.1
-----------

Release 1.1 changes one rule at the host interface and nothing that the
chip places or connects. A PLL_CFG write whose dividers equal those that
the PLL runs with is now taken and ignored, with no core reset and no
``RESET`` reports, so a driver's start-up and reload writes no longer cut
every send in progress. Yttrialite-TSO interface, section Register write,
gives the rule, how the host tells a load from an ignored write, and what
each reset does to PLL_CFG and to the PLL. A driver writes PLL_CFG after
every fabric reset, since that reset returns the register to 15/2 while the
PLL keeps its dividers.

The top was changed by an ECO on release 1.0's routed database (run record
ECO 1): 53 cells of new logic and 14 hold buffers were added, 5 cells were
resized, and no cell of release 1.0 moved or went. The partition is
unchanged.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against 1.0
   * - outline, pins, LEF abstract
     - unchanged (the LEF is the same file, byte for byte)
   * - constraints
     - unchanged
   * - GDS, netlists, SPEF
     - changed by the ECO's cells and 164 rerouted nets
   * - timing views
     - the median table moved by 0.2 ps at SS and 0.1 ps at FF. 25 host
       outputs (``rpt_data`` and ``rdreq_data`` bits) leave up to 49 ps
       later at the smallest load (156 ps at the largest, SS), because the
       ECO's repair padded their paths for hold at FF. The view's minimum
       period of ``ref_clk`` rose from 687 to 809 ps at SS, against its
       6.4 ns period; its cause was not traced
   * - PLL views, partition views
     - unchanged

Against the ECO top's own sign-off, the views read as release 1.0's did
(``liberty_check.rpt`` of the release 1.1 hand-off): the early clock to
output sits up to 57.7 ps below sign-off (``rpt_valid`` at SS, where release
1.0 had ``rpt_data[33]`` at 57.5 ps) and up to 32.0 ps at TT
(``rpt_data[47]``), on the safe side as before, and the setup of
``desc_valid`` 9.6 ps above at SS. The other rows agree within 7.2 ps.

Unless a figure names another run, the figures below are those of release
1.0, which stand for 1.1 where the ECO did not move them: the power, IR
drop, clock, port and test figures of 1.1 are in the run record Release 1.1.

After release 1.1, ECO 1 was folded into the sources (Yttrialite-TSO README,
section Fold of ECO 1). The top is then laid out anew from them, with no ECO,
so a later release's GDS, netlists, SPEF and timing views are those of its
own run and not ECO 1's edit of release 1.0.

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
partition. The built outline, from the sign-off report and the final DEF of
the top, is as follows.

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
block. The top's LEF view has the bounding box as its size and blocks every
layer over the L's two rectangles alone, so the notch stays free (see
`Hand-off views`_). The chip's floorplan must let the PCIe controller
overlap the bounding box there.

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
and 100 ps of hold to the reference. Flat timing meets that window on every
pin in both modes, with at least 5,713 ps of setup at SS and 31.5 ps of hold
at FF (on ``fb_div[0]``) beyond it. After a reset or a settings load the PLL
relocks within 32 reference cycles.

The frame ports are timed to the core clock, and each MAC receives that clock
on ``macN_clk`` beside its frame pins. The top's constraints count ``txN_*``
from the mean arrival of ``clk_core`` at the registers, and the tree brings
the edge at ``macN_clk`` to the mean arrival at port N's frame registers. A
MAC that samples ``txN_*`` and drives ``txN_ready`` on ``macN_clk`` then sees
the 340 ps budget. The forwarded clocks reach their pins later on the
detailed routes than the global routes predict, so at the global route the
flow aims each one early by that drift. The drift is taken as 13 ps for
ports 0 to 2 and 20 ps for port 3, whose branch is the longest. Aimed 13 ps
early, port 3's clock came 21 to 23 ps late at SS on four layouts in the run
record Third pass: hold repair volume, the frame ports' ready window and
margins. Since release 1.5 every port aims a further 7 ps early, because the
MAC's window is wider on the early side, and a port that is late on the
global routes loses delay buffers of the clock tree step as well as an
early one gaining them (run record Release 1.5 run). In shift each
``macN_clk`` carries the test clock.

The project's port clock check holds each ``macN_clk`` to 30 ps of its frame
registers and takes the offset off the frame ports' slack. An early clock
costs the outputs' setup and ``txN_ready``'s hold, and a late one the
outputs' hold and ``txN_ready``'s setup. What is left is the MAC's margin on
top of the 340 ps budget, and it must not be negative. The check passes at
SS and FF. The offsets and the least margins left are as follows (a negative
offset is an early clock).

.. list-table::
   :header-rows: 1

   * - clock
     - offset, SS and FF (ps)
     - ``txN_ready`` setup, SS (ps)
     - ``txN_ready`` hold, FF (ps)
     - outputs' setup, SS (ps)
     - outputs' hold, FF (ps)
   * - ``mac0_clk``
     - -3.90, -5.96
     - 32.00
     - 22.68
     - 102.58
     - 61.78
   * - ``mac1_clk``
     - -1.24, -6.63
     - 48.40
     - 22.21
     - 87.41
     - 51.55
   * - ``mac2_clk``
     - -9.82, -9.23
     - 65.12
     - 18.99
     - 112.78
     - 38.48
   * - ``mac3_clk``
     - +5.22, -6.60
     - 10.97
     - 22.71
     - 97.67
     - 47.96

The least margin is 10.97 ps of setup on ``tx3_ready`` at SS, where
``mac3_clk`` comes 5.22 ps late.

Inside the block the tree gives the register files' clock pins targets of
their own. A write clock comes at least 30 ps ahead of the mean arrival at
its clock's registers, which covers most of the files' 50 ps hold on the
completions. A read clock aims at the core registers' mean arrival, at the
clock tree step and again on the global routes after their repair, which
may buffer the wire to a file whose tap climbed the tree (run record
Release 1.5 run). Neither reaches a pin of the block.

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
timer at the chip needs that procedure or the same reference. The hand-off
also gives each mode's constraints as the timer writes them out at each
corner, with that register's clock pin named (see `Hand-off views`_).

The partition's own budgets, and how the top holds them in all four placed
contexts, are derived in Yttrialite-TSO specification, section Partition port
budgets. The partition's frame output holds two words, so ``tx_ready``
reaches only six flops a few gates from the pin (the read pointer,
``tx_valid``, the full flag and the send-end count) and none of the word
registers (Yttrialite-TSO specification, section Frame output). The top must
land ``tx_ready`` between the hold and the setup of those flops. The
partition takes it at 565 ps maximum and -10 ps minimum, which keeps its
paths short and pads the shortest of them a little. The top's layout flow
holds ``txN_ready`` 5 ps past the mean arrival, beyond the 0 that sign-off
asks, so that a forwarded clock that lands a few ps early still leaves the
MAC its hold. It holds no more, because a forwarded clock that lands late
takes as much from the setup of ``txN_ready``. Held 15 ps, the paths kept
9.6 ps of flat setup at SS, and a late ``mac3_clk`` took it (layout t5 in
the run record Third pass: hold repair volume, the frame ports' ready window
and margins). The MAC's own budget at the die pins is unchanged.

Flat timing found every group of partition pins positive in all four
contexts, in both modes at SS and FF. The least slack through them is on
``tx_ready``, 16.18 ps of setup at SS in ``u_port3`` and 28.22 ps of hold at
FF in ``u_port2``.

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
together from power-up and releases each after its minimum length, on the
RTL and on the top's synthesized netlist. The core reset then ends only when
lock is high, no requested block is outstanding and the core clock has been
seen to run in reset, at least four core edges, from any power-up state.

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
polarities below are those of the scan shift check.

.. list-table::
   :header-rows: 1

   * - chain
     - owner
     - flops
     - polarity
   * - ``scan_in[4N+3]``, ``scan_in[4N+1]`` to the same ``scan_out`` bits
     - ``u_portN``, two chains
     - 2,046 each
     - true
   * - ``scan_in[4N+2]``, ``scan_in[4N]`` to the same ``scan_out`` bits
     - ``u_portN``, two chains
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
apart along the straps. Sign-off counted 123 VDD and 108 VSS pin shapes. The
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
     - 0.343%
     - 1.450%
     - 1.792%
   * - VSS
     - 0.313%
     - 1.755%
     - 2.067%
   * - VDDA
     -
     - 0.0004%
     -

The worst drop of both nets at the top lies at the partitions. The sums are
the project's IR split check, which adds the two levels' sign-off reports.

The top's sign-off power, 282.6 mW at TT on the bench's workload run, is the
whole block. It adds three parts:

.. list-table::
   :header-rows: 1

   * - part
     - power
     - source
   * - four partitions
     - 199.9 mW
     - each copy at the 49.98 mW of the partition's own sign-off run
   * - register files and PLL
     - 70.8 mW (estimate)
     - their Liberty views and the powers assigned above
   * - the top's own cells
     - 11.9 mW
     - clock tree 4.1 mW, registers 5.5 mW, logic 2.3 mW

The sign-off command counts a partition at its own run's power only where it
finds that run's report in the build. Without it, each copy counts what its
timing view states, which is nothing, and the top reads 82.7 mW. That is the
figure that a rehearsal of the top on layout t8 of the third closure pass
gave: that rehearsal ran where the partition's report was out of reach. A run
of the top's power check alone on the release 1.0 build, with the partition's
report left out, gave 82.71 mW again (run record ECO 1, section Power).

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

The VDDA figure (0.0004%) does not measure the wire from the bumps to the PLL.
The bump sites sit on the PLL's own M9 pins, so the solver lands the PLL's
4 mW on a node that the bumps feed directly and sees no wire in between. The
current still crosses about 11 um of the 6 um M9 pins, from a bump to the
middle of each half of its pin, about 0.4 ohm for the two pins together, or
about 2 mV (0.3%) at 5.7 mA. That figure is an estimate, made by hand in the
run record tso_top first pass to GDS, section Power grid, and no run has
measured it. It lies well inside the 2.0% (14 mV) that VDDA may drop at the
top.

Partition placement
-------------------

The partition is placed four times by the top's floorplan. The rules below
are what its views and budgets assume, and the project's floorplan check
holds the routed top to them.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - built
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
     - 54.22% routed
   * - routing over it
     - M7 alone for the top's signals, M7 to M9 for power
     -
   * - band
     - a top register above each partition for every band port
     - 40.536 um band

The partition routes on M1 to M6. Its pins are on M5, all on the top edge but
``tx_*``, which are on the bottom edge, with ``clk`` at the middle of the top
edge. Its supply pins are its M6 straps, 28 shapes each of VDD and VSS,
which the top's M7 straps cross and join. The top's tree reaches each
partition's ``clk`` early by the partition's own insertion delay, read from
the partition's clock report (270.6 ps at SS) plus about 10 ps for the pin's
slew, so that the band's registers and the partition's registers are clocked
together.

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
run and its figures. The same run in the bench of release run 1.0, on the
two-word frame output, gives the same figure (42.23 cycles a segment).

``BAD_QUEUE`` cannot be reached. The queue field of a packet has 6 bits and
``NUM_QUEUES`` is 64, so every queue number is in range. The bench's
``errors`` run probes queues from 32 up and reports no ``BAD_QUEUE`` up to
queue 63.

The hold margins are thin by design. The layout flow repairs hold to a
margin of 10 ps in the partition and 8 ps at the top, and pads only the ends
that miss it. Ends that meet the margin by a few ps keep that slack and no
more, so the chip should expect no more hold in hand at the block's ports
than the figures here.

.. list-table::
   :header-rows: 1

   * - timing
     - setup, SS (ps)
     - hold, FF (ps)
   * - partition sign-off
     - 11.3, ``tx_ready`` to the read pointer
     - 9.2, a scan hop
   * - top sign-off, partitions as timing views
     - 25.3, ``tx3_ready`` into ``u_port3`` (estimate)
     - 7.7, a scan hop in the request FIFO
   * - flat timing, both levels
     - 16.2, ``tx3_ready`` into ``u_port3``
     - 8.3, in both modes

The partition routed with 32,791 cells, of them 3,840 hold buffers, and the
top with 33,367 cells, of them 3,375 hold buffers (the buffer census). With
the repair that also padded ends meeting the margin, the top had routed with
61,558 cells and 28,755 hold buffers (run 8 in the run record Second pass:
top timing closure, flat timing and forwarded clocks, counted in the run
record Third pass, section Buffer census).

The host latency that the block covers depends on how many ports are busy. A
64 KB send alone on its port meets its cycle target when the host answers
every request at the same latency, up to 300 ns, and the bench measured 4,381
cycles against 4,500 (workload run, at both levels). Where the latencies
differ, the count also holds the wait from the first completion to the last
completion of the first segment. With four ports busy, the 128 tags carry all
four at the MAC rate only while a tag lives up to about 164 ns, and at 300 ns
the block carries about half of that, as Yttrialite-TSO specification, section
Tags and host latency, derives.

``txN_error`` is always 0, since a poisoned segment is dropped before its
first word.

Three cases of the PLL control, found by the review of ECO 1 and present
since release 1.0, are not handled (Yttrialite-TSO specification, section
Known limitations). A fabric reset of minimum length just after a loading
PLL_CFG write can let the core leave reset while the PLL is being switched
off, so a second ``RESET`` follows. A fabric reset during the PLL's settings
fetch can give the PLL a mix of the old and the reset dividers. A divider of
0 never locks, and only a fabric reset followed by a reference reset
recovers. The driver should avoid all three.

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
  (688 of 3,440 at the top, 68 of 336 in the partition). Markers of rules
  that stock blocks also break were not judged, 770,208 of 16 rules at the
  top and 35,884 of 12 rules in the partition.
* LVS traced the metal and vias to the cells' pins and extracted no device,
  since the kit has no LVS deck. At the top the partition is traced to its
  pins only.
* The kit has no antenna rules, and no antenna check was made.
* Power and IR drop are static and estimated as above. Dynamic drop and
  electromigration were not analysed, and the bumps are modelled as block
  pins with no package.
* One set of RC rules serves the slow and the fast corner, so there is one
  extraction.
* Sign-off analyses no crosstalk. The partition meets the layout tool's
  estimate, the top does not (section Crosstalk above), and the estimate of
  each level stops at its own pins.
* Flat timing runs at SS and FF only. The four-state check of the outputs
  after reset runs on the RTL only.
* Equivalence of the netlists with the RTL was proved with ``scan_en`` and
  ``test_mode`` at 0, and the scan outputs were left out. In the partition's
  comparison with the RTL the next states of 130 of 8,154 registers (bits of
  ``u_hdr.ip_length`` and others) were not proved. They rest on 64 random
  runs of 20,000 cycles, which found no difference.
* The sign-off crossings check is structural. Gray coding and the stability
  of data across crossings are left to the bench, and crossings inside the
  register files are not seen.
* Scan capture and test patterns, as above.

Hand-off views
--------------

``make handoff``, run after ``make signoff`` in the same checkout, writes the
views of each level into ``build/handoff/tso_top/`` and
``build/handoff/tso_port/``. The GDS and DEF are the files that the level's
sign-off judged, and the other views are written from the same final routed
database. In
the names below LEVEL is ``tso_top`` or ``tso_port``, CORNER is ``ss``,
``tt`` or ``ff``, and MODE is ``func`` or ``shift``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the merged GDS that sign-off judged. The top's holds the partition's
       GDS, and the SRAMs, register files and PLL stay empty cells named
       after their macros
   * - ``LEVEL.def``
     - the final routed DEF that sign-off judged
   * - ``LEVEL.lef``
     - the abstract, with the pins and every layer that the level uses
       blocked. The top's has the bounding box as its size and blocks the
       L's two rectangles alone, which leaves the notch free
   * - ``LEVEL_CORNER.lib``
     - the timing view at SS, TT and FF, functional mode
   * - ``LEVEL.v``
     - the netlist without taps, fill and decaps, byte for byte the flow's
       final netlist (at the top, the one that ``make top-equiv`` proves
       equal to the RTL)
   * - ``LEVEL.phys.v``
     - the netlist with every cell, supplies connected
   * - ``LEVEL.spef``
     - the final extraction, for all three corners
   * - ``LEVEL.MODE.sdc``
     - the sign-off constraints of each mode as committed
   * - ``LEVEL_CORNER.MODE.sdc``
     - the same constraints as the timer writes them out at each corner
   * - ``core_pll.lef``, ``core_pll_CORNER.lib``
     - with the top only, the PLL's views as the project wrote them
   * - ``liberty_check.rpt``
     - the timing views against the level's own sign-off (see
       `Liberty against sign-off`_)
   * - ``MANIFEST.txt``
     - every file's size and SHA-256

Each Liberty view is written in a session of its own with one corner loaded,
from the functional constraints without the ``set_driving_cell`` lines. With
several corners loaded every view would get the slow corner's clock to
output, and a driving cell on the clock port would be counted into every arc.
The top's view times only the ports of the fabric and reference clocks,
because the core clock starts inside the block at the PLL. The frame ports
and the forwarded clocks have no arcs in it, and the chip times them against
``macN_clk`` with the budgets under `Port budgets`_.

The top's views hold ``test_mode``, ``test_clk``, ``scan_en`` and
``scan_in`` at 0, as the functional constraints do, so none of these pins
has an arc. ``scan_en`` does reach the scan enable of registers on the
fabric and reference trees, but it is 1 only with ``test_mode`` at 1, when
``test_clk`` clocks every register and ``fabric_clk`` and ``ref_clk`` reach
none. An arc of ``scan_en`` against either clock therefore times a transfer
that never happens. The chip changes ``scan_en`` only while the test clock
is stopped, since no capture mode is timed (see `Test`_).

Release 1.1's views had setup and hold arcs of ``scan_en`` against both
clocks, and release 1.2's had the setup arcs alone. Both came from the
session that wrote the views, which freed ``scan_en`` of its case analysis
as the layout flow does. In release 1.2 that session also took the flow's
loose bound on ``scan_en``, which has no hold check, so its setup arcs read
the delay of a net buffered for slew and load alone (1,561 ps against
``fabric_clk`` at SS, more than the clock's period). Since release 1.3 the
session keeps the case analysis, and the views have no ``scan_en`` arcs.

Each level has one SPEF, because the kit's extraction rules hold one corner,
and sign-off uses that extraction at SS, TT and FF alike. ``make handoff``
stops where the rules hold more than one corner, since each would then need
an extraction of its own.

The committed SDC files are the sign-off constraints of each mode, not the
layout flow's additions, and they need the procedure named under
`Port budgets`_. The written ones name the reference register's clock pin
instead, so they read without it, but each holds for its own corner's
parasitics alone. Both keep the mode's case analysis. The manifest lists
every file of the folder, and the hand-off fails where the folder holds a
file that it did not make.

The hand-off fails too where a manifest's GDS or DEF is not the file whose
SHA-256 the level's sign-off report records, or the partition's GDS, LEF or
Liberty not those that the top's sign-off took. Sign-off writes its own
netlist from the DEF and extracts its own parasitics, so the netlists and
the SPEF have no recorded sum to be held to.

Liberty against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/liberty_check.py`` sets each level's timing views beside the same
level's own sign-off timing on the extracted layout, corner by corner, and
checks first that sign-off read the layout whose views it compares. For the
worst port of each interface it gives the setup and hold arcs of the inputs,
the clock-to-output arcs of the outputs, and one input path that sign-off
reported in full. Sign-off's value is implied by its slack with the port
delays, uncertainty and reference arrival of its constraints, or read from
the reported path. The reference arrival and the port slews come from a
reported setup path of the clock, or, where sign-off lists none at that
corner, from a hold path: the reference time is the mean of the pin's early
and late arrivals, so either side gives the other. A slack-based value includes the delay of the driving
cell that sign-off puts on each input, the clock included. The views are
read at sign-off's slews and load, and their clock-to-output arcs with the
level's cell derate, as a timer at the chip reads them. The difference shows
how far the views can be trusted at the chip.

The tables give the differences (view less sign-off) of release run 1.0's
hand-off, in ps, by arc and corner. Where the worst port of an interface
changes between corners, the row names its group. For setup, hold, late
output and reported path arcs a negative difference means the view is
optimistic, and for early outputs it means the view is pessimistic. Rows
marked (estimate) end on a register file, whose model is typical-only. The
full values, slews and loads stand in ``liberty_check.rpt`` of each level's
hand-off folder.

.. list-table:: ``tso_port``
   :header-rows: 1

   * - port
     - arc
     - SS
     - TT
     - FF
   * - ``tx_ready``
     - reported path to the read pointer
     - -1.5
     - -0.6
     - -0.7
   * - ``tx_ready``
     - setup
     - +1.2
     - +1.7
     - +1.3
   * - ``tx_ready``
     - hold
     - -2.4
     - -1.8
     - -3.4
   * - ``desc_valid``
     - setup
     - +22.7
     - +5.5
     - +2.7
   * - ``desc_data[47]``
     - hold
     - -5.9
     - -4.1
     - -2.9
   * - ``lane_*``
     - setup
     - +5.2
     - +4.0
     - +3.3
   * - ``lane_data[71]``
     - hold
     - -4.6
     - -3.9
     - -3.3
   * - ``rpt_ready``
     - setup
     - +8.5
     - +8.5
     - +6.2
   * - ``tx_data``
     - late output
     - -13.4
     - -9.5
     - -7.4
   * - ``tx_data``
     - early output
     - -8.9
     - -7.0
     - -5.7
   * - ``rpt_data``
     - late output
     - -6.4
     - -4.8
     - -3.9
   * - ``rpt_data``
     - early output
     - -5.4
     - -4.0
     - -2.8
   * - ``rdreq_valid``
     - late output
     - -4.1
     - -3.2
     - -2.8
   * - ``rdreq_data``
     - early output
     - -4.3
     - -3.3
     - -2.9
   * - ``lane_credit``
     - late output
     - -6.9
     - -5.4
     - -4.7

.. list-table:: ``tso_top``
   :header-rows: 1

   * - port
     - arc
     - SS
     - TT
     - FF
   * - ``cpl_valid``
     - reported path to a register file's write clock (estimate)
     - +2.3
     - +1.4
     - +1.2
   * - ``cpl_valid``
     - setup (estimate)
     - +2.1
     - +1.9
     - +1.6
   * - ``cpl_*``
     - hold (estimate)
     - -5.5
     - -1.2
     - -4.1
   * - ``desc_valid``
     - setup
     - +8.6
     - +7.2
     - +6.2
   * - ``desc_data[127]``
     - hold
     - -4.8
     - -4.2
     - -3.8
   * - ``rpt_ready``
     - setup
     - +3.5
     - +2.3
     - +2.2
   * - ``rdreq_data[11]``
     - late output
     - -6.1
     - -5.4
     - -4.8
   * - ``rdreq_*``
     - early output
     - -4.7
     - -0.7
     - -13.4
   * - ``rpt_data``
     - late output
     - -5.5
     - -7.1
     - -6.5
   * - ``rpt_data``
     - early output
     - -57.5
     - -44.8
     - -3.8
   * - ``desc_ready``
     - late output
     - -1.1
     - -4.3
     - -4.2

Sign-off's values include the delay of the driving cell that sign-off puts
on each input, the clock included, and that delay grows with the port's
load. The views are written without those cells, and a timer at the chip
adds its own clock network in their place. At SS the driving cell on the
clock port takes 9.6 ps in the partition (``clk``) and 9.4 ps at the top
(``fabric_clk``), which accounts for most of the late outputs' negative
differences. An input's slack-based value follows the worst path that
sign-off lists for some endpoint, so the port's own worst path may be
hidden.

The largest optimistic differences are 13.4 ps on the partition's
``tx_data`` late outputs at SS, of which the clock's driving cell is about
9.6 ps, and the hold arcs of the band and completion inputs, up to 5.9 ps
in the partition and 5.5 ps at the top (estimate). Two rows stand out, both
on the pessimistic side, and were not traced further: the partition's
``desc_valid`` setup at SS (+22.7 ps, into a clock gate's enable) and the
top's ``rpt_data[33]`` early output at SS and TT (-57.5 and -44.8 ps, where
the other early outputs lie within 13.4 ps).

The partition's view has no arcs on ``test_mode`` and ``tx_error``, which
are constant. The top's view has none on the frame ports, the forwarded
clocks and the MAC resets, the scan and test ports, and ``rdreq_data[95:73]``,
which are reserved and tied to 0 (625 pins in all).

Report excerpts
---------------

``make excerpts``, run after ``make signoff``, cuts short excerpts from both
levels' sign-off reports and from the project's checks, one text file per
topic, and writes them into the folder that ``EXCERPTS_DIR`` names
(``runs/release-1.2/`` unless it is set). Each
file names the build files that it was cut from. Where a file or a section
is missing or a line does not read, nothing is written. The excerpts of
release run 1.0 are committed under ``runs/release/``, and the timing, flat
timing, port clock, PLL and IR figures of these notes are taken from them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``timing.txt``
     - each level's worst setup and hold slack in both modes at SS, TT and
       FF, the worst of its register, port and reset checks as the sign-off
       report's figures give it, with the worst paths and their checks
   * - ``port_budgets.txt``
     - flat slack through the partition pins of each placed copy, the port
       registers' clock arrivals and the forwarded clocks with what they
       leave the MAC
   * - ``pll_window.txt``
     - flat slack of the PLL's control pins against the reference
   * - ``flat_timing.txt``
     - flat WNS and TNS in both modes at SS and FF
   * - ``ir.txt``
     - the IR split between the levels and each level's own drops
   * - ``verdicts.txt``
     - each level's sign-off verdict and checks, and the project checks
