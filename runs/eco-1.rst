ECO 1: a PLL_CFG write of the running dividers loads nothing
=============================================================

Release 1.0 reset the core on every PLL_CFG write, even one of the value
that the PLL already ran with, so a driver's start-up and reload writes cut
every send in progress. ECO 1 takes such a write and ignores it: it still
writes the register, but raises no settings load. The write is compared
with the PLL control's divider registers, which drive the PLL and which no
fabric reset touches, not with the fabric's PLL_CFG register, which a fabric
reset alone returns to 15/2 (design review, section Review of ECO 1). Any
other write loads as in release 1.0.

The change was made as an ECO on release 1.0's routed top. ``rtl/`` and the
layout scripts stay as they were, and ``make`` rebuilds release 1.0's
databases byte for byte (the frozen-rebuild check). The RTL and bench changes
are ``eco/10-pll-cfg-rtl.patch`` and ``eco/20-pll-cfg-bench.patch``, applied
to a copy of the sources. The layout steps are ``flow/tso_top/eco.mk`` and
``flow/tso_top/eco.tcl``, and ``signoff/tso_top-eco1.toml`` signs the result
off with the top's limits, a frozen table and targets of its own. The
partition does not change.

Unless a figure names another run, it comes from the development build of
commit 416c1a0, whose ECO databases the release run rebuilt byte for byte
(run record Release 1.1). The times are the release run's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - time
   * - synthesis
     - the patched RTL with the frozen top's synthesis script and settings
     - 3 s
   * - comparison
     - the frozen top's synthesis against the patched one, registers paired
       by name: one point differs, ``u_cfg.pll_load``'s data input, and the
       other 18,317 are proved equal
     - 6 s
   * - cones
     - ``pll_load``'s fan-in cone in the new synthesis, copied down to
       register outputs and to nets that the old synthesis computes the
       same way and the routed database still drives
     - 13 s
   * - edit (``5_1_edit``)
     - the cone's cells and nets go into 1.0's routed database, ``pll_load``
       takes its new data net, dead gates are swept, the new cells are placed
       at the centre of their neighbours and made legal with every other cell
       locked, and the touched nets lose their wires and are routed again by
       an incremental global route and the detailed router
     - 26 s
   * - repair (``5_2_repair``)
     - setup, hold and limits on extracted wires at the flow's margins (setup
       10 ps, hold 8 ps), as the frozen top's last routing stage
     - 35 s
   * - final (``6_final``)
     - fill, the router's checks, extraction, GDS
     - 28 s and the GDS

The first cut of the comparison hashed each register's fan-in structure in
both syntheses. Synthesis of the patched RTL rebuilt much unrelated logic
(21,866 cells against 22,066), so 4,434 endpoints differed in structure where
one differs in function. The step now asks the equivalence checker, which
pairs the registers by name and proves every other point equal in 2 s.

The cone
--------

One register changed, ``u_cfg.pll_load``. Its new cone is 53 cells:

.. list-table::
   :header-rows: 1

   * - cells
     - function
   * - 24 ``OAI22x1``
     - the head beat's type, address and value bits, from the two buffer
       slots
   * - 12 ``XOR2x2``
     - the written value against the dividers
   * - 17 others (``OR5``, ``OR4``, ``OR3``, ``AND3``, ``AND2``, ``AO21``,
       inverters)
     - the compare's reduction, the address and type decode, and the
       buffer's count and the template state
   * - total 53
     -

The cone reads 69 nets of the frozen layout: 54 register outputs (48 bits of
the two buffer slots, the count, the read slot, the template count and the
open state) and 15 gate outputs that the old synthesis computes the same way,
the 12 inverters that drive the PLL's divider pins among them. The old data net of ``pll_load`` also
enables the PLL_CFG register's clock gate, so none of its gates died and
the sweep removed nothing. The cone has no register, so the scan chains are
unchanged.

The picture shows the touched area (320 to 540 um by 160 to 245 um), the
new cells in red and the dividers and ``pll_load`` in blue
(``make picture-eco``):

.. image:: tso_top-eco1.png

Sign-off's frozen figures, on the development build, against the targets
that ``signoff/tso_top-eco1.toml`` set from the cone before the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
     - target
   * - cells added
     - 67 (53 of the cone, 14 hold buffers)
     - at most 80
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 5
     - at most 10
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 164
     - at most 200

