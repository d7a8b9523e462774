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

![tso_top, routed, release 1.5](runs/tso_top.png)

The design is described in `doc/spec.rst` (specification, floorplan,
clocking, power, scan), `doc/interface.rst` (ports, formats, registers,
resets, shared resources), `doc/design_review.rst` (review findings and the
tests that cover them), `doc/signoff.rst` (the project's own checks) and
`doc/integration.rst` (outline, pins, clocks, resets, test, power, known
limitations and hand-off views for the chip).
The runs are recorded in `runs/` (`runs/runs.csv` and one record per run
that decided something).

## Release 1.5

Release 1.5 mends one fault that release 1.4's RTL (and release 1.3's) had
against the interface: a frame behind one or more dropped segments stopped
for a cycle after its first word while `txN_ready` was 1. The frame output
now emits a frame's first word only once the frame's first payload word is
in its payload FIFO; the specification's Frame output section says when a
first word leaves and why the words after it follow one a cycle. The top
bench's `poison` run ends with the two cases that failed on release 1.4's
RTL (run record `runs/release-1.5.rst`). The segment rate at MSS 64 (42.23
core cycles a segment) and the 64 KB send (4,381 cycles) are unchanged.

Both levels were laid out again, and the flow needed three changes for the
new layouts: the partition repairs `test_mode`'s net for slew after the
routed timing repair (sign-off's electrical check had failed on it at
338 ps against 320), and on the top's global routes the register files'
read clocks are aligned again after the repair, and a forwarded clock that
is late loses delay buffers while every port aims 7 ps earlier
(`check-port-clocks` had failed on each in turn).

