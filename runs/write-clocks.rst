Register file write clocks
==========================

The completions (``cpl_valid``, ``cpl_tag``, ``cpl_data``, ``cpl_poison``) go from their
ports straight to the write pins of the nine register files, which ask 50 ps of hold. Their
budgets count from the fabric registers' mean clock arrival, so the hold at a write pin is
set by how far its write clock comes ahead of that mean. Release 1.2 left this hold
unmended at its cause (run record Area recovery, section Hold at the register files' write
pins): the hold cells there rose and fell with the fabric tree's depth.

Cause
-----

The write clocks were tapped from the fabric tree after it was built. Each had a tap
buffer at the driver of the tree net that it tapped and a wire of its own from there to a
buffer beside the file, and it climbed towards the root until it came 30 ps ahead of the
registers' mean. The root is the fabric clock mux at (430.7, 197.6) um, and the banks lie
up to 150 um west of it, so a tap at the root meant a wire of up to 190 um. On the tree
step's estimate such a wire cost more than the tree's own levels, and where the tree came
out shallow the far banks stayed late even at the root. The tree step of the last layout
of the release 1.2 flow (30,588 routed cells, fabric registers at 326.8 ps at SS):

.. code-block:: text

   u_rob.g_bank\[6\].u_bank.u_ram/wclk from _08911_ and 0 delay buffers at 318.8 ps (FF 198.3), the registers at 326.8 (FF 188.9)
   u_rob.g_bank\[7\].u_bank.u_ram/wclk from _08911_ and 0 delay buffers at 354.5 ps (FF 226.9), the registers at 326.8 (FF 188.9)
   u_rob.u_status.u_ram/wclk from _08911_ and 0 delay buffers at 237.3 ps (FF 128.0), the registers at 326.8 (FF 188.9)

Bank 7's clock, tapped at the root, came 28 ps after the mean at SS and 38 ps after it at
FF, where the target was 30 ps before it, and hold repair padded every write input of such
banks. On the routes the same clocks came 231 to 312 ps at SS, 37 to 118 ps ahead of the
mean, so the cells stayed where the clock no longer needed them and took the setup that
they left (the worst write pin's path at SS):

.. code-block:: text

    500.0  885.9 v input external delay
     57.4  946.2 v input477/Y (BUFx4_ASAP7_75t_R)
    205.4 1151.6 v hold60410/Y (HB4xp67_ASAP7_75t_R)
      0.8 1152.4 v u_rob.g_bank[1].u_bank.u_ram/wdata_in[3] (fakeregfile_128x64)
           35.0   slack (MET)

That layout carried 561 hold cells on the paths into the write pins. A first trial of the
shared branch below with one buffer beside each file and no row buffers showed the wire
itself: 264.6 ps from the head buffer through ``regfile_clock_write7`` at SS on the tree
step's estimate.

Mend
----

The write clocks are now built beside the fabric tree, not tapped from it
(``flow/tso_top/cts.tcl``, section Write clocks beside the fabric tree):

- one branch from the mux output: a head buffer (BUFx12) beside the mux, one BUFx12 in the
  middle of each row of files, and a BUFx4 beside each write clock pin, so that every file
  sees three buffers and wires under about 115 um from the root;
- the rest of the mux output is the fabric registers' tree. BUFx2 delay buffers go ahead
  of it, at the root, until the registers' mean comes ``regfile_write_lead`` (85 ps) after
  the latest write clock at FF;
- where the tree comes out so deep that the lead exceeds that by twice the tolerance
  (16 ps), the delay buffers go on the branch instead.

The write clocks' arrival is then fixed by the branch alone, the same in every layout
below, and the tree's depth only decides how many delay buffers stand ahead of it. The
read clocks keep their taps on the core tree. The lead was first set at 110 ps. On the
tree step's estimate that left 28 ps of hold at FF and cost the completions 68 ps of setup
at SS on ``cpl_valid``, whose net reaches all nine files, so it came down to 85 ps.

Results
-------

All figures at the write pins are read without the crosstalk estimate, as sign-off times,
in sessions of the layout tool on each database. Hold cells are the cells named by hold
repair on the chains from each write pin back to its port. The tree's own depth is the
fabric registers' mean at SS at the tree step, less the delay buffers ahead of it (about
16.6 ps each). The two trial settings (B, D) hardly moved the depth; the placements with
and without the crosstalk estimate differ by about 60 ps, and the release flow's last
tree was 80 ps shallower still.

