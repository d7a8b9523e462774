Yttrialite-TSO sign-off checks
==============================

Each level, the partition ``tso_port`` and the top ``tso_top``, is signed off
by the installed sign-off command with its configuration in ``signoff/``
(``signoff/tso_port.toml`` and ``signoff/tso_top.toml``). The top that ships
is the one that the flow builds from the sources in ``build/tso_top``, and
the checks below read it. Release 1.1 shipped ECO 1's top, made from release
1.0's routed top and signed off on a configuration of its own. ECO 1 has
since been folded into the sources (Yttrialite-TSO README, section Fold of
ECO 1). The sign-off command judges one level at a time and takes the
partition at the top as a black box with its timing view. What it does not measure, across the levels or
outside its own checks, is covered by the project's checks below. Each is a
make target that reads the latest layout of each level, writes its report
under ``build/checks/``, and fails where a file it needs is missing, a line of
its input cannot be read or a report lacks the section it needs. A missing
input is never a pass.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - limit
   * - ``check-frozen-rebuild``
     - the partition's and the frozen top's synthesized and final netlists, DEFs and SPEF
       files, as rebuilt, against the release run's sums in ``runs/release-1.3.sha256``.
       Not applicable in release 1.3, which has no frozen start: only its twin runs
     - byte for byte
   * - ``check-scan-shift``
     - a pattern through every scan chain of each level's final netlist
     - exact length and polarity of each chain
   * - ``check-four-state``
     - control outputs after reset, in four-state simulation, of the RTL of
       each level and of the top's synthesized netlist
     - never x or z
   * - ``check-slvt``
     - SLVT share of the standard cells of each level's final netlist
     - at most 28%
   * - ``check-floorplan-top``
     - partition utilization, partition orientation and channels, PLL keep-out
     - 54% +- 1.5%, one orientation, channels up to 12 um, 10 um ring
   * - ``check-ir-split``
     - static IR drop of both levels from sign-off's reports
     - 0.5% partition, 2.0% top, 2.5% together, VDDA 2.0%
   * - ``check-port-clocks``
     - clock arrival at port registers flat across both levels, and ``macN_clk``
     - 5% of the period or 30 ps, whichever is larger; 30 ps for ``macN_clk``
   * - ``check-flat-timing``
     - flat timing of both levels with extracted parasitics
     - no negative slack, in both modes at SS and FF
   * - ``check-coupling``
     - the layout tool's crosstalk estimate on each level's final database
     - setup at SS, hold at SS and FF, both modes: not below 0 ps

``make checks`` runs every check and every ``-bad`` twin to the end and prints
one line for each with a closing count. The same lines go to
``summary.txt`` in the checks folder once the last check has ended, and
``make excerpts`` reads them from there. Each ``-bad`` twin runs its check on
small faulty inputs in ``tests/cases/CHECK_bad/`` and passes only when the
check fails with the expected lines. The scan shift and four-state checks run
in the simulator through ``SIM_RUN``, and the two timing checks are Tcl
scripts for the router, run through ``PNR_RUN`` (see ``tools/``).

Frozen rebuild
--------------

An ECO starts from the frozen release's routed database, so that database must
be the one that was released. ``make`` rebuilds it from the unchanged RTL and
scripts, and ``sha256sum --strict -c`` holds eight files to the sums that the
release run wrote with ``make release-sums``: each level's ``1_synth.v`` and
its final ``.def``, ``.v`` and ``.spef``. The GDS is not among them, because
the stream writes its date into it, but the DEF that it is streamed from is.

No ECO starts from release 1.3 yet, so the check is not applicable in its
``make signoff``: it is left out of ``make checks``. Its sums,
``runs/release-1.3.sha256``, are
written in the release run after ``make signoff``, and the check joins
``make checks`` with the next ECO (ECO patches, section Adding a patch).
Release 1.0's sums, ``runs/release-1.0.sha256``, stay as a record and no
check reads them.

The ``-bad`` twin still runs. It writes the sums of the current build, which
the check must pass, and changes one of them, on which it must fail, naming
``tso_port/1_synth.v``.

Scan shift
----------

``scripts/scan_shift.py`` traces each chain from ``scan_in[i]`` to
``scan_out[i]`` with ``test_mode`` and ``scan_en`` held at 1. It follows scan
flops, lockup latches, the partition's own chains inside the top, and any gate
that the held inputs leave transparent, such as the ``test_mode`` gate on
``scan_out``. Each cell's function comes from its Liberty file. This gives each
chain's length and polarity: the kit's scan flop drives only ``QN``, so every
flop inverts, and repair may add inverters. A chain that forks, stops, loops or
ends on another ``scan_out`` bit fails here, as does a scan flop outside every
chain.