The placement, pins, outline and clock tree of release 1.0 are unchanged
(``frozen`` passes with no exception). Of the 14 hold buffers, 13 went on ends
of the frozen layout that the re-extraction put under the 8 ps margin at FF
(the flow's own final report of release 1.0 read 3.4 ps there), and one on
the new data net.

Timing
------

Sign-off's slack of the top, release 1.0's run against ECO 1's (development
build, ``--only slack``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0 (ps)
     - setup ECO 1 (ps)
     - hold 1.0 (ps)
     - hold ECO 1 (ps)
   * - func SS
     - 25.3
     - 25.0
     - 28.6
     - 28.6
   * - func TT
     - 116.1
     - 115.9
     - 19.2
     - 19.2
   * - func FF
     - 158.7
     - 158.6
     - 7.7
     - 7.7
   * - shift SS
     - 4,295.7
     - 4,295.8
     - 28.6
     - 28.6
   * - shift TT
     - 4,448.7
     - 4,448.8
     - 19.2
     - 19.2
   * - shift FF
     - 4,530.5
     - 4,530.6
     - 7.7
     - 7.7

The new paths from the dividers into ``pll_load`` cross from the reference
clock to the fabric clock and are timed by the existing 1,000 ps maximum
delay: 698 ps of slack at SS. The worst paths of every corner are those of
release 1.0. Crossings (11 of 11, the divider crossing as qualified data),
equivalence with the new synthesis, structure, size, electrical, corners,
parasitics, clocks, constraints and exceptions pass on the development build.
The equivalence checker also proves the final netlist equal to the patched
RTL (``make eco-equiv``, 15 s).

Power
-----

The top's sign-off gave 282.6 mW in the release 1.0 run and 82.7 mW in a
rehearsal on layout t8 of the third closure pass. The difference is the four
partitions: the sign-off command counts each copy at its own run's power
(49.98 mW, note "each tso_port counts with the 49.98 mW of its own run") only
where it finds the partition's report under the build. The power check
alone on release 1.0's build, with the partition's report left out
(``--only power``), gave::

    note: the power of core_pll, tso_port, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=82.706

which is 282.6 mW less 4 x 49.98 mW. The t8 rehearsal ran the same way. The
integration notes' section Power says what the top's figure includes.

Checks of the ECO's own steps
-----------------------------

The comparison stops on two syntheses that do not differ (the frozen one
against itself: "eqcheck ended with exit 0: the syntheses must differ in some
register, with no point left open"), and the cone step stops on a changed
register that the new netlist lacks ("nobody/D: changed point not in the new
netlist"). The frozen-rebuild check's twin changes one sum and fails as
expected.

Mutants
-------

The mutants check of ECO 1's top catches 26 of 30 mutants and 19 of 20 of
the control ones, the same survivors as release 1.0's. Each survivor was
applied by hand to a copy of the patched RTL and run through the whole bench
(``--only design,bench``, every run passes on each), and its outputs were
logged at every edge and compared with the unchanged design's:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - why no check at the ports fails
   * - 10
     - the status arbiter's round-robin pointer keeps its value through
       reset
     - equivalent under the interface's host rule 3: the first request
       after a core reset is always alone (tags are allocated one a cycle
       and a completion follows its request), so the reset value is never
       used; outputs identical in all 12 runs
   * - 13
     - a partition's intake marks a template done on the wrong beats
     - equivalent: ``template_valid`` is read only by the send check, and no
       send is checked while a template's beats pass; outputs identical
   * - 21
     - ``u_cfg.template_left[3]`` stuck at 0 in the decrement
     - equivalent: the count steps 8, 15, 6 and so on instead of 8, 7, 6,
       and only "count is not 0" is read; outputs identical
   * - 28
     - the reference clock root inverted
     - the same as the unchanged design with ``ref_clk`` started half a
       period later, which the interface allows, since the reference clock
       is asynchronous to the others; outputs identical to that run in all
       12 runs
   * - 101 (control)
     - ``outstanding_zero`` reset to 0
     - the core leaves reset one fabric cycle later, the same as the
       unchanged design with ``fabric_rst_n`` held 1 ns longer; the
       interface gives a minimum reset length and no bound on the release,
       so no check can fail it without a new rule in the specification

No proof was run for any of them, and shift mode was not simulated for
survivor 28.

What failed or went unchecked
-----------------------------

* The patched bench has no new run of its own: the sign-off command takes at
  most twelve, so the new cases went into ``reset_ref_pll`` and
  ``reset_min_length``. Each new case also fails on release 1.0's RTL,
  which shows that the runs see the change.
* A write taken in the two cycles after a loading write is lost with the
  descriptor buffer, as in release 1.0, so the rule's "will run with once a
  load in progress completes" cannot be reached at the ports. The interface
  gives the host rule that tells a load from an ignored write.
* Three hazards of release 1.0 that the review found stay open: a fabric
  reset just after a loading write, a fabric reset during the PLL's settings
  fetch, and a divider of 0 (design review, section Review of ECO 1).
* The first picture of the touched area, drawn by the router's image
  command, could not light the new cells without a display; the picture is
  drawn by ``scripts/eco_picture.py`` from the DEF instead.