.. list-table::
   :header-rows: 1

   * - layout
     - tree's own depth
     - delay buffers ahead of the tree
     - registers' mean, SS / FF
     - hold cells into the write pins
     - worst hold at the write pins, SS / FF
     - worst setup at the write pins, SS
   * - the release 1.2 flow's last layout, routed
     - 326.8 ps
     - none (taps)
     - 348.9 / 198.4 ps
     - 561
     - 39.2 / 3.4 ps
     - 35.0 ps
   * - A: this flow without the crosstalk estimate, tree step
     - about 404 ps
     - 5
     - 489.2 / 297.1 ps
     - 0
     - 68.3 / 9.7 ps
     - -30.4 ps (estimate)
   * - B: as A with sink clusters of 8, tree step
     - about 411 ps
     - 5
     - 496.8 / 292.8 ps
     - 6
     - 79.2 / 9.8 ps
     - -35.6 ps (estimate)
   * - A with a lead of 110 ps, tree step
     - about 405 ps
     - 7
     - 524.8 / 316.9 ps
     - 0
     - 101.7 / 28.5 ps
     - -68.2 ps (estimate)
   * - C: this flow with the crosstalk estimate, lead 110 ps, routed
     - about 463 ps
     - 4
     - 509.9 / 304.2 ps
     - 713
     - 174.2 / 79.6 ps
     - -193.9 ps
   * - D: as C with BUFx4 and BUFx8 alone in the trees, routed
     - about 467 ps
     - 5
     - 536.9 / 312.5 ps
     - 622
     - 192.5 / 86.6 ps
     - -117.4 ps
   * - E: as C with the lead at 85 ps (commit 8f8f8d5), routed
     - about 461 ps
     - 1
     - 460.2 / 278.0 ps
     - 889
     - 195.6 / 89.9 ps
     - -174.0 ps

The write clocks came at 308 to 320 ps at SS (192 to 206 at FF) at the tree step of A and
B, and at 253 to 261 ps (146 to 154 at FF) on the routes of C, D and E.

Without the crosstalk estimate the write pins take no hold cell at the tree step in A and
six in B, against 561 in the release flow's last layout, and their hold at FF is the lead
less the port paths' own need. With it (C, D, E) the layout tool times the files' pins with a
hold of 127.6 ps at FF in place of 50 (the estimate's hold for hastened early edges), so
repair adds 620 to 890 hold cells whatever the clocks do (more with the smaller lead of
E), and these cost the completions 117 to 194 ps of setup at SS as sign-off reads it.
That is the crosstalk closure's class of hold where the early edge is hastened, and it is
left to that work.

Sign-off
--------

``signoff run signoff/tso_top.toml --only slack,electrical`` on C (commit d29d462, lead
110 ps) fails slack on setup at SS with the hold cells that the estimate's hold put on the
completions, and passes electrical; hold is met everywhere (+14.0 ps):

.. code-block:: text

   fail setup/func/SS: -0.18688 ns (at least 0), cpl_data[55] to u_rob.g_bank[0].u_bank.u_ram/wdata_in[55]; 639 of 16534 endpoints miss, by 75.4 ns in all
   fail setup/func/TT: -0.00424 ns (at least 0), cpl_data[55] to u_rob.g_bank[0].u_bank.u_ram/wdata_in[55]; 4 of 16534 endpoints miss, by 0.009126 ns in all
   fail output_setup/func/SS: -0.039264 ns (at least 0), u_req.u_request_fifo.g_registered_read.g_gated.u_read_data.q[63]$_DFF_P_/QN to rdreq_data[63]; 24 of 688 endpoints miss, by 0.434 ns in all

The failing write pin's path carries three hold cells (``hold22626`` HB4, ``hold23820``
and ``hold22627`` HB1, 226 ps at SS) behind its port buffer.

