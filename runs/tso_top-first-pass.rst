tso_top first pass to GDS
=========================

The top was synthesized with the four partitions as hardened macros (their
LEF abstract and one-corner Liberty views from the partition run of commit
2a0cd80), floorplanned as an L with the notch blocked on every layer, placed
with its four scan chains, given its clock tree, routed on M1 to M7 and merged
to GDS with the partition's GDS. The layout and flow scripts are those of
commit 03c8e96 with the later edits to the top's clock tree, placement,
floorplan and grid scripts that are committed with this record.

Flow figures
------------

The flow's own timing at SS and FF, with 5% derates and estimated or
extracted parasitics per stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - cells
   * - global placement
     - -42.7
     - -589
     -
   * - detailed placement and repair
     - -118.8
     - -4,262
     - 28,888
   * - clock tree and repair
     - +7.6
     - 0
     -
   * - global route
     - -19.6
     - -57
     -
   * - final
     - -16.0
     - -57
     - 58,827

After detailed placement the worst paths run from ``u_req.run_active[0]`` to
the 58 bits of ``u_req.run_block``, a one-bit enable with a high fanout that
repair buffers only after the tree. The final hold slack at FF is -33.8 ps in
the flow's reading. The top's own cells grow from about 22,000 at synthesis
to 58,827, mostly hold buffers on paths into the partitions and the register
files.

Sign-off
--------

One full run of the sign-off command on this layout was read while it ran;
the lines below are its output for every check that had finished at the time
of this record. The DRC, levels, goals and record checks had not finished,
so their results are not given here.

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _37405_/A2 0.3217 ns (at most 0.32)
    FAIL  slack        33 of 39 items passed
          fail setup/func/SS: -0.00769 ns, rdreq_ready to u_req.u_request_fifo.read_gray[0]
          fail hold/func/FF: -0.039015 ns, tx0_ready to u_port0/tx_ready; 4 endpoints
          fail hold/shift/FF: -0.10242 ns, u_desc_fifo0 row to read register; 563 endpoints
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed

The static drop read 1.47% on VDD and 1.09% on VSS against the top's 2.0%,
so with the partition's 0.23% the sum stays under 2.5%. VDDA read 0.00%, which
means the PLL's 4 mW reached no current on VDDA in this analysis. That figure
is not trusted and stays open until the VDDA current is traced.

Diagnosis and next steps
------------------------

- Hold in shift (563 endpoints, -102 ps): paths between the descriptor FIFO
  rows and their read registers on the test clock, which the flow repaired
  only in the functional mode. The flow's hold repair must also see the shift
  constraints.
- Hold on ``txN_ready`` into the partitions (-39 ps at FF, 4 endpoints): the
  plan expected these to need delay cells; the repair left them short.
- Setup on ``rdreq_ready`` (-7.7 ps) and three slew misses by 1.7 ps on one
  gate, both small enough for an ECO on the routed database.
- Flat timing across both levels, the keep-out and MAC clock checks on this
  layout were not run yet.
