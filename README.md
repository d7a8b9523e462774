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
tests that cover them), `doc/signoff.rst` (the project's own checks) and
`doc/integration.rst` (outline, pins, clocks, resets, test, power, known
limitations and hand-off views for the chip).
The runs are recorded in `runs/` (`runs/runs.csv` and one record per run
that decided something).

## Status

RTL freeze is declared at commit 4214896: the RTL of both levels has not
changed since, and a later RTL change needs a reason from a report, a review
or a failing test.

Both levels are routed, merged to GDS and judged by full runs of the
sign-off command in both modes, on the layouts that commit b04533b builds.
The partition `tso_port` passes every check (SIGNOFF PASS; the figures in
`runs/signoff.csv` are those of its run on the previous outline, c3600c2,
which the final run's record check found within their bounds). The top
`tso_top` passes every check too (SIGNOFF PASS, figures recorded in
`runs/signoff.csv`).

The closure of both levels after their first pass is recorded in
`runs/closure-second-pass.rst`, the first passes in
`runs/tso_port-first-pass.rst` and `runs/tso_top-first-pass.rst`. Of the
project's own checks (`make checks`, `doc/signoff.rst`) all pass on the final
layouts but `port_clocks`: `mac1_clk` comes 15.6 ps before port 1's frame
registers at FF, inside its 30 ps, but that leaves the MAC's hold on
`tx1_ready` 13.8 ps short. That row stands in `signoff/pending`. The margins
are thin: top hold at FF is +1.8 ps in flat timing and +12.7 ps with the
partition's timing views.

Targets against measured figures, on the layouts of commit b04533b: sign-off
figures from the full runs of each level recorded in
`runs/closure-second-pass.rst`, the others from `make checks` on the same
layouts.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 853 ps | partition +11.2 ps; top +18.4 ps |
| hold at SS, TT and FF | 0 ps | partition +8.0 ps (FF); top +12.7 ps (FF, func), +16.1 ps (FF, shift) |
| flat timing across both levels, both modes, SS and FF | 0 ps | func setup +10.7 ps (SS), hold +1.8 ps (FF); shift hold +7.8 ps (FF) |
| 64 KB send at MSS 1,448 from first completion | 4,500 cycles | 4,381 cycles (bench workload run) |
| partition cells, first synthesis | about 23,000 | 25,926 (33,487 routed) |
| top cells, first synthesis | about 16,000 | 21,965 (61,558 routed, 39,600 of them buffers) |
| SLVT share | 28% of cells | partition 4.8%; top 7.1% |
| partition utilization | 54% | 52.70% placed, 54.32% routed |
| channels between partitions | 12 um | 10.4 um |
| static IR drop, VDD and VSS | 0.5% partition + 2.0% top | partition 0.27%; top 1.45% VDD, 1.75% VSS (sums 1.72% and 1.98%); VDDA 0.0004% (bumps on the PLL's own pins) |
| PLL keep-out: no cell within 10 um, no signal wire over it | 0 | passes on the routed top |
| clock-pin slew at TT | 60 ps | partition 30.0 ps; top 36.0 ps |
| port registers around the mean arrival | 5% or 30 ps | partition 11.7 ps; top, flat, 30.2 ps (SS) |
| `macN_clk` against the frame registers | 30 ps | 1.2 to 19.3 ps; the MAC's `tx1_ready` hold 13.8 ps short (open) |
| bench coverage (lines and branches) | 90% | partition 99.8% and 99.3%; top 99.7% and 99.2% |
| mutants caught | 85% all, 70% control | partition 30 of 30 and 19 of 20; top 26 of 30 and 19 of 20 |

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

`make excerpts`, run after `make checks`, writes short excerpts of the run's
reports into `runs/release/` (or `EXCERPTS_DIR`), one text file per topic:
sign-off timing, port budgets and forwarded clocks, the PLL control window,
flat timing, IR drop, and the verdicts of sign-off and of the project's
checks. Each file names the build files it was cut from. When a file or
section is missing or a line does not read, nothing is written;
`make excerpts-bad` shows this on a small case.

`make handoff`, run after `make signoff`, writes what chip integration takes
of each level into `build/handoff/tso_port/` and `build/handoff/tso_top/`,
all from the final routed databases: the merged GDS, the LEF abstract (the
top's covers the L and leaves the PCIe notch free), Liberty at SS, TT and FF,
the netlist without and with physical cells, the SPEF (the kit's extraction
rules have one corner, which serves all three), each sign-off mode's SDC as
committed and as the timer writes it out at each corner, the PLL's views with
the top, and `MANIFEST.txt` with every file's size and SHA-256.
`liberty_check.rpt` sets each level's Liberty beside its own sign-off timing.
The top's Liberty times only the fabric and reference ports, because the core
clock starts inside it at the PLL.

The project needs the sign-off command `signoff` (1.6d, configured in
`signoff/`), the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst` (which also says which tool runs each step), OpenROAD
for the layout pictures, KLayout for the GDS merge, Verilator, Python 3, and
rumur for `make model`.
