Crosstalk estimate
==================

Sign-off analyses no crosstalk, and the layout tool's crosstalk cures are off
at both levels (integration notes, section Not checked). The layout tool can
still estimate, on a routed database, how much the wires that switch beside a
net delay its late edges and hasten its early ones. We read that estimate on
release 1.1's final databases to see where crosstalk would cost timing first.

The figures below are the layout tool's estimate and not sign-off figures.
Release 1.1's sign-off verdicts stand as the run record Release 1.1 gives
them, and nothing here changes a database.

How it runs
-----------

``make coupling-estimate`` opens each level's final routed database
(``6_final.odb``) at SS and FF as the routing stage's final step does, reads
the level's SPEF and then each sign-off mode's constraints (``func`` and
``shift``) on the built tree. Every input is held as the mode holds it, so the
scan inputs that the layout stages leave free are held here, as in sign-off.
Each level has one SPEF (``6_final.spef``), since the kit's extraction rules
have one corner, so the same parasitics serve SS and FF.

Each session reads the worst slack of each corner three times:

.. list-table::
   :header-rows: 1

   * - reading
     - what it is
   * - flow
     - the layout tool's timing as the flow reads it, with no estimate
   * - derated
     - the estimate's own factor on late data (1.04 at both levels, which the
       tool takes because the SRAM views measure slew between other marks
       than the cells), without crosstalk
   * - estimate
     - the crosstalk estimate, with that factor

The derated reading tells the crosstalk apart from the factor on late data.
The other factors of the estimate stay at the tool's defaults. The details
are in ``tools/README.rst``.

The partition is release 1.1's ``tso_port``. The top is ECO 1's, the one
that ships. At the top each partition is a black box timed by the
partition's SS and FF Liberty views from the same build folder, so the
partition's own wires, and their coupling to the top's wires that route over
it on M7, are not in the top's figures.

Commands
--------

The build folder of the release run was only read. From a worktree of this
commit's branch, with ``build`` linked to an empty cache folder::

    make coupling-estimate THREADS=4 COUPLING_DIR=/var/cache/yt-rel11-build \
      COUPLING_TOP_DIR=/var/cache/yt-rel11-build/eco1
    make coupling-estimate-bad THREADS=4 COUPLING_DIR=/var/cache/yt-rel11-build \
      COUPLING_TOP_DIR=/var/cache/yt-rel11-build/eco1

The first took 24 s for its four sessions (about 5 s for each of the
partition's and 6 to 8 s for each of the top's) and wrote its table to
``build/coupling/yt-rel11-build/coupling.rpt``. Each session's worst
endpoints and the number of endpoints below zero went to
``LEVEL_MODE.rpt`` beside it. Another release's figures come from the same
command with ``COUPLING_DIR`` set to its build folder. The top is read
from the folder's ``tso_top`` unless ``COUPLING_TOP_DIR`` names another, as
it does above for ECO 1's top. (When release 1.1 was read, ``eco1`` was the
default, so the commands above name it.)

Results
-------

Worst slack in ps. The sign-off command's own figures for release 1.1 (func,
SS setup 11.3 ps at the partition and 25.0 ps at the top, FF hold 9.2 ps and
7.7 ps) come from its own extraction and timer, so they differ a little from
the flow column.