A testbench is then written for the netlist. The functional data inputs
named by ``--toggle`` (the host and frame inputs at the top, the band and
frame inputs of the partition) take new random values on every shift cycle,
so a pattern that still comes out whole shows that no scan flop takes them in
shift. This is the assertion behind the shift mode's cut checks: the D pins
of the scan flops, and the partitions' ``tx_ready``, whose endpoints inside
the partition are all D pins of scan flops (the frame output's read pointer,
occupancy and send-end flops). Every other input is held
at 0, which also asserts the active-low resets, so the run shows that
``test_mode`` holds them off as the specification's section Scan requires. A 64-bit pattern
that starts with 0011, so that it holds both transitions, is followed by bits
of its own for each chain, and is shifted on the test clock at 100 MHz. The
simulator runs the netlist in four states from x with the kit's cell models.
The other threshold flavours are copies of the kit's RVT models, made at run
time under the flavour's names. Each ``scan_out`` bit must show its pattern,
in the chain's polarity, exactly from the shift that equals the chain's length
and for all 64 bits.

The bad input is two chains of three flops in which one chain is clocked
through a clock gate whose test enable is tied low. The trace passes, and the
simulation fails::

   scan_out[1] is x after 3 shifts, expected bit 0 of the pattern inverted
   FAIL scan_shift: the simulation ended with status 1

A second bad input, one chain of three flops whose middle flop's clock is
ORed with a functional input, passes with that input held low and fails when
it toggles::

   toggled on every shift cycle: data_in
   scan_shift: 1 chains, 64 bits compared, 19 wrong
   FAIL scan_shift: the simulation ended with status 1

Four-state outputs
------------------

The harnesses in ``tests/four_state/`` drive the clocks at their rates and the
resets as the interface's section Resets gives them, each reset low together
from just after time 0 and released after its minimum length (16 ns, 16 ns and
51.2 ns). Data buses are left at x while their valid is 0, so that no control
output may depend on them. Every 100 ps the harness samples each control
output, starting where the reset has acted on it.

.. list-table::
   :header-rows: 1

   * - outputs
     - checked from
   * - ``desc_ready``, ``rdreq_valid``, ``rpt_valid``, ``scan_out``
     - 2 ns, two fabric edges after the resets fall
   * - ``macN_rst_n``
     - 5 ns, once the core reset is asserted
   * - ``txN_valid``, ``txN_start``, ``txN_end``, ``txN_error``
     - the fourth edge of ``macN_clk``, since the core clock starts only after
       lock
   * - the partition's control outputs, ``lane_credit`` included
     - its fourth clock edge in reset

The top run also fails when the core reset is not released within 3 us or
``desc_ready`` is not 1 500 ns after it, and the partition run when
``desc_ready`` is not 1 after 500 cycles.

``check-four-state-top-netlist`` runs the top harness once more on the top's
synthesized netlist, with the kit's cell models and the partitions as RTL.
In the RTL an unknown condition takes an ``if``'s else branch, so a register
that powers up unknown can pass there and still leave the netlist unknown.
The run fails, naming the file, when the netlist has not been built.

The bad input is a partition whose ``tx_valid`` is a register without reset.
Alone, inside the top and inside the top's netlist it gives::

   ERROR: ...: 4.95 ns: tx_valid is unknown
   ERROR: ...: 334.75 ns: tx3_valid is unknown

SLVT share
----------

At most 28% of the standard cells of each level may be SLVT cells, which the
kit names with the suffix ``_SL``. ``scripts/netlist_cells.py``, which also
reports the mix after synthesis, counts them in each level's final netlist.
Since each level is held to the limit, the whole block is held to it too. The
bad input is a netlist of seven cells, three of them SLVT, which gives
``SLVT share 42.9% is over the 28% limit``.

Top floorplan and PLL keep-out
------------------------------

``scripts/floorplan_top.py`` reads the top's final DEF, the partition's final
DEF and the LEF views, and holds them to the specification's section
Floorplan.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - partition utilization
     - cells, taps and macros over the core, fill and decap left out, within
       1.5 points of 54%, the band that the placed partition is held to. The
       core is the one that the partition flow records, because rows are cut
       away beside the macros at the core's edge.
   * - partitions
     - four instances of the partition, all in one orientation, and a LEF view
       of the partition DEF's size
   * - partition channels
     - the partitions stand side by side, with gaps of at most 12 um
   * - PLL keep-out cells
     - no instance but the PLL overlaps the ring 10 um around its outline
   * - PLL outline signal wires
     - no signal wire or via over the outline, on any layer, except the PLL's
       own nets on their pins
   * - PLL keep-out signal wires
     - no signal wire or via in the ring except the PLL's own nets, each in
       the lane straight east of its pin
   * - PLL outline supplies
     - no supply wire or via over the outline but VDDA and VSS