The layouts were built and signed off with 4 threads at commit 7f3faa0,
the partition's sign-off first (`make signoff-port`, then `make
signoff-top`, both with `SIGNOFF_ARGS=--record`). The figures of this
section and of the targets table come from those runs (`runs/release-1.5.rst`,
excerpts in `runs/release-1.5/`). A fresh clone of 810ffa6, built with an
empty build folder, an empty environment and 4 threads (`make THREADS=4
gds-top`, 7 minutes), rebuilt both levels' synthesized netlists, final
DEFs, netlists and SPEF files byte for byte (`make check-frozen-rebuild`
against `runs/release-1.5.sha256`); sign-off was not run on that clone.

| target | goal | release 1.4 | release 1.5 |
|---|---|---|---|
| setup, hold at sign-off | +10 ps, +5 ps | partition +11.1, +8.4; top +26.1, +7.7 | partition +13.1, +8.2; top +18.1, +8.0, met |
| flat setup (SS), hold (FF) | +10 ps, +5 ps | +15.4, +8.3 ps | +10.7, +8.3 ps, met |
| the MAC's margins behind `macN_clk` | 0 ps | 13.7 ps (SS), 7.2 ps (FF) | 10.7 ps (SS), 9.5 ps (FF), met |
| crosstalk estimate, partition (setup SS; hold SS, FF) | 0 ps | -14.4; +12.9, +2.4 ps | -9.9; +17.8, +3.3 ps, missed |
| crosstalk estimate, top | 0 ps | -576.4; -68.1, -70.6 ps (shift hold -107.5, -92.2) | -567.0; -97.5, -76.8 ps (shift hold -91.4, -83.6), missed |
| partition routed cells, spares included | 33,000 | 33,448 | 33,859 (140 spares), missed (pending) |
| top routed cells, spares included | 34,500 | 31,380 | 31,453 (470 spares), met |
| whole block, placed | 166,500 | 165,172 | 166,889, missed |
| partition power at TT | 51.9 mW | 49.87 mW | 50.03 mW, met |
| top power at TT, own cells | 293.6 mW, 12.37 mW | 282.0 mW, 11.68 mW | 283.3 mW, 12.34 mW, met |

The partition's sign-off ends SIGNOFF OPEN: 27 checks pass, and only its
cell goal is open, on the pending list. The top's ends SIGNOFF OPEN: 28
checks pass, DRC, LVS, equivalence, crossings and its seven goals among
them, and only `levels` is open, because the partition's own run is OPEN.
Neither level is signed off. `make top-equiv` proves the top's final
netlist EQUIVALENT to the RTL, and `make checks` passes 22 of 23, the
eleven bad-input twins among them (`check-coupling` fails on the crosstalk
estimate).

Open in 1.5:

- The partition's cell goal: 33,859 routed cells against 33,000, on the
  pending list with its cause (3,625 hold cells against the crosstalk
  estimate) and release 1.3's four attempts. The whole block places
  166,889 cells against 166,500; release 1.4's layouts placed 165,172.
- The crosstalk estimate is missed at both levels, and `check-coupling`
  fails (partition -9.9 ps at `u_txout.ends_kept`, behind `tx_ready`).
- The top's own power, 12.34 mW, is 0.03 mW under its goal.
- The flow's new removal of a late forwarded clock's delay buffers did not
  act in the release layout (every port gained buffers there); only the
  7 ps aim did.
- The frame output's rule rests on a timing argument (four credits over a
  four-cycle loop in the segment buffer), read from the RTL and covered by
  the bench's check of every frame; no assertion states it.

The ECO stage (`flow/tso_top/eco.mk`, `flow/tso_top/eco.tcl`, `eco/`) is
outside `make signoff` and CI. ECO 1 ran through it at commit 8f725f2
(release 1.1); with no patch in `eco/` it stops at its comparison. The next
ECO starts from release 1.5's routed top, held to `runs/release-1.5.sha256`.

## Release 1.4

Release 1.4 mends six faults that release 1.3's RTL had against the
interface and the specification, with a test for each in the top bench
that failed on release 1.3's RTL (run record `runs/release-1.4.rst`):

- a loss of lock with no request outstanding no longer replays old
  descriptors and notices: the core leaves reset only once the core clock
  has been seen to run after the fabric halves of the crossings were
  cleared, which also gives every power-up at least four core edges in
  reset;
- a frame that has started is never held by reports that are not taken,
  nor by a template write (a frame behind dropped segments could still stop
  after its first word; release 1.5 mends that);
- every port keeps 8 tags that no other port can take;
- the `DONE` of a send whose last segment is dropped follows the send's
  earlier frames.

The interface and the specification state the repaired rules, and thirteen
of their statements that the design already met were corrected or
completed. Both levels were laid out again. The flow keeps the partition's
scan output nets from repair after the walk by leaf, and puts one buffer at
each partition's `tx_ready` pin at the top.

The layouts were built and signed off in the development build folder with
4 threads, the partition at commit eadfbb2 and the top at 8a93095 (the
partition's files are the same at both). A fresh clone of 4ccedb7, built
with an empty build folder and 4 threads (`make THREADS=4 gds-top`),
rebuilt both levels' synthesized netlists, final DEFs, netlists and SPEF
files byte for byte (`make check-frozen-rebuild` against
`runs/release-1.4.sha256`); sign-off was not run on that clone. The figures
of this section and of the targets table come from the development runs
(`runs/release-1.4.rst`, excerpts in `runs/release-1.4/`).

| target | goal | release 1.3 | release 1.4 |
|---|---|---|---|
| setup, hold at sign-off | +10 ps, +5 ps | partition +40.4, +8.9; top +32.0, +8.7 | partition +11.1, +8.4; top +26.1, +7.7, met |
| flat setup (SS), hold (FF) | +10 ps, +5 ps | +25.0, +9.0 ps | +15.4, +8.3 ps, met |
| the MAC's margins behind `macN_clk` | 0 ps | 11.2 ps (SS), 12.8 ps (FF) | 13.7 ps (SS), 7.2 ps (FF), met |
| crosstalk estimate, partition (setup SS; hold SS, FF) | 0 ps | +17.8; +17.5, +3.0 ps | -14.4; +12.9, +2.4 ps, missed |
| crosstalk estimate, top | 0 ps | -552.4; -105.8, -77.3 ps | -576.4; -68.1, -70.6 ps (shift hold -107.5, -92.2), missed |
| partition routed cells, spares included | 33,000 | 34,716 | 33,448 (140 spares), missed (pending) |
| top routed cells, spares included | 34,500 | 30,776 | 31,380 (470 spares), met |
| whole block, placed | 166,500 | 169,640 | 165,172, met |
| partition power at TT | 51.9 mW | 49.86 mW | 49.87 mW, met |
| top power at TT, own cells | 293.6 mW, 12.37 mW | 282.2 mW reckoned, 11.93 mW | 282.0 mW, 11.68 mW, met |

The partition's sign-off ends SIGNOFF OPEN: 27 checks pass, and only its
cell goal is open, on the pending list. The top's ends SIGNOFF OPEN: 28
checks pass, DRC, LVS, equivalence, crossings and its seven goals among
them, and only `levels` is open, because the partition's own run is OPEN.
Neither level is signed off. `make top-equiv` proves the top's final
netlist EQUIVALENT to the RTL, and `make checks` passes 22 of 23, the
eleven bad-input twins among them (`check-coupling` fails on the crosstalk
estimate).

Open in 1.4:

- The partition's cell goal: 33,448 routed cells against 33,000, on the
  pending list with its cause (hold cells against the crosstalk estimate,
  3,415 of them) and release 1.3's four attempts.
- The crosstalk estimate is missed at both levels, and `check-coupling`
  fails. The partition's worst end is `u_txout.ends_kept`, the frame
  output's new count of kept report room, five gates behind `tx_ready`
  after its two hold pads (-14.4 ps, 6 endpoints); the top's classes are
  release 1.3's.
- Weaknesses of the new tests, found while writing them: no run makes a
  drop and a send's end ready together with report room, so the order
  between them in `tso_report` is untested; nothing asserts that the frame
  output's kept room stays under three; the report-latency check of
  `small_mss_rate` allows one fabric cycle and caught its mutant by one
  cycle at a 0.995 ns fabric period. The pause of a cycle after a frame's
  first word that release 1.4 ascribed to reports came from a late first
  payload word behind dropped segments; release 1.5 mends it, with a test.

## Release 1.3

Release 1.3 closes the partition against the layout tool's crosstalk
estimate, puts spare cells into both levels for metal-only changes, and
takes up release 1.2's open items, on release 1.1's function (no RTL change;
run records `runs/crosstalk-closure.rst` and `runs/write-clocks.rst`):

- every layout stage of the partition times and repairs against the
  estimate; its `tx_ready` registers get clock taps of their own, and
  `tx_ready`'s early budget moved from 10 ps before the mean clock arrival
  to the mean arrival itself;
- the top still times without the estimate: against it, the top grew to
  about 40,600 cells and still missed by 200 ps;
- spare groups of ten kit cells (inverter, NAND2, NOR2, AOI21, OAI21, AO22
  as a mux, a scan flop and a reset flop, with their ties), FIXED before
  placement, 14 in the partition and 47 at the top, three each beside the
  PLL's pins, the PLL control and the configuration decode;
- the register files' write clocks come from one branch of their own at the
  fabric root, ahead of the fabric registers' tree, so the write pins' hold
  no longer depends on the tree's depth;
- the chain checks run on the chains as the walk by leaf leaves them, and
  the top's timing views hold `scan_en` at 0, as the functional constraints
  do;
- `make signoff` runs the partition's sign-off beside the top's.

The crosstalk figure is the layout tool's estimate, read by the project's
own check (`make check-coupling`, in `make checks`). The sign-off command
times no crosstalk.

The release run built commit dd627af from a fresh clone and an empty build
folder with 4 threads, with `signoff run --release` at both levels
(`runs/release-1.3.rst`). The figures of this section and of the targets
table come from it. Its final DEFs equal those of the development builds on
which the settings were judged, byte for byte.

| target | goal | release 1.2 | release 1.3 |
|---|---|---|---|
| crosstalk estimate, partition (setup SS; hold SS, FF; both modes) | 0 ps | -154.4; +6.7, -43.4 ps | +17.8; +17.5, +3.0 ps, met |
| crosstalk estimate, top | 0 ps | -629.0; -107.9, -99.6 ps | -552.4; -105.8, -77.3 ps (shift hold -35.7, -71.6), missed |
| setup, hold at sign-off | +10 ps, +5 ps | partition +20.1, +9.1; top +25.0, +8.3 | partition +40.4, +8.9; top +32.0, +8.7, met |
| flat setup (SS), hold (FF) | +10 ps, +5 ps | +19.7, +8.8 ps | +25.0, +9.0 ps, met |
| partition routed cells, spares included | 33,000 | 29,567 | 34,716 (140 spares), missed (pending) |
| top routed cells, spares included | 34,500 | 30,490 | 30,776 (470 spares), met |
| whole block, placed | 166,500 | 148,758 | 169,640, missed |
| partition power at TT | 51.9 mW | 49.91 mW | 49.86 mW, met |
| top power at TT, own cells | 293.6 mW, 12.37 mW | 282.34 mW, 11.89 mW | 282.2 mW reckoned (the run left the partitions out), 11.93 mW, met |

Closed in 1.3: the partition's crosstalk estimate in both modes, the slack
goals of both levels and of flat timing, the top's cell goal and both
levels' power goals, the spares (kept through every stage; sign-off's
structure, equivalence, LVS, power and IR checks passed with them, and the
top's final netlist is EQUIVALENT to the RTL), the write clocks (907 hold
cells at the top against 1,518 with the former taps on the same layout), the
chain checks after the walk, and 21 of 22 project checks. `make handoff`
wrote both levels' hand-off from the files that sign-off judged.

Open in 1.3:

- The top's crosstalk estimate is missed in both modes, and
  `check-coupling` fails on it. Repairing the top against the estimate
  took it to about 40,600 cells and still missed by 200 ps; its classes
  (lanes across the inner corner, long buses in the band, the host and
  fabric inputs' hold) need floorplan or budget changes that this release
  keeps out.
- The partition's cell goal: 34,716 routed cells against 33,000, on the
  pending list with its cause (hold against the estimate at the SRAM pins)
  and four attempts. The whole block places 169,640 cells against 166,500.
- Both sign-off verdicts are SIGNOFF FAIL under `--release`. The
  partition's only failure is that open cell goal. The top's are its levels
  and record checks: in this commit `make signoff` ran the partition's
  sign-off beside the top's, and the top's run found no partition run to
  read, so it also left the partitions' power and current out of its power
  and IR figures. The Makefile runs them one after the other again
  (ed63ba9); the top's sign-off was not run again.
- Release 1.2's open items stand where not named above; the write-clock
  branch's global-route stop seen in two trials (run record Register file
  write clocks) is not mended, only not met again.

## Release 1.2

Release 1.2 lays out release 1.1's function (ECO 1 folded into the sources,
no RTL change) with fewer of the buffers that the layout flow added, each
class cut at its cause (run record `runs/area-recovery.rst`):

- the scan chains are walked again leaf by leaf once the clock tree is
  built, so that a hop seldom joins two leaves (scan-hop hold cells 2,745 to
  116 in the partition, 1,110 to 58 at the top);
- hold repair may use the kit's delay cells, one in place of two to five
  buffers, but never on an output port's net;
- the top's flow bounds `scan_en`, which sign-off holds still in both modes,
  loosely, so its net gets slew and load repair alone;
- the top holds its scan inputs 35 ps past the edge, for the first register
  of a walked chain;
- after the first release run: the top holds its host outputs 100 ps past
  the edge (from 115) and repairs its frame and host outputs 15 and 10 ps
  beyond their budgets, so that flat timing keeps its floor; port 3's
  forwarded clock aims 20 ps early (from 30) and the register files' read
  clocks at the registers' mean (from 15 ps after); and the top's global
  placement buffers on its own again, which gives fewer routed cells and a
  clock tree 125 buffers smaller than without it.

The release run built commit 20603cb from a fresh clone and an empty build
folder with 4 threads (`runs/release-1.2.rst`, second release run). The
figures of this section and of the targets table come from it. A first
release run of 825ef34 failed two project checks and the top's power goals;
its record is kept in the same file.

| target | goal | release 1.1 | release 1.2 |
|---|---|---|---|
| partition routed cells | 29,800 | 32,791 | 29,567, met |
| top routed cells | 27,500 | 33,434 | 30,490, missed (pending) |
| whole block, placed | 146,700 | 164,598 | 148,758, missed |
| partition power at TT | 49.98 mW | 49.98 mW | 49.91 mW, met |
| top power at TT, own cells | 282.6 mW, 11.9 mW | 282.6 mW, 11.87 mW | 282.34 mW, 11.89 mW, met |
| setup, hold at sign-off | +10 ps, +5 ps | partition +11.3, +9.2; top +25.0, +7.7 | partition +20.1, +9.1; top +25.0, +8.3, met |
| flat setup (SS), hold (FF) | +10 ps, +5 ps | +16.2, +8.3 ps | +19.7, +8.8 ps, met |

Closed in 1.2: the partition's cell and power goals, the top's power goals,
the slack goals of both levels and of flat timing, the fold of ECO 1, every
project check (19 of 19), and a hand-off that copies the files that sign-off
judged, with its sums checked. The partition gives SIGNOFF PASS, also under
`signoff run --release`. The top's final netlist is EQUIVALENT to the RTL.

Open in 1.2:

- The top's sign-off gives SIGNOFF OPEN: all 27 checks that ran pass but
  its cell goal (30,490 routed cells against 27,500), which stands in
  `signoff/pending` with its cause and three attempts. The whole block
  places 148,758 cells against 146,700.
- The top's `signoff run --release` was ended by the machine's
  out-of-memory killer, beside two other sign-off runs, and was not run
  again. It cannot pass while the cell goal is open.
- Hold at the top's register-file write pins depends on how deep the fabric
  tree comes out (the write clocks cannot come ahead of a shallow one); in
  the release layout the tree is deep and few cells remain there, but the
  cause is not mended.
- Release 1.1's open items stand.

## Fold of ECO 1

Release 1.1 shipped a top made by an ECO on release 1.0's routed database
(below). For release 1.2 the ECO's RTL, bench, reference model and cases
are folded into `rtl/`, `tb/`, `model/` and `tests/` (commit dc50798), so
the top is laid out from the sources by its own stages, as the partition
is, and no ECO is applied. Its layout is therefore not ECO 1's, and its
figures will come from its own run.

| release 1.1 | from the fold on |
|---|---|
| `eco/10-pll-cfg-rtl.patch` and `eco/20-pll-cfg-bench.patch`, applied to a copy in `build/eco1/src` | in the sources; `eco/` holds no patch |
| `signoff/tso_top-eco1.toml` and `signoff/tso_top.common.toml` | `signoff/tso_top.toml`, which now also holds ECO 1's crossing from the PLL dividers to `u_cfg.pll_load` |
| the shipped top in `build/eco1`, signed off as `tso_top-eco1` | `build/tso_top`, signed off as `tso_top` (`make signoff-top`) |
| `make eco-equiv`: the ECO's final netlist against the patched RTL | `make top-equiv`: `build/tso_top/6_final.v` against `rtl/` |
| `make ci-eco-function`: the patched bench | the main bench, in `make ci-function` |
| the project's checks, aimed at the ECO's top and the patched copy | on `build/tso_top` and `rtl/` |
| the frozen-rebuild check against `runs/release-1.0.sha256` | against `runs/release-1.2.sha256`, which `make release-sums` writes in the release run; not applicable to release 1.2 itself |
| the hand-off of the ECO's top | the hand-off of `build/tso_top`, whose GDS and DEF are the files that sign-off judged |

The ECO stage (`flow/tso_top/eco.mk`, `flow/tso_top/eco.tcl`) stays for the
next ECO, which starts from release 1.2's routed top in `build/tso_top` and
works in `build/eco2`. `eco/README.rst` says how to add a patch and what the
stage does with none. `runs/release-1.0.sha256` stays as the record of
release 1.0, and no check reads it.

## Rebuilding releases

Each release is rebuilt from a fresh clone of its commit with an empty build
folder and 4 threads, as its release run was:

| release | commit | command | layout alone |
|---|---|---|---|
| 1.0 | e2e91bd | `make signoff THREADS=4` | `make THREADS=4 gds-top` |
| 1.1 | 8f725f2 | `make signoff THREADS=4` (release 1.0's databases, then ECO 1) | `make THREADS=4 build/eco1/6_final.gds` |
| 1.2 | 20603cb | `make signoff THREADS=4 SIGNOFF_ARGS=--record` | `make THREADS=4 gds-top` |
| 1.3 | dd627af | `make signoff THREADS=4 SIGNOFF_ARGS=--release` | `make THREADS=4 gds-top` |
| 1.4 | 4ccedb7 (the layouts of eadfbb2 and 8a93095) | `make signoff THREADS=4 SIGNOFF_ARGS=--record` | `make THREADS=4 gds-top` |
| 1.5 | 7f3faa0 | `make signoff THREADS=4 SIGNOFF_ARGS=--record` | `make THREADS=4 gds-top` |

At 8f725f2, `make THREADS=4 check-frozen-rebuild` holds the rebuilt release
1.0 files to `runs/release-1.0.sha256`; for release 1.2, `make release-sums`
wrote `runs/release-1.2.sha256`, against which the next ECO's frozen start is
checked. Release 1.2's second release run was itself such a rebuild: its
final DEFs equal those of the development builds byte for byte.

The layout of release 1.1 was rebuilt so from a fresh clone of 8f725f2
(`make THREADS=4 build/eco1/6_final.gds`, about 9 minutes; sign-off was not
run). Release 1.0's eight files pass the frozen-rebuild check, ECO 1's final
netlist and SPEF and the partition's LEF and Liberty equal those of release
1.1's hand-off manifests, and the GDS files differ only in the dates that
they hold (`runs/rebuild-release-1.1.rst`). Commit e2e91bd was not built
again: release 1.0's databases are those that this rebuild checked.

## Release 1.1

Release 1.1 is release 1.0 with one change made as an ECO on its routed top:
a PLL_CFG write whose dividers equal those that the PLL runs with is taken
and ignored, with no core reset, so a driver's start-up and reload writes no
longer end every send in progress (Yttrialite-TSO interface, section Register write). The
write is compared with the PLL control's own divider registers, which no
fabric reset touches. The frozen RTL and scripts are unchanged and `make`
still rebuilds release 1.0's databases byte for byte; the RTL and bench
changes are patches in `eco/`, and the ECO is a script on 1.0's routed top
(`flow/tso_top/eco.mk`, `flow/tso_top/eco.tcl`) with its own sign-off
configuration, `signoff/tso_top-eco1.toml`. The partition does not change.
This paragraph describes commit 8f725f2; the fold (above) has since moved
ECO 1 into the sources.
The run record is `runs/eco-1.rst`; the release run is recorded in
`runs/release-1.1.rst`.

![ECO 1's cells (red) between the dividers and pll_load (blue)](runs/tso_top-eco1.png)

`make signoff` ran on commit 416c1a0 from a fresh clone and an empty build
folder with 4 threads, in 151 minutes (`runs/release-1.1.rst`). It rebuilt
the partition and release 1.0's top, whose netlists, DEFs and SPEF files are
byte for byte those of the release 1.0 run (the frozen-rebuild check), ran
the ECO, and signed off the partition and the ECO's top: both give SIGNOFF
PASS, all 19 project checks pass (see below for which top they read), and
`signoff/pending` is empty. The ECO's final netlist is proved equal to the patched RTL by the
synthesis tool's reference and the equivalence checker as well as by
sign-off's own equivalence and RTL checks. `signoff run --release` passes on
the partition (28 checks) and on the ECO's top (30 checks, its record among them). Figures of release 1.1 below
come from that run (`runs/signoff.csv`, excerpts in `runs/release-1.1/`).

| figure | release 1.0 | release 1.1 |
|---|---|---|
| top setup at SS, hold at FF | +25.3 ps, +7.7 ps | +25.0 ps, +7.7 ps |
| flat timing: func setup (SS), hold (FF); shift hold (FF) | +16.2, +8.3; +8.3 ps | +16.2, +8.3; +8.3 ps |
| forwarded clocks against the frame registers | -9.8 to +5.2 ps | -9.8 to +5.2 ps |
| top cells, routed | 33,367 | 33,434 (67 added, 0 removed, 5 resized, 0 moved, 164 nets rerouted) |
| top IR drop VDD, VSS | 1.45%, 1.75% | 1.45%, 1.75% |
| top mutants, coverage | 26/30, 19/20; 99.72%, 99.22% | 26/30, 19/20; 99.72%, 99.22% |
| top power at TT (estimate) | 282.6 mW | 282.6 mW |

What changed for the chip: pins, outline, LEF and constraints are unchanged;
the GDS, netlists and SPEF carry the ECO's cells; in the timing views 25 host
outputs (`rpt_data`, `rdreq_data`) leave up to 49 ps later at the smallest
load, because the ECO's routed repair padded them for hold
(integration notes, section Release 1.1).

What is open or was not done in 1.1:

- Three hazards of the PLL control that release 1.0 already had stay open:
  a fabric reset just after a loading PLL_CFG write, a fabric reset during
  the PLL's settings fetch, and a divider of 0 (Yttrialite-TSO design review,
  section Review of ECO 1). A driver can tell a load from an ignored write only by
  the host rule of Yttrialite-TSO interface, since an ignored write gives no
  report.
- The GDS that `make handoff` carries was streamed a second time from the
  same DEF by a stamp fault, so it is not the file that the sign-off run
  judged; `signoff run --only drc,lvs` judged it on the same build
  (DRC and LVS pass on it). The fault is mended in commit 185a272, after the run.
  `scripts/handoff_sums.py` (the check that `make handoff` now ends with),
  run on that build folder, fails on exactly this file (2d6a9c25... in the
  hand-off against the f6f5006d... that sign-off recorded) and passes the
  partition's GDS, LEF and Liberty.
- Five of the project's checks read release 1.0's routed top in that run,
  not the ECO's: scan shift, the SLVT share, the top floorplan, port clocks
  and flat timing. `flow/tso_top/rules.mk` sets the top's netlist, DEF and
  SPEF for the checks with `:=`, which the Makefile's `?=` for the ECO's top
  left in force. The four-state check read the patched RTL and the IR split
  the ECO's sign-off report, and the ECO's own sign-off judged its whole
  layout. The checks' 1.1 figures are therefore release 1.0's. The Makefile
  now sets those paths after `rules.mk`.
- The top's five mutant survivors are those of release 1.0; each was run by
  hand and none can fail a check at the ports (run record ECO 1, section Mutants).
- Everything left open in release 1.0 (below) stands.

## Release 1.0

Release 1.0 is the design as commit e2e91bd builds it. `make signoff` ran on
it from a fresh clone and an empty build folder with 4 threads, in 161
minutes (`runs/release-1.0.rst`): both levels were rebuilt from synthesis to
GDS, the sign-off command judged each of them, and the project's own checks
ran on the same layouts. Both levels give SIGNOFF PASS, all 17 project
checks pass, and `signoff/pending` is empty. `signoff run --release` then
passes at both levels on the same build, its record checks comparing
`runs/signoff.csv` as that run wrote it. The figures below and in `runs/signoff.csv` come from that
run. `make handoff` then wrote the views that chip integration takes, and
`doc/integration.rst` is written for the chip team (outline and pins,
clocks, resets, test, power, the partition's placement rules, the hand-off
views and the known limitations).

What this release closed:

- Hold repair at its cause. The layout tool's hold repair padded every end
  that met its margin narrowly, and its crosstalk cures buffered every net
  into or over a hardened block; both are off (`tools/pnr_hooks.tcl`). The
  top routes with 33,367 cells in place of 61,558. `make census` counts the
  buffers by class and by the stage that placed them
  (`runs/release/census_*.rpt`, `runs/closure-third-pass.rst`).
- The frame ports' ready window. The frame output holds two words, so
  `tx_ready` reaches six flops; the register files' read clocks and the
  forwarded clocks are aligned at SS and FF. `port_clocks` passes at both
  corners: the forwarded clocks land -9.8 to +5.2 ps from the frame
  registers, and the MAC keeps at least 11.0 ps of setup and 19.0 ps of hold.
- Margins that survive a rebuild (below), and figures from one run.

What is open or was not done:

- Routed cells are 1.51 times the synthesized ones at the top and 1.27 in
  the partition, above the 1.25 aimed at. At the top about 5,200 buffers and
  inverters are setup rebuffering of the L's long nets (3,600 of them at
  global placement), 1,340 are port buffers and 1,240 pad the port paths for
  hold (the completions into the register files' 50 ps hold, the host
  outputs held for shift); the partition's 2,750 scan-hop hold buffers come
  from its 10 ps hold margin. The placed total is 164,531 cells against the
  specification's estimate of 108,000 (125,637 at synthesis).
- Crosstalk is neither analysed nor cured (the sign-off command has no such
  check, and the tool's cures are off).
- VDDA reads 0.0004%: its bumps sit on the PLL's own M9 pins, so the solver
  sees no wire; about 2 mV along the pins is an estimate.
- The segment rate at MSS 64 is one segment per 42.2 core cycles a port
  (bench run `small_mss_rate`), against the one-word-a-cycle goal of large
  sends. `BAD_QUEUE` cannot be reached with 64 queues.

RTL freeze now stands at commit 2657ac8, the two-word frame output, whose
reason is the port clocks report of the second pass. The RTL of both levels
has not changed since.

## Targets

Figures from the release 1.5 runs (both levels at 7f3faa0): sign-off
figures from the sign-off command at each level, the others from `make
checks` on the same layouts (`runs/release-1.5/` holds excerpts of their
reports). Earlier releases' figures are in their sections above and in their
run records.

| target | limit | measured |
|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 853 ps | partition +13.1 ps; top +18.1 ps |
| hold at SS, TT and FF | 0 ps (release goal +5 ps) | partition +8.2 ps; top +8.0 ps |
| flat timing across both levels, both modes, SS and FF | 0 ps (release goal +10 ps setup, +5 ps hold) | func setup +10.7 ps (SS), hold +8.3 ps (FF); shift hold +8.3 ps (FF) |
| crosstalk estimate of the layout tool (`check-coupling`), both modes | release goal 0 ps | partition -9.9 ps setup, +3.3 ps hold; top -567.0 ps setup, -97.5 ps hold: missed |
| 64 KB send at MSS 1,448 from first completion | 4,500 cycles | 4,381 cycles (bench workload run) |
| partition cells | about 23,000 (release goal 33,000 routed) | 25,604 at synthesis, 33,859 routed with 140 spares: missed |
| top cells | about 16,000 (release goal 34,500 routed) | 21,934 at synthesis, 31,453 routed with 470 spares |
| whole block, placed | about 108,000 (release goal 166,500) | 166,889: release goal missed |
| SLVT share | 28% of cells | partition 9.7%; top 13.0% |
| partition outline and utilization | 30,600 um2; 54% | 30,308 um2; 54.68% routed |
| top bounding box | 344,000 um2 | 340,939 um2 |
| static IR drop, VDD and VSS | 0.5% partition + 2.0% top | partition 0.27%, 0.26%; top 1.45%, 1.76%, with the partitions' current |
| PLL keep-out: no cell within 10 um, no signal wire over it | 0 | passes on the routed top (`check-floorplan-top`) |
| clock-pin slew at TT | 60 ps | passes at both levels (sign-off `clocks`); figure not excerpted |
| port registers around the mean arrival | 5% or 30 ps | top, flat, core 27.7 ps (SS), limit 42.65 ps; fabric 9.7 ps (FF), limit 50 ps |
| `macN_clk` against the frame registers | 30 ps, with the MAC's margins | -16.6 to -1.3 ps; the MAC's least margin 10.7 ps (SS), 9.5 ps (FF) |
| power at TT on the workload | release goals 51.9 mW, 293.6 mW (12.37 mW own) | partition 50.03 mW; top 283.3 mW in all, 12.34 mW own |
| bench coverage (lines and branches) | 90% | partition 99.8% and 99.6%; top 99.7% and 99.4% |
| mutants caught | 85% all, 70% control | partition 100% and 95.0%; top 90.0% and 100% |

The partition's flow times against the crosstalk estimate and keeps 3 ps of
hold, and repairs `test_mode`'s net for slew after its routed repair; the
top's keeps 8 ps and times without the estimate. The flow holds
`txN_ready` 5 ps, the top's scan inputs 35 ps and its host outputs 100 ps
past the mean arrival, and puts one buffer at each partition's `tx_ready`
pin after its repair; the partition takes `tx_ready` from the mean arrival
itself.

The passes before release 1.0 are recorded in `runs/tso_port-first-pass.rst`,
`runs/tso_top-first-pass.rst` and `runs/closure-second-pass.rst`.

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
sign-off command on the partition and on the top (`make signoff-port`,
`make signoff-top`), proves the top's final netlist equal to the RTL
(`make top-equiv`), then the project's own checks (`make checks`), which
read `build/tso_top` and `rtl/`. The frozen-rebuild check is not among
them: it holds a rebuild to the sums of a frozen release, and a release run
builds the release that it freezes. `make release-sums`, run in the release
run after `make signoff`, writes `runs/release-1.5.sha256` for the next
ECO's frozen start, and the check's twin runs on the build's own sums
meanwhile.

The ECO's steps stay as targets for the next ECO: `make eco-source` (the
patched copy in `build/eco2/src`), `make eco-synth`, `make eco-compare` (the
changed registers), `make eco-cones`, `make eco-route`, `make eco-gds`,
`make signoff-eco`, `make eco-equiv`, `make eco-views`,
`make eco-liberty-compare` (its timing views against the frozen top's) and
`make picture-eco`. With no patch in `eco/` the comparison ends with
`changed: none` and the steps after it stop with their reason
(`eco/README.rst`). Other targets: `make place-port`, `make place-top`,
`make route-top`, and `make model` (the protocol models of the reorder
buffer, outside CI). `build/` holds every result and may be a link to a
cache folder.

`make census` counts each level's buffers by kind, by the class of the
loads of hold chains and by the stage that placed them.

`make coupling-estimate THREADS=4 COUPLING_DIR=FOLDER` reads the final routed
databases of a build folder, this one by default, and tables the worst setup
and hold slack of each level, mode and corner without and with the layout
tool's crosstalk estimate (`tools/README.rst`). The estimate is no sign-off
figure. `runs/coupling-estimate.rst` holds release 1.1's and 1.2's figures.
`make check-coupling`, one of `make checks`, runs the estimate on this build's
partition and top and fails where its setup at SS or its hold at SS or FF is
below 0 ps in either mode, where a figure is missing, where a session did not
end well, or where the layout tool did not confirm the estimate's settings.
This figure is the layout tool's estimate, read by the project's own check,
and the sign-off command times no crosstalk.

`make excerpts`, run after `make checks`, writes short excerpts of the run's
reports into `runs/release-1.5/` (or `EXCERPTS_DIR`), one text file per topic:
sign-off timing, port budgets and forwarded clocks, the PLL control window,
flat timing, IR drop, and the verdicts of sign-off and of the project's
checks. Each file names the build files it was cut from. When a file or
section is missing or a line does not read, nothing is written;
`make excerpts-bad` shows this on a small case.

`make handoff`, run after `make signoff`, writes what chip integration takes
of each level into `build/handoff/tso_port/` and `build/handoff/tso_top/`.
The merged GDS and the DEF are the files that the level's sign-off judged,
copied only while their sums equal those of the sign-off report, and
nothing is streamed again. The other views come from the same final routed
databases: the LEF abstract (the
top's covers the L and leaves the PCIe notch free), Liberty at SS, TT and FF,
the netlist without and with physical cells, the SPEF (the kit's extraction
rules have one corner, which serves all three), each sign-off mode's SDC as
committed and as the timer writes it out at each corner, the PLL's views with
the top, and `MANIFEST.txt` with every file's size and SHA-256. It ends with
`make check-handoff-sums`, which fails where a manifest's GDS or DEF differs
from what the level's sign-off report records, or the partition's GDS, LEF
or Liberty from what the top's sign-off took. Sign-off records no sum of the
netlists or the SPEF, since it writes its own netlist from the DEF and
extracts its own parasitics. The check's twin, in `make checks`, refuses a
small case whose GDS was streamed again after sign-off.
`liberty_check.rpt` sets each level's Liberty beside its own sign-off timing.
The top's Liberty times only the fabric and reference ports, because the core
clock starts inside it at the PLL.

The project needs the sign-off command `signoff` (1.6d, configured in
`signoff/`), the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst` (which also says which tool runs each step), OpenROAD
for the layout pictures, KLayout for the GDS merge, Verilator, Python 3, and
rumur for `make model`.
