# Yttrialite-TSO

Yttrialite-TSO is the transmit segmentation offload of a 4x100GbE NIC, in
ASAP7 at 1.171875 GHz (853 ps). The host posts send descriptors and header
templates. The block fetches the payload from host memory in 64-byte
blocks, reorders the completions, and cuts each send into MSS-sized TCP or
UDP frames with rewritten lengths, IP IDs, sequence numbers, flags and
checksums. A segment that touches poisoned data is dropped whole. The top
level (`tso_top`) holds tag allocation, an 8 KB reorder buffer in nine
two-clock register files, the read arbiters, a 4x4 crossbar, the report
merge, configuration and the PLL. One hardened partition (`tso_port`), placed
four times, schedules 64 queues by weighted round-robin, buffers each
segment until its checksum is summed, rewrites the header and emits one
128-bit word a cycle.

![tso_top, routed](runs/tso_top.png)

The design is described in `doc/spec.rst` (specification, floorplan,
clocking, power, scan), `doc/interface.rst` (ports, formats, registers,
resets, shared resources), `doc/design_review.rst` (review findings and the
tests that cover them) and `doc/signoff.rst` (the project's own checks).
The runs are recorded in `runs/` (`runs/runs.csv` and one record per run
that decided something).

## Status

The design is not signed off. The partition `tso_port` passes every check
of the sign-off command (SIGNOFF PASS). The top `tso_top` is placed, routed
and merged to GDS, and its first full sign-off run is recorded in
`runs/tso_top-first-pass.rst`; what it left open is listed in
`signoff/pending`. RTL freeze has not been declared.

The top's first full run, recorded in `runs/tso_top-first-pass.rst`, had
failed on hold in the shift mode (563 endpoints, -102 ps), hold on
`txN_ready` into the partitions (-39 ps at FF), one setup path (-7.7 ps) and
three slew pins, passed routing and mutants, and had not finished DRC and
levels when it was recorded. Flat timing across the levels and the keep-out and MAC clock
checks have not been run on the routed top. The partition's utilization ends
at 56.1% against 54%. Each open item is a row of `signoff/pending`.

Targets against measured figures. Partition figures come from the sign-off
run recorded in `runs/tso_port-first-pass.rst` (layout of commit 2a0cd80,
bench of f32ad74); top figures from `runs/tso_top-first-pass.rst`.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 853 ps | partition +32.7 ps slack; top -7.7 ps on 2 endpoints (open) |
| hold at SS and FF | 0 ps | partition +7.3 ps (FF); top -39 ps at FF in func, -102 ps in shift (open) |
| 64 KB send at MSS 1,448 from first completion | 4,500 cycles | 4,381 cycles (bench workload run) |
| partition cells, first synthesis | about 23,000 | 25,905 (33,034 after clock tree and repair) |
| top cells, first synthesis | about 16,000 | about 22,000 |
| SLVT share | 28% of cells | partition 2.4%; top 7.8% |
| partition utilization | 54% | 54.5% placed, 56.1% after clock tree and hold repair (open) |
| channels between partitions | 12 um | 10.4 um |
| static IR drop, VDD and VSS | 0.5% partition + 2.0% top | partition 0.23%; top 1.47% VDD, 1.09% VSS; VDDA read 0.00%, not trusted (open) |
| PLL keep-out: no cell within 10 um, no signal wire over it | 0 | not yet checked on the routed top (check written, refuses its bad inputs) |
| clock-pin slew at TT | 60 ps | partition 33 ps; top passes the sign-off clocks check |
| port registers around the mean arrival | 30 ps | partition within 10 ps |
| bench coverage (lines and branches) | 90% | passes |
| mutants caught | 26 of 30, 14 of 20 control | top 26 of 30 and 19 of 20; partition 30 of 30 and 19 of 20 |

## Building and testing

The test command, run by CI:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on `tso_top`, the partition's flow through global placement (failing
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply) with its floorplan and scan checks,
equivalence of that placed netlist with the RTL, and `signoff run --early`
on both levels. It takes about 20 minutes on 15 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, then the project's own checks (`make checks`).
Other targets: `make place-port`, `make signoff-port`, `make place-top`,
`make route-top`, `make signoff-top`, and `make model` (the protocol models
of the reorder buffer, outside CI). `build/` holds every result and may be a
link to a cache folder.

The project needs the sign-off command `signoff` (1.6d, configured in
`signoff/`), the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst` (which also says which tool runs each step), OpenROAD
for the layout pictures, KLayout for the GDS merge, Verilator, Python 3, and
rumur for `make model`.