Regular wires are taken with half their width beyond each end, as DEF gives
them, special wires as drawn, and vias at their centre. A base case passes, and
each of nine cases with one fault fails on it: a partition short of macros
(34.76%), a partition DEF narrower than its LEF view, a 15 um channel, a
mirrored partition, a tap cell 3 um east of the PLL, an M2 wire across it, a
via inside it, an M5 wire through the ring and a VDD strap across it.

IR drop between the levels
--------------------------

A cell in a partition sees the top's drop at the partition's supply pins plus
its own. The specification's section Power therefore splits the 2.5% limit
into 0.5% inside the partition and 2.0% at the top, and holds VDDA to 2.0%.
Sign-off holds each level to its own share. ``scripts/ir_split.py`` reads both
levels' ``report.json`` and adds the drops of VDD and VSS across the levels.
Each net's drop is read from the ir check's item ``drop/NET``. Where a report
gives only the level's worst drop, that figure stands for every net of the
level, which can only overstate a drop. A report that is missing, an ir check
that did not run, or a net without a figure fails the check. The bad reports
give a partition VDD drop of 0.62%, a VDDA drop of 2.3%, a top report without
VDDA and one without the ir check.

Port registers and forwarded clocks
-----------------------------------

At each level sign-off holds the registers on port paths to their mean clock
arrival, but at the top it sees only the top's own registers. The frame
ports' registers sit inside the partitions, so ``scripts/port_clocks.tcl``
takes the flat design, as flat timing does below, with the clock tree taken as
built. It finds the registers that a port reaches or that reach a port, clocks
and test controls aside, and the frame registers of each partition from its
``tx_*`` pins. For each clock it reports their insertion delay, skew and the
mean arrival over all the clock's registers, and fails where one lies further
from that mean than the larger of 5% of the period and 30 ps, the bar that
sign-off sets for ASAP7.

The specification's section Clocks and modes gives the MAC clock check. The
arrival of each ``macN_clk`` at its pin must lie within 30 ps of the mean
arrival at port N's frame registers. The offset is also taken off the slack of
``txN_*``: an early clock costs the outputs' setup and ``txN_ready``'s hold
slack, a late one the outputs' hold and ``txN_ready``'s setup slack. What is
left must not be negative. The check runs in functional mode at SS and FF.

The bad input is a two-level design of two small partitions in which
``mac1_clk`` passes six more buffers than ``mac0_clk``::

   mac1_clk 332.86 133.64 199.22 322.84 -53.81 - - FAIL, offset over 30, out_hold below zero

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist with the partition's
netlist for each of ``u_port0`` to ``u_port3``, reads the top's parasitics and
the partition's for each instance (``read_spef -path``), and reads the top's
constraints of one mode with the clock tree taken as built. The parasitics are
read again after the constraints, because a load set after them is timed
wrongly until then, and every driver must be annotated, but for a driver whose
net has no load: the status register file's 63 unused read bits have no wire,
time nothing and are named in the report. One session covers one
mode (func or shift) at one corner (SS or FF), four sessions in all. Each
reports:

* setup and hold WNS and TNS of the whole design, with the ten worst endpoints
  of each side and the worst path in full in the session's log,
* the worst setup and hold slack of the paths through each partition
  instance's input and output pins, which shows whether the partition budgets
  of the specification's section Partition port budgets hold in all four
  placed contexts,
* the setup and hold slack of each PLL control pin (``enable``, ``fb_div``,
  ``ref_div``) against the reference, where the path must also show the
  Liberty's 150 ps setup or 100 ps hold.

The design's worst setup must be +10 ps or more and its worst hold +5 ps or
more, the margins that the release targets keep for a rebuild. Every other
figure must be zero or more, and a pin or instance without a timed path
fails. The bad input is a two-level design in which the PLL's enable register
drives the PLL straight from the reference clock and ``d1`` carries 800 ps
outside. It fails on ``u_port1 inputs setup -14.667`` and
``u_pll/enable hold -11.919`` while ``u_port0`` passes. A second run with the
top's parasitics missing fails with
``missing tests/cases/flat_timing_bad/unrouted.spef``. A third run of the same
design at FF, whose worst setup is +5.5 ps, fails on ``setup WNS 5.521``.