The same run on E (commit 8f8f8d5) reads about the same, with hold met by +14.4 ps:

.. code-block:: text

   fail output_setup/func/SS: -0.030108 ns (at least 0), u_rpt.u_output.q[54]$_DFF_P_/QN to rpt_data[54]; 18 of 688 endpoints miss, by 0.1532 ns in all
   fail setup/func/SS: -0.16565 ns (at least 0), cpl_data[46] to u_rob.g_bank[0].u_bank.u_ram/wdata_in[46]; 601 of 16534 endpoints miss, by 54.52 ns in all

In this release's flow
----------------------

The trials above ran with the top timing against the crosstalk estimate, which this
release does not keep at the top (run record Crosstalk closure: release 1.3). On the flow
that ships, with the partition of commit 2738678 and the spares, the branch was routed at
three leads (sign-off and project checks read on each routed top):

.. list-table::
   :header-rows: 1

   * - layout
     - lead, shift leg margin
     - routed cells
     - hold cells in the top
     - sign-off setup / hold
     - flat timing
   * - the former taps (trial w3)
     - taps, 15 ps
     - 31,265
     - 1,518
     - not read
     - shift hold at FF -8.6 ps (host outputs)
   * - w2 (on the partition of 25fe012)
     - 85 ps, 15 ps
     - 30,874
     - not counted
     - -0.14 ps (``cpl_tag[1]`` to bank 7's ``waddr_in[1]``) / +7.5 ps
     - not read
   * - w4
     - 55 ps, 15 ps
     - 30,866
     - 925
     - +13.1 / +8.7 ps
     - shift hold at FF -6.9 ps (host outputs)
   * - w6
     - 55 ps, 32 ps
     - 30,526
     - 819
     - not read
     - func setup at SS +8.9 ps (write addresses), shift hold at FF +4.3 ps
   * - w7, the setting of this release
     - 50 ps, 32 ps
     - 30,776
     - 907
     - see the release record
     - passes: +25.0 ps setup at SS, +9.0 ps hold at FF in both modes

``check-port-clocks`` passed on w4 and w7. The two global-route stops of trials A and B
did not occur in these layouts, whose fabric port registers stayed inside the window; the
cause found there (a leaf of ``u_cfg``'s counters moving 40 ps against the mean on the
global routes) is not mended, only not met again.

What failed or went unchecked
-----------------------------

- A and B stop at global route on the flow's port window for the fabric clock: a port
  register 40.8 ps from the mean, over 40 ps, where the tree step had 6.2 ps (41.6 ps with
  the lead at 110 ps). One leaf, ``clknet_leaf_5__08911_`` (``u_cfg``'s counters and the
  fabric reset synchronizer), comes 6 ps after the mean on the tree step's estimate and
  40.8 ps before it on the global routes, where the mean moves 35.5 ps later. Walked buffer
  by buffer, the root, the delay buffers and the tree's first level keep their times within
  1 ps on the global routes, while the descriptor FIFOs' gated branches come about 50 ps
  later and that leaf 11 ps sooner. The release flow's taps on the same placement pass the
  check at global route (17.5 ps, the mean 21.5 ps later), so the mend is the likely cause,
  through the tree's own branches rather than the shared root, and it is not yet found. A
  and B were not routed, so their setup at the write pins is the tree step's estimate on
  ``cpl_valid`` and ``cpl_tag``, and their routed hold is not measured.
- C, D and E are routed under the crosstalk estimate and miss setup at SS under it and at
  sign-off (above). Their routed tops have 38,428, 38,178 and 38,564 cells, against 30,588
  in the release flow's last layout; the difference is the crosstalk flow's repair, not the
  clocks (the write clocks add 12 buffers and 1 to 7 delay buffers). E's final summary
  under the estimate reads setup -474.6 ps at SS and hold +1.1 ps at FF.
- The partition was held at its release 1.2 build (``make -o`` on its views, GDS and
  database), since the flow's new inputs would otherwise rebuild it.
- ``check-port-clocks`` was not run on these layouts.