.. list-table::
   :header-rows: 1

   * - release
     - level
     - mode
     - corner
     - setup, flow
     - setup, derated
     - setup, estimate
     - hold, flow
     - hold, derated
     - hold, estimate
   * - 1.1
     - tso_port
     - func
     - SS
     - 12.7
     - -21.1
     - -158.2
     - 27.9
     - 27.9
     - 6.3
   * - 1.1
     - tso_port
     - func
     - FF
     - 126.3
     - 122.3
     - 100.1
     - 10.1
     - 10.1
     - -41.1
   * - 1.1
     - tso_port
     - shift
     - SS
     - 7419.8
     - 7407.5
     - 7375.3
     - 27.9
     - 27.9
     - 6.3
   * - 1.1
     - tso_port
     - shift
     - FF
     - 7598.6
     - 7592.1
     - 7574.4
     - 10.1
     - 10.1
     - -41.1
   * - 1.1
     - tso_top (ECO 1)
     - func
     - SS
     - 16.5
     - -18.2
     - -637.5
     - 27.6
     - 27.6
     - -106.0
   * - 1.1
     - tso_top (ECO 1)
     - func
     - FF
     - 161.0
     - 155.5
     - 71.2
     - 8.3
     - 8.3
     - -79.2
   * - 1.1
     - tso_top (ECO 1)
     - shift
     - SS
     - 4285.1
     - 4269.6
     - 4212.2
     - 25.9
     - 25.9
     - -116.0
   * - 1.1
     - tso_top (ECO 1)
     - shift
     - FF
     - 4531.9
     - 4524.9
     - 4481.4
     - 8.3
     - 8.3
     - -79.4
   * - 1.2
     - tso_port
     - func
     - SS
     - 18.6
     - -24.4
     - -154.4
     - 29.3
     - 29.3
     - 6.7
   * - 1.2
     - tso_port
     - func
     - FF
     - 123.9
     - 120.1
     - 106.0
     - 10.2
     - 10.2
     - -43.4
   * - 1.2
     - tso_port
     - shift
     - SS
     - 7392.3
     - 7379.1
     - 7359.1
     - 29.3
     - 29.3
     - 10.5
   * - 1.2
     - tso_port
     - shift
     - FF
     - 7595.6
     - 7589.1
     - 7570.8
     - 10.2
     - 10.2
     - -43.4
   * - 1.2
     - tso_top
     - func
     - SS
     - 19.7
     - -22.5
     - -629.0
     - 39.4
     - 39.4
     - -107.9
   * - 1.2
     - tso_top
     - func
     - FF
     - 174.1
     - 169.8
     - 56.6
     - 8.8
     - 8.8
     - -99.6
   * - 1.2
     - tso_top
     - shift
     - SS
     - 4426.2
     - 4416.3
     - 4348.0
     - 39.4
     - 39.4
     - -120.8
   * - 1.2
     - tso_top
     - shift
     - FF
     - 4627.0
     - 4622.3
     - 4562.3
     - 8.8
     - 8.8
     - -75.5

Endpoints below zero with the estimate (in brackets where the derated reading
has some too), and the worst of each, from the sessions' reports:

.. list-table::
   :header-rows: 1

   * - level, mode
     - check
     - endpoints below zero
     - worst endpoint
   * - tso_port, func
     - setup at SS
     - 778 (52)
     - ``u_qctx.report_dropped[7]``
   * - tso_port, func
     - hold at FF
     - 1,135
     - ``u_segbuf.g_bank[0].u_ram.u_ram/addr_in[7]``
   * - tso_top, func
     - setup at SS
     - 5,038 (2)
     - ``u_port3/lane_data[30]``
   * - tso_top, func
     - hold at SS
     - 189
     - ``u_clkrst.state[2]``
   * - tso_top, func
     - hold at FF
     - 2,215
     - ``u_pll/fb_div[7]``
   * - tso_top, shift
     - hold at SS
     - 18
     - ``u_req.g_link[69].entry_data[6]``

At the partition the factor on late data takes 34 ps of setup at SS and the
crosstalk another 137 ps. At the top the crosstalk takes 619 ps, and the
worst path is one of the four 128-bit lanes from the crossbar to partition 3,
the lanes that turn the L's inner corner (specification, section Read
pipeline against the floorplan). One
more session on the same inputs reported that path without and with the
estimate. Each late stage takes 2 to 4 times as long, and the data path as a
whole 2.6 times, while the slews stay as they were::

    without the estimate (slew, delay, time)
    173.7  165.7 1008.0 ^ u_xbar.lane_data[414]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    126.5   52.1 1060.1 v _24090_/Y (INVx3_ASAP7_75t_SL)
    142.4  134.4 1194.5 ^ rebuffer1918/Y (INVx2_ASAP7_75t_L)
    141.0   71.8 1266.3 v rebuffer1919/Y (INVx2_ASAP7_75t_SL)
    173.3   36.7 1303.0 v u_port3/lane_data[30] (tso_port)
                         115.9   slack (MET)

    with the estimate (slew, delay, time)
    173.7  439.3 1281.6 ^ u_xbar.lane_data[414]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    126.5  185.3 1466.9 v _24090_/Y (INVx3_ASAP7_75t_SL)
    142.4  270.3 1737.2 ^ rebuffer1918/Y (INVx2_ASAP7_75t_L)
    141.0  175.5 1912.7 v rebuffer1919/Y (INVx2_ASAP7_75t_SL)
    173.3  143.7 2056.4 v u_port3/lane_data[30] (tso_port)
                        -637.5   slack (VIOLATED)

Most of the top's failing setup endpoints that this session listed (the first
400 of each path group) sit in the descriptor FIFOs, the report and request
FIFOs and the lanes into partition 3.