Note that the top's constraints derate the register files alone at 10%, so
the partitions' SRAMs are timed flat with the 5% derate of other cells.

Crosstalk estimate
------------------

Sign-off times no crosstalk, so the layout tool's own estimate stands in
(``set_signoff_aim -coupling 2``, run record Crosstalk estimate). ``make
check-coupling`` runs ``make coupling-estimate`` on the build's final
databases of both levels, one session of the layout tool for each level and
mode at SS and FF, and then reads every session's report and log. It fails
where the estimate's setup at SS or its hold at SS or FF is below 0 ps, where
a level, mode or corner has no row, where a report names another database,
where a session failed, crashed or lacks its closing line, or where the tool
did not confirm the estimate's settings in that session. It prints the table
that it judged. The twin plants fifteen faults of those kinds in copies of
good sessions (``tools/cases/coupling/``, since their logs hold the tool's
own messages), and passes only when each is refused with its reason.

Scan chains after the walk
--------------------------

The clock tree stage walks each chain again leaf by leaf, so the chains that
ship are the walked ones. That stage's checks trace every chain from its
``scan_out`` back across its lockup latches and fail on a chain count other
than the flow's, a chain that does not run from its own ``scan_in`` to its
``scan_out``, a scan flop in no chain or in two (spare flops aside), chain
lengths more than one flop or 1% apart, and a chain, or the run before a
lockup latch, that ends on a synchronizer's first stage.
``make check-scan-chains-bad`` plants such faults in the top's clock tree
database and passes only when the check refuses each of them.

Hand-off sums
-------------

The hand-off must carry the layout that sign-off judged. Each sign-off report
records the SHA-256 of every file that the run read, among them the level's
final DEF and GDS and, at the top, the partition's GDS, LEF and Liberty.
``make handoff`` copies each level's GDS and DEF only while its sum still
equals the record, and ends with ``check-handoff-sums``
(``scripts/handoff_sums.py``), which holds every such file of the two
manifests, and the file itself, to the recorded sum. Sign-off writes its own
netlist from the DEF and extracts its own parasitics, so it records no sum
of the netlists or the SPEF, and these are not compared. The check needs the
hand-off, so it is not part of ``make checks``, but its twin is.

The bad input is a hand-off folder whose GDS stand-in was streamed again
after sign-off, as the top's was in the release 1.1 run, beside a judged
folder that passes::

   tso_top.gds              a681b415e031b74b 7e759055c45515da build/tso_top/6_final.gds  FAIL, differs from the judged file
   FAIL handoff_sums: 1 of 2 files are not those that sign-off judged

State
-----

On the layouts that commit 416c1a0 builds, in the release 1.1 run (``make
checks`` inside ``make signoff``, run record Release 1.1). The four-state
check read ECO 1's patched RTL and the IR split its sign-off report, but the
scan shift, SLVT, floorplan, port clock and flat timing checks read release
1.0's routed top: ``flow/tso_top/rules.mk`` set their netlist, DEF and SPEF
paths in a way that the Makefile's choice of the ECO's top did not override.
The Makefile now sets them after it.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - frozen rebuild
     - pass, the four files equal release 1.0's
     - pass, the four files of release 1.0's top equal release 1.0's
   * - scan shift
     - pass, 4 chains of 2,045 or 2,046 flops, inputs toggled
     - pass, 20 chains (4 of the top's, 1,830 or 1,831 flops), inputs toggled
   * - four-state
     - pass
     - pass, on the patched RTL
   * - SLVT share
     - pass, 2.9%
     - pass, 7.7%
   * - floorplan
     - pass, 54.22% in the final DEF
     - pass: channels 10.4 um, keep-out clear
   * - IR split
     - pass, 0.34% VDD, 0.31% VSS
     - pass, 1.45% VDD and 1.75% VSS, sums 1.79% and 2.07%; VDDA 0.0004%
   * - port clocks
     - not judged alone
     - pass at SS and FF: port registers within 30.1 ps of the mean, the
       forwarded clocks -9.8 to +5.2 ps from the frame registers, the MAC's
       slacks 11.0 ps and more
   * - flat timing
     - not judged alone
     - pass: func setup +16.2 ps (SS), hold +8.3 ps (FF); shift hold +8.3 ps (FF)

Every ``-bad`` twin fails its check as expected. The release 1.0 run gave
the same figures on release 1.0's top (run record Release 1.0).