Hold moves the other way. In the same session the path from ``rpt_ready`` to
``u_clkrst.state[2]`` at SS came 115.7 ps sooner with the estimate
(``_37414_``, an AO331x1, from 81.5 to 9.6 ps), and the register asked
75.7 ps of hold in place of 4.3 ps. The PLL's ``fb_div[7]`` at FF lost
154.5 ps of arrival, and its hold time rose from 100 to 110 ps. The derated
reading leaves every hold figure as the flow has it.

The estimate was not compared with any other crosstalk analysis, since the
project has none. It does name the nets to look at first in the chip's noise
analysis: the lanes across the inner corner, the descriptor, request and
report FIFOs at the top, the hold into the partition's SRAM address pins and
the PLL's control pins.

Release 1.2
-----------

The rows of release 1.2 come from the second release run's build folder of
commit 20603cb, read after its layouts were written, with the same command
and ``COUPLING_TOP_DIR`` set to its ``tso_top`` (26 s). The top is the top
laid out from the sources (no ECO), with the partition's release 1.2 views.
With the estimate the partition's setup at SS stays about where it was
(-154.4 ps against -158.2), its hold at FF loses 53.6 ps, and the top's setup
at SS loses 648.7 ps (1.1: 654.0) and its hold at FF 108.4 ps (1.1: 87.5).
The first release run's top (825ef34) lost 516.5 ps and 104.7 ps; its
partition is the second run's. The area recovery did not make the setup
estimate worse at either level, and the top's hold at FF about 21 ps worse;
it is still an estimate, and no sign-off figure.

Checks of the script
--------------------

``make coupling-estimate-bad`` passed. It gave the session a database that
does not exist and then the top's SPEF with the partition's database, and
each session ended with a non-zero status, its reason and no rows::

    FAIL coupling_estimate tso_port func: missing build/coupling/yt-rel11-build/bad/missing/6_final.odb
    FAIL coupling_estimate tso_port func: 7165 drivers without parasitics, 7165 of them with
    loads (such as clk, lane_data[0], lane_data[100]), and 26916 with only some: the SPEF does
    not fit the database

``make coupling-estimate`` on a folder that does not exist stopped at the
first session with the missing database and SPEF named, exit status 2, and
wrote no table. The table is written only after all four sessions have ended
well. A session also stops where a constraint matches nothing, where a corner
has no timed path or its slack is not a finite number, and where the layout
tool does not confirm the estimate.

Project check
-------------

``make check-coupling``, one of ``make checks``, runs the estimate on the
build's own partition and top and holds the estimate's setup at SS and hold
at SS and FF, in both modes, to 0 ps (``tools/README.rst`` lists what else
fails it). Release 1.2 fails it, as expected. The estimate's sessions were
run on release 1.2's build folder, which was only read, and the check's
reading was applied to them::

    make coupling-estimate THREADS=4 COUPLING_DIR=/var/cache/yt-rel12b-build \
      COUPLING_OUT=build/coupling/yt-rel12b-build
    python3 tools/check_coupling.py --out build/coupling/yt-rel12b-build \
      --level tso_port=/var/cache/yt-rel12b-build/tso_port \
      --level tso_top=/var/cache/yt-rel12b-build/tso_top

::

    level     mode   corner    setup   ends     hold   ends
    tso_port  func   SS       -154.4    627      6.7      0
    tso_port  func   FF            -      -    -43.4   1059
    tso_port  shift  SS       7359.1      0     10.5      0
    tso_port  shift  FF            -      -    -43.4   1054
    tso_top   func   SS       -629.0   4897   -107.9   1114
    tso_top   func   FF            -      -    -99.6   2024
    tso_top   shift  SS       4348.0      0   -120.8     15
    tso_top   shift  FF            -      -    -75.5    146
    check-coupling: FAIL, 8 faults, 12 of 12 figures read

The endpoint counts here are of endpoints at or below zero. Those of the
earlier table of endpoints are release 1.1's.

``make check-coupling-bad`` passed. The check passed a set of good sessions
and refused each of 15 faults planted in copies of it, among them a removed
row, a setup of -2.7 ps, a hold of -0.0 ps, a log without its end line, a
log without the confirmation of ``-coupling 2``, a session with a ``FAIL``
line, a crash, and a report of another top's database.

Not covered
-----------

* TT was not read, and the partitions' own wires are not in the top's
  figures.
* The top's 63 unannotated drivers are the status register file's unused
  read bits, which have no load. The script accepts only such drivers.
* No figure here was checked against a sign-off crosstalk analysis.
