# dir_slice

dir_slice is one slice of a scale-up accelerator fabric's coherence directory. It tracks lines
cached by up to 64 agents with a five-pointer entry per line that falls back to broadcast when a
sixth sharer arrives. Two 64-bit request links feed six directory banks through a crossbar. Each
bank holds 256 sets of four ways in two `fakeram_256x128` macros, and a result crossbar returns
grants on two response links and invalidations on one multicast link. A transaction table of 64
records in two `fakeregfile_64x64` macros counts the acknowledges of each invalidation round. The
block is built flat in ASAP7 at 850 MHz, with about 50,000 cells and full scan.

## Tools

| tool | used for |
|---|---|
| `signoff` | sign-off checks, configured in `signoff/dir_slice.toml` and `signoff/dir_slice8.toml` |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, scan, placement, clock tree, routing |
| Verilator | testbench |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS |
| ASAP7 platform under `$FLOW_HOME/platforms/asap7` | cells, macros, technology |
| rumur | protocol model checks (`make model`, outside CI) |

## Test

    .ci/run

This runs `make -j2 ci` (dir_slice) and `make -j2 BLOCK=dir_slice8 ci` side by side and fails
naming the block that failed. For dir_slice, `make ci` runs the testbench, its coverage and its
mutants under `signoff`, the flow through global placement, the early sign-off of the
constraints on the placed database, and the floorplan check. For dir_slice8, `make
BLOCK=dir_slice8 ci` runs its bench (not its mutants: its RTL is dir_slice's), the flow through
placement, its early sign-off and the floorplan check. ci-18, `.ci/run` in a clean clone of
299c924 from an empty environment and HOME, passed both blocks in 16 min 55 s on an idle
machine, as ci-17 did at 676cd3a (16 min 19 s); ci-16 (c618fb2) took 21 min 13 s beside a sign-off of dir_slice8 (the workload run is
now 72,000 cycles). ci-15 (2d83be0) took 18 min 39 s on an idle machine, and its placed
dir_slice equals rel-p's byte for byte, as ci-14's did (683d601, 23 min 20 s); its placed
dir_slice8 differs in bytes from rel8-d's and from ci-14's. Earlier runs took 15 to 27 minutes
(ci-01 to ci-13, runs/README.rst).
`make model` runs the Murphi models (rumur, from Debian's packages), outside CI.

## Build and sign-off

    make signoff

This builds the block from the committed files, then the hand-off views (`make handoff`, whose
bank note reads the latency run of `make bench` in build/signoff-bench), then runs the whole
sign-off with `--record`, whose rebuilt check compares the committed views with the new ones, and
last our own checks and the reports of the signed-off block (`make checks report tree-reports`).
A sign-off that fails puts runs/signoff.csv back as it was, and `make signoff` then exits with an
error after the checks and reports. Nothing copies new views into handoff/ but `make
handoff-update`, run by hand. Each stage is redone only when the content of one of its inputs
changes. The Makefile fixes the threads.

The ECO stage reads clock-pin slew where sign-off reads it, on register clock pins at TT, in a
session of its own (flow/clock_slew.tcl), and each round either splits clock nets or repairs
timing, never both (906d77f, runs/eco-06.rst). A timing round first swaps the logic cells of
the paths within its setup margin to their SLVT masters, which moves no wire (8fd7c3e), and
gives the buffers that drive nets still over the slew limit the kit's strongest buffer
(2dc8e6c), before the resizer's own repair. A buffered clock net with a pin over the slew limit
on the round's own parasitics is split like the listed ones, in a round that repairs no timing
(2d7465e). After each extracted stage a second session, at SS and FF, counts the port
registers more than 49.8 ps off the mean clock arrival, 9 ps inside sign-off's 58.8 ps
(flow/port_skew.tcl), and a clock round takes late ones one stage nearer the root: a clock
buffer on their path that drives one pin alone leaves the tree, and that pin hangs on the
buffer's input net (53343c1). The rounds do not move early port registers; the tree stage
puts those on buffers of their own. No ECO script or patch stands outside the flow.

Every tool that make starts runs with `GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4`, set in
the Makefile (763e5e9). glibc picks its libm routines (exp, log, pow and others) by the CPU at
run time, and where FMA is usable it takes variants built for FMA, whose results differ in the
last bits; global placement then gave another database on such a CPU (runs/rel-j.rst). With
the setting, no variant for AVX2, FMA or FMA4 is taken on any CPU. `signoff` runs without
the setting, as from the shell. The content stamps hold the inputs' files, not the tools'
versions nor this setting: a build folder made before 763e5e9 is to be emptied.

The times are those of run rel-n, `make handoff` at 3d6f3e9 from an empty build folder on a
15-core machine with 47 GB of memory, with dir_slice8's build (rel8-b) started a minute later
beside it, and of signoff-08, `make signoff` on rel-n's build folder once its views were
committed.

| stage | threads | time |
|---|---|---|
| synthesis (Yosys) | 1 | 42 s |
| floorplan, scan, power grid | 8 | 69 s |
| placement: global placement and scan stitching; port buffers, repair and detailed placement; mirroring | 8 | 382 s, 21 s, 49 s |
| clock tree | 8 | 460 s |
| global and detailed routing | 12 | 1,933 s, beside rel8-b's tree and routing |
| finishing and extraction, clock-pin slew at TT | 8 | 254 s, 47 s |
| ECO rounds, while the flow's extraction shows a violation, at most four (three before 53343c1) | 12 | 1,566 s, one round, beside rel8-b's routing; 38 s for the clock-pin slew |
| GDS, hand-off views | 1 | 14 s; about 7 minutes for the views |
| sign-off (`signoff run`) | 8 jobs | about 35 minutes in signoff-08, beside rel8-b's ECO rounds |
| own checks, reports | 1 to 8 | about 5 minutes |

rel-n took 1 h 37 min from an empty folder to the views. Release 1.0.1's build, rel-h, took 3 h
37 min to the end of its sign-off on another machine of the same kind, with 17,447,848 kB
(16.6 GiB) resident in its largest process (the ECO router). `build/` should be a link to a
folder outside the checkout.

### What repeats

What the runs have shown so far:

- The synthesized netlist and the power-grid database, which ends floorplan, scan and power
  grid, gave the same bytes in every build compared since release 1.0 (full-04, rel-a, rel-b,
  gp-1, gp-2, rel-d, rel-e, rel-f, rel-g, rel-h, rel-i, and rel-j and rel-k on the second
  machine; runs/repeat-02.rst, runs/repeat-03.rst, runs/rel-f.rst, runs/rel-j.rst).
- Routing and the ECO round repeat from one database: two routing runs from full-04's tree
  database were equal after every step (repeat-02), and an ECO round from full-04's finished
  block gave full-04's own database (eco-05).
- Global placement does not repeat from its inputs alone. Its own timing repair frees about
  2,900 instance and net slots, in an order that changed with the session's environment, and
  the port buffers and scan nets made later took those slots under other numbers, so that the
  tools broke ties otherwise (runs/mirror-01.rst, runs/repeat-03.rst). This is the likely way
  that release 1.0 and a clean build of it on a second machine (clean-01) came apart; clean-01's
  databases were not kept to show it. Since commit 01b9321 the placement stage puts the free
  slots in one order before anything else is made, in the first of its three sessions
  (4e1137b).
- rel-f and rel-g are two clean builds of 01b9321, one from this shell's environment and one
  from a reduced one (`env -i` with six variables and an empty home folder). They gave the same
  bytes in every database from synthesis through the first ECO round, and the same netlist
  there; their SPEFs differ only in the date of the header (runs/rel-f.rst). CI's runs ci-09
  and ci-10 placed the block into the same database.
- rel-h and rel-i are two clean builds of 906d77f from the same two kinds of environment. They
  gave the same bytes in every database compared, from synthesis to the ECO round, in the GDS
  and the netlist, and in every hand-off view but the SPEF, whose header carries its date; rel-i's
  sign-off passed rebuilt against rel-h's committed views (runs/rel-h.rst). Their databases up
  to the finished block also equal rel-f's.

- On a second machine, whose CPU has FMA, a clean build of 1656efd (rel-j) did not repeat:
  global placement gave the same placement with other stored numbers, and detailed routing then
  wired 19,462 of 64,153 nets otherwise. glibc picks its libm routines by the CPU at run time,
  and with the routines for FMA left out (`GLIBC_TUNABLES`, 763e5e9) that machine's placement
  stage gave the first machine's database. rel-k, a clean build of 763e5e9 there, gave rel-h's
  bytes in every database compared from synthesis to the ECO round, and in the GDS and the
  netlist (runs/rel-j.rst).
- write_sdc gave the macros' derate lines in another order on the second machine; the hand-off
  script orders them since 613985a. The SPEF's header carries its date.
- rel-q ran dir_slice's finishing stage and ECO stage again with the flow of 53343c1 on rel-p's
  routed database and gave rel-p's GDS, netlist and text views (runs/rel-p.rst).

Not shown: a second build of 3d6f3e9, so rel-n's block has not been repeated; a build on a third machine, or on a CPU whose other features (AVX-512, say) glibc
might use in routines that the setting does not name; a build whose environment differs in
other ways than rel-g's, rel-i's and rel-k's; tools of other versions.

## RTL freeze and outline

The RTL was frozen at commit 5e56e9d. It has changed since for two functional faults and for
the sustained rate. The register port discards an acknowledge that may come from before a core
reset, so an access still open at a core reset alone is performed after the sweep (f6e1c49). The
pointer-half parity repair keeps an exclusive entry E with count 0, so that no reader is granted
the line before a broadcast round has recalled it (86510bc, 05f67f3). The bench's
`+test=reset_regport` and `+test=parity_exclusive` fail on the RTL before the mends and pass
after them, and the fault patches x1 and x2 put each fault back for sign-off's faults check
(runs/fault-tests-01.rst). The request crossbar takes both link heads into one bank queue in a
cycle when the queue has two free entries (e036d79). The paired-banks case of
`+test=arbitration` carries 1.333 requests a cycle on the RTL before it and fails, and 2.000
after it on both blocks (b4337f8).
The outline is unchanged: 205.362 um wide and 246.780 um tall (50,679 um2, 1.20:1, taller
north-south), from 52% utilization of the frozen RTL's synthesized area. flow/floorplan.tcl
uses it as given, and the limits hold the die area to it as a goal. A scratch sweep of core
resets with traffic in flight found the bench's model one epoch behind the design in 2 of 84
resets. The design follows the epoch rule, so the bench was fixed and the RTL left as it was
(doc/design_review.rst, row W13).

## Layout

![routed block, run rel-p](runs/rel-p-routed.png)

The signed-off block of run rel-p, with signal and supply wires hidden so that the clock nets
show: six banks in two rows of three, each bank's two macros facing across its 20 um channel,
the two record macros in the middle strip west of the centre line, and the clock trunk
entering from the west along that strip. Release 1.1's block is runs/rel-n-routed.png, release
1.0.1's runs/rel-h-routed.png, and release 1.0's runs/full-04-routed.png.

## Targets and results

The table is dir_slice with the two mends and the two-head request crossbar: run rel-p, `make
handoff` at 53b94cd, whose views were copied in by hand with `make handoff-update` and committed
at d62c1fe. rel-q, `make handoff` at 53343c1 on rel-p's build folder, ran the finishing and ECO
stages again with the port-skew count and the ECO rounds of 53343c1 and gave rel-p's bytes: the
same GDS and netlist digests in handoff/MANIFEST and the same text views. signoff-10, `make
signoff` on that build at 53343c1 with the workload run on the steady mix, gave SIGNOFF PASS
with 30 checks passed and no pending row for dir_slice (runs/rel-p.rst). Layout figures are the
same in signoff-09 (d62c1fe) and signoff-10; the table gives signoff-10's. runs/signoff.csv holds
the recorded figures. Release 1.1's figures (signoff-08, rel-n, 3d6f3e9) are in runs/rel-n.rst,
release 1.0.1's (signoff-07, rel-h, 906d77f) in runs/rel-h.rst and release 1.0's (signoff-06,
full-04, b1da13d) in runs/full-04.rst.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup with 5% OCV and 35 ps uncertainty | 1.176 ns | func: +22.7 ps at SS, +218.0 ps at TT, +257.9 ps at FF; shift: +424.6 ps at SS | signoff-10 at 53343c1 on rel-q |
| hold | 0 ps | +9.7 ps at SS, +15.6 ps at TT, +6.5 ps at FF (both modes) | signoff-10 at 53343c1 on rel-q |
| register clock and scan shift | 10 ns | met in both modes | signoff-10 at 53343c1 on rel-q |
| port budgets: north links 765 ps, south links 530 ps, register port 5 ns, every port 5 ns in shift, BUFx4 driver, 10 fF load | as locked | sdc and constrained checks pass | signoff-10 at 53343c1 on rel-q |
| port register skew | 5% of the period (58.8 ps) | 37.0 ps at SS, 30.1 ps at TT, 27.8 ps at FF (323 port registers) | signoff-10 at 53343c1 on rel-q |
| clock-pin slew at TT | 60 ps | 49.5 ps, no pin over | signoff-10 at 53343c1 on rel-q |
| cell slew and capacitance | Liberty's 320 ps and pin limits | worst 318.4 ps (at FF) and 11.9 fF, no pin over either limit | signoff-10 at 53343c1 on rel-q |
| planned size (synthesis may hold 1.5 times) | 50,000 cells | 58,863 synthesized, 53,000 logic cells (buffers and ties aside), 13,474 registers | signoff-10 at 53343c1 on rel-q |
| outline (a goal of the limits) | 50,679.0 to 50,679.5 um2 | 50,679.2 um2, 205.362 x 246.780 um (1.20:1), 55.1% final | signoff-10 at 53343c1 on rel-q |
| static IR drop per rail | 3% | VDD 1.44% (10.1 mV), VSS 2.15% (15.0 mV), both at a record macro | signoff-10 at 53343c1 on rel-q |
| top signal layer | M7 | M2 to M7 used, nothing above | signoff-10 at 53343c1 on rel-q |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's, LVS passes, 0 opens and shorts | signoff-10 at 53343c1 on rel-q |
| clock domain crossings | every crossing listed with its reason | 8 of 8 entries pass, the register port's core reset flag among them | signoff-10 at 53343c1 on rel-q |
| SLVT share | at most 35% | 0.6% | rel-q, `make check-vt-mix` in signoff-10 at 53343c1 |
| sustained lookups per bank and cycle | at least 0.225 | 0.2890 over the workload window, lowest third 0.2878, with 8.3% of the rounds broadcast, 6.6 targets a round and 0.93 acks a cycle needed at 0.225 (0.97 in the worst third; doc/plan.rst, Throughput) | signoff-10 (bench) at 53343c1 |
| idle latency, worst bank and spread | at most 7 cycles, 0 spread | 7 cycles in every bank | signoff-10 (bench) at 53343c1 |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 99.4%; 27 of 30 and 20 of 20 | signoff-10 at 53343c1 |
| design review faults and mends | each fails the bench | 11 of 11 | signoff-10 at 53343c1 |
| power on the workload window | none | 96.3 mW, of which 77.9 mW in the 14 macros (an estimate from their typical views) | signoff-10 at 53343c1 on rel-q |

Timing and power of paths that touch the macros rest on their typical-only views and are
estimates. The flow's own figures for the same block (the ECO round's report in rel-p and rel-q) agree:
setup +22.7 ps at SS, hold +9.7 ps at SS and +6.8 ps at FF.

| clock tree (own scripts, `make tree-reports`) | full-04, b1da13d | rel-h, 906d77f | rel-n, 3d6f3e9 | rel-p, 53b94cd |
|---|---|---|---|---|
| hold buffers after the tree stage | 4,571 | 4,874 (tree stage's log) | 5,855 (tree stage's log) | 5,320 (tree stage's log) |
| hold buffers in the signed-off block | 5,525 | 5,863 | 6,355 | 5,996 |
| register clock latency at SS after the tree stage, mean (min to max) | 354.8 ps (241.8 to 464.2) | 357.9 ps (234.0 to 464.5), tree stage's log | not read | not read |
| register clock latency at SS in the signed-off block, mean (min to max) | 355.8 ps (235.8 to 448.1) | 359.3 ps (234.7 to 467.9) | 368.0 ps (237.2 to 550.9) | 359.7 ps (234.7 to 507.8) |
| ECO rounds | 3, while violations remained | 1, a timing round | 1, a timing round | 1, a timing round |

## Own checks

These cover what `signoff` does not measure. Each has a fault target that passes only when the
check fails on a bad input. The results below are those of `make signoff` on rel-p's build
(signoff-09), which runs them after sign-off, and of `make check-faults tree-reports-fault`
and `make check-floorplan` on the same build (checks-p).

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make check-fourstate` | pass (RTL, 651 core and 77 register samples) |
| idle clock gates: none of the 151 gated clocks toggles in 200 idle cycles after setup and after traffic | `make check-gating` | pass (RTL) |
| scan shift through all 16 chains of the netlist | `make check-scan` | pass on rel-p's signed-off netlist |
| SLVT share | `make check-vt-mix` | 0.6% on rel-p |
| floorplan, pin sides, macro orientation, chains, layers | `make check-floorplan` | pass on rel-p's placed block (checks-p) |
| bank placement and latency per bank | `make check-latency` | every bank 7 cycles on rel-p with the latency run of its `make bench` |
| LEF abstract: pins exactly the ports, each on its edge, none above M7, the fixed outline | `make check-abstract` | pass on rel-p's abstract (474 pins) |
| hold buffers by path class, clock latency by level and bank | `make tree-reports` | reports only (Targets and results) |

`make check-faults tree-reports-fault` on rel-p's signed-off block saw every fault (four-state, gating, Vt mix, scan, latency, abstract and the tree reports; 2 min 36 s, exit 0, checks-p).

The block is flat, so no flat-timing script across hierarchy levels is needed.

## Hand-off

`make handoff` writes the views that the fabric die takes (GDS, netlist, LEF abstract, pin order,
SDC of each mode, Liberty at SS, TT and FF, and the bank note) to build/handoff/. The text views
and a manifest of the GDS and netlist digests are committed in handoff/, and sign-off's rebuilt
check compares them with a new build. The committed views are rel-p's (d62c1fe). Its LEF
abstract, pin order and bank note equal release 1.1's, and its Liberty views and SDC files
differ. doc/handoff.rst is the note for the
die's integrator.

## Release 1.0

Release 1.0 is commit 0439b22. The repository holds no tags, the `v1.0` that this section once
named among them: a release is named by its commit, here and in runs/. `signoff run
signoff/dir_slice.toml --release` at that commit gave SIGNOFF PASS with nothing open: 31 checks passed, among them rebuilt (the
nine committed hand-off views equal the ones built), record (37 figures within 2% of
runs/signoff.csv) and faults (9 of 9), and frozen, antenna and levels did not apply (run
release-01). It judged the block that `make signoff` built in run full-04 at commit b1da13d.
0439b22 differs from b1da13d only in the committed hand-off views, their rebuilt entries, the
recorded figures, one fault patch's header and the documents, none of them an input of a flow
stage, and `make -q` on the signed-off database and GDS at 0439b22 found nothing to rebuild. A
clean build at 0439b22 itself was not run. The figures of each target are those of
runs/full-04.rst (signoff-06 and full-04); the release run measured the same figures, the
bench's simulation time aside. After release-01, the two tree-report scripts were made to share one
session script (scripts/tree_session.tcl). They belong to no flow stage and to no sign-off check,
and on full-04 they give the same tables as before. The flow changed after that for release
1.0.1 (placement, `make signoff`, ECO stage); the RTL did not.

Closed with this release: the closure of the block from one commit with nothing done by hand,
pinned threads, the cause of the estimate gap, the ECO rounds driven by the violations left, the
hold buffers on macro inputs, the clock latency, the epoch model of the bench, faults for the
review findings, and the hand-off views with their checks.

To rebuild release 1.0, check out 0439b22, make `build/` a link to an empty folder outside the
checkout, and run `make signoff` (about 3 h 11 min in full-04, 17.6 GB in its largest process,
13 GB of disk), then `make handoff` and `signoff run signoff/dir_slice.toml --release` (about 25
minutes). At that commit `make signoff` runs sign-off before the hand-off views, so on an empty
build folder it fails rebuilt (clean-01), and a rebuild there does not repeat full-04's views
(What repeats). `make handoff-update` copies new views into handoff/.

## Release 1.0.1

Release 1.0.1 is commit fe27f90: release 1.0's frozen RTL and outline, built by the changed flow
(placement in three sessions with the free object slots in one order, 4e1137b and 01b9321;
`make signoff` with the views first, 0d4663a; the ECO stage's clock-pin slew at TT and rounds
that split or repair, 906d77f; glibc's libm routines for FMA left out, 763e5e9; the hand-off
SDC's macro derates in one order, 613985a). Its block was signed off from one clean build on
the first machine, rel-h (runs/rel-h.rst), and built again byte for byte from an empty folder
on a second machine, rel-k, whose build the release run judged (runs/rel-j.rst):

1. `make signoff` in a clean clone of 906d77f with an empty build folder built the block in
   one ECO round and its views; its sign-off then failed rebuilt against release 1.0's views, as
   it must on a build whose views are not yet committed, and put runs/signoff.csv back.
2. `make handoff-update` copied rel-h's views into handoff/ (cd1d94e).
3. `make signoff` in rel-h's clone at cd1d94e found every stage up to date and gave SIGNOFF
   PASS with `--record` (signoff-07), whose figures runs/signoff.csv holds (1656efd).
4. `signoff run signoff/dir_slice.toml --release` at 1656efd on rel-h's build folder (run
   release-02): `SIGNOFF PASS dir_slice: 31 passed; not applicable: frozen, antenna, levels`,
   rebuilt 9 of 9 views equal, record 37 of 37 figures within 2% of runs/signoff.csv, faults 9 of
   9; 30 min 22 s. `make -q` on the signed-off database, GDS, views and netlist found nothing to
   rebuild there, before and after.
5. rel-i, a second clean build from a reduced environment, begun at 906d77f, its clone moved to
   cd1d94e while it was routing (that commit adds only views and records, no stage input): its
   `make signoff` from the empty folder ended in SIGNOFF PASS with rebuilt 9 of 9 against rel-h's
   committed views (3 h 59 min 55 s, exit 0). rel-h and rel-i gave the same bytes in every
   database compared, in the GDS and the netlist, and in every hand-off view but the SPEF, which
   differs only in its date.
6. `signoff run --release` at 1656efd on rel-i's build folder (release-03) was running when the
   first machine was shut down; it left no result, and both build folders went with the machine.
7. rel-j, `make signoff` in a clean clone of 1656efd on the second machine, whose CPU has FMA,
   gave rel-h's placement with other stored numbers, and from detailed routing on another
   layout (19,462 of 64,153 nets wired otherwise): setup +10.8 ps against +20.3, hold +7.7 ps
   at FF against +8.5. Its sign-off failed only rebuilt (both SDC files, the three Liberty
   views in 96 to 134 entries each, the MANIFEST). The cause was glibc's libm routines for FMA,
   which 763e5e9 leaves out.
8. rel-k, the flow and views of 763e5e9 in a clean clone on the second machine, gave rel-h's
   bytes in every database compared, the GDS and the netlist, and every view but the two SDC
   files, whose macro derate lines write_sdc gave in another order; 613985a orders them, and
   rel-k's views were committed at fe27f90 (only the two SDC files changed).
9. `signoff run signoff/dir_slice.toml --release` at fe27f90 on rel-k's build folder (run
   release-04): `SIGNOFF PASS dir_slice: 31 passed; not applicable: frozen, antenna, levels`,
   rebuilt 9 of 9 views equal, record 37 of 37 figures within 2% of runs/signoff.csv, faults 9 of
   9; 33 min 44 s, 11,533,872 kB in the largest process. `make -q` on the signed-off database,
   GDS, views and netlist found nothing to rebuild there, before and after.

The figures of the targets table, runs/signoff.csv and the layout picture are rel-h's
(signoff-07), whose block rel-k repeats byte for byte; release-04 measured them again on the
second machine: each of the 35 figures that runs/signoff.csv records came out within 0.01% of
signoff-07's. The committed views are rel-k's, equal to rel-h's but for the order of the SDC
derate lines.

The repository holds no tags: a release is named by its commit, here and in runs/.

To rebuild release 1.0.1, check out fe27f90, make `build/` a link to an empty folder outside
the checkout, and run `make signoff` (its rebuilt check compares the new views with the
committed ones), then `signoff run signoff/dir_slice.toml --release`. rel-k took 2 h 38 min to
the views and release-04 34 minutes on the second machine. A whole `make signoff` at fe27f90
from an empty folder was not run: rel-k ran its flow and views, release-04 its sign-off.

## Release 1.1

Release 1.1 is dir_slice with two functional mends: an access still open on the register port
when a core reset alone begins is performed after the sweep, and a pointer-half parity error
on an exclusive entry keeps the line exclusive with its owner lost, so that no reader is
granted it before a broadcast round has recalled it (RTL freeze and outline). Its ports, pins,
outline and bank placement are release 1.0.1's, and its views replace release 1.0.1's in
handoff/. The block is rel-n's (runs/rel-n.rst), signed off by signoff-08 with `--record` at
ae069f7. The release commit is the one that adds this section. Its stage inputs equal
3d6f3e9's, and `make -q` on rel-n's build folder there finds nothing to rebuild in the
signed-off database, the GDS, the views or the bench's latency run.

To rebuild release 1.1, check out its commit, make `build/` a link to an empty folder outside
the checkout, and run `make signoff` (its rebuilt check compares the new views with the
committed ones), then `signoff run signoff/dir_slice.toml --release`. rel-n took 1 h 37 min to
the views and signoff-08 about 40 minutes on this machine. A whole `make signoff` from an
empty folder at the release commit was not run.

`signoff run signoff/dir_slice.toml --release` at the release commit 400d773, on rel-n's build
folder (run release-05): `SIGNOFF PASS dir_slice: 31 passed; not applicable: frozen, antenna,
levels`, rebuilt 9 of 9 views equal, record 38 of 38 figures within 2% of runs/signoff.csv,
mutants 27 of 30 and 20 of 20, faults 11 of 11; 21 min 52 s on 8 jobs. `make -q` on the
signed-off database, GDS, views and latency run found nothing to rebuild there, before and
after. Release 1.1 is commit 400d773.

## dir_slice8

dir_slice8 (`make BLOCK=dir_slice8`) is the eight-bank derivative, the plan of record for bank
count: dir_slice's RTL with `NUM_BANKS` at 8, 16 `fakeram_256x128` and 2 `fakeregfile_64x64`,
the same ports, clocks, modes and port budgets, and an outline of 234.468 x 281.340 um fixed
from its own synthesis (doc/plan.rst, Eight-bank derivative). Its block is rel8-e: rel8-d's
placement, tree and routing (`make BLOCK=dir_slice8 handoff` at 53b94cd, RTL of e036d79), with
the finishing and ECO stages run again at 53343c1 (`make BLOCK=dir_slice8 eco`), whose first
round took the invalidation link's late output registers one stage nearer the clock root and
whose three timing rounds followed (runs/rel8-d.rst). Its views were copied in by hand with
`make handoff-update` and committed in handoff/dir_slice8/ at c618fb2. signoff-d8-06, `make
BLOCK=dir_slice8 signoff` on that build at 98b986f, gave `SIGNOFF PASS dir_slice8: 30 passed;
not applicable: frozen, antenna, levels, record` and recorded its figures in runs/signoff.csv.
signoff/pending holds no row. (signoff-d8-05 at c618fb2 had found the port skew met under the
row still pending for it, which fails sign-off; it was stopped there by hand and the row
removed.)

These figures are those of this build folder, not of a build from an empty one. Its stages up
to routing ran with the flow of 53b94cd, whose placement, tree and routing scripts are those of
98b986f, and `make` at 98b986f finds nothing to rebuild there. But dir_slice8's placement does
not repeat in its bytes (Open items), so a build of 98b986f from an empty folder places the
block otherwise, and its ECO rounds and figures were not run.

| target | limit | measured (signoff-d8-06 at 98b986f on rel8-e) |
|---|---|---|
| core clock, setup | 1.176 ns | func: +3.9 ps at SS, +194.8 ps at TT, +227.7 ps at FF; shift: +502.2 ps at SS |
| hold | 0 ps | +6.9 ps at SS, +14.6 ps at TT, +6.1 ps at FF (both modes) |
| port register skew | 58.8 ps | 37.9 ps at SS, 33.7 ps at TT, 32.2 ps at FF (`inv_flit[23]_reg` latest at each; 323 port registers) |
| clock-pin slew at TT | 60 ps | 47.8 ps, no pin over |
| cell slew and capacitance | Liberty's 320 ps and pin limits | worst 271.9 ps and 13.7 fF, no pin over |
| planned size | 50,000 cells | 74,069 synthesized, 66,762 counted (at most 75,000) |
| outline (a goal of the limits) | 65,965.0 to 65,965.5 um2 | 65,965.2 um2 |
| static IR drop per rail | 3% | VDD 1.59% (11.1 mV), VSS 1.71% (12.0 mV), at the record macros |
| DRC, LVS, routing, crossings | clean | pass; 0 opens, shorts or rule violations; crossings 8 of 8 |
| sustained lookups per bank and cycle | at least 0.225 | 0.2394 over the workload window, lowest third 0.2389, with 8.7% of the rounds broadcast, 6.9 targets a round and 1.28 acks a cycle needed at 0.225 (1.34 in the worst third; doc/plan.rst, Throughput) |
| idle latency | at most 7 cycles, 0 spread | 7 cycles in every bank |
| coverage and mutants | 90%, 85% and 70% | 100% and 99.4%; 27 of 30 and 18 of 20 |
| design review faults and mends | each fails the bench | 11 of 11 |
| gate simulation | every run on both netlists | 24 of 24 |
| power on the workload window | none | 121.2 mW, of which 99.8 mW in the 18 macros (an estimate from their typical views) |

The own checks of `make BLOCK=dir_slice8 signoff` passed on rel8-e (Vt mix 0.3% SLVT, scan
through all 16 chains, every bank 7 cycles, the abstract's 474 pins); the tree reports count
9,867 hold buffers and a mean register clock arrival of 401.9 ps at SS (236.5 to 535.3). The
routed picture is runs/rel8-e-routed.png, rel8-d2's runs/rel8-d-routed.png. Two mutants of the
control draw survive (18 of 20): the invalidation link's multicast output reset to 1 instead of
0, which shows only while `inv_valid` is low, and a completion let into a set that a read op
in flight also holds (rtl/dir_bank.sv, `cpl_clear`), which no run provokes. The first cannot be
seen within the interface; no test for the second was written.

dir_slice8 was signed off before at 711eae1 on rel8-b (3d6f3e9's RTL, before the request
crossbar of e036d79 and before the workload run had retrying agents): signoff-d8-02
gave `SIGNOFF PASS dir_slice8: 30 passed` and release-d8-01 `SIGNOFF PASS dir_slice8: 31
passed` at 711eae1 (runs/rel8-b.rst). That block is no longer the one that the committed RTL
and views describe. The bench's record-filling sequence in the directed run is written twice
(the first fill and the refill after a release), which `duplicates` lists; it was left as it
is.

## Open items

- The ECO stage routes the whole block again in every round (56 minutes beside a second build
  in rel-h, about 26 alone in full-04), so each round moves every net's parasitics. rel-h needed
  one round. Routing only the touched nets was tried on full-03 and left 23 M2 shorts after two
  passes (runs/eco-trials.rst).
- A clock net that the ECO stage splits still has no parasitics until its round has routed it;
  since 906d77f such a round repairs no timing, and the next round does (W7). No build has
  needed a split of that kind since: rel-p's finished block had no register clock pin over 49.5
  ps at TT. Since 2d7465e a round also splits a buffered clock net that is over the slew limit
  on its own parasitics (dir_slice8's bank 7 lookup clock root, runs/rel8-d.rst). The cause of
  that one lies in the tree stage, whose split hangs each twin on its parent's net without
  weighing that net's load (W35). Mending the split in flow/cts.tcl would need both blocks laid
  out again from the tree stage, and was not done. The flow's limit of 57 ps allows 3 ps for a difference between its extraction and sign-off's that
  has not been measured.
- The worst FF hold endpoint still moves 16.5 ps from global route to extraction in full-04
  (23.9 ps in full-03), against an aim of about 5 ps; not measured on rel-h nor on rel-n.
- The largest classes of hold buffers are scan hops under one clock gate (2,463 in rel-p's
  signed-off block, at 2.1 ps of mean skew at FF) and flop-to-flop paths (2,393). The former pad
  to the 15 ps hold margin, which is kept.
- The register clock latency at SS reaches 507.8 ps in rel-p's block (bank 5), 550.9 ps in
  rel-n's, against 467.9 ps in rel-h's, with the tree script of W14 and W24. The spread is paid
  in hold buffers (5,996 in rel-p, 5,863 in rel-h) and in setup margin (+22.7 ps at SS).
- Three mutants survive in the draw of 30 (27 of 30 and 20 of 20 in mut-m7-04). Two are
  clock-gate enables stuck open. No test at the ports can catch them, the bench may not reach
  inside the block, and the mutants are simulated without the RTL's assertions; `make
  check-gating` catches both by watching the gates.
- The third holds `core_first_n` in rtl/reg_port.sv at 1, so the core reset flag may clear one
  `reg_clk` edge early. No input that the interface allows shows it. Call E1 the first `reg_clk`
  edge that sees `core_rst_n` high, E0 the edge before it and E2, E3 the edges after it. The
  core's acknowledge level is cleared at the third or fourth `core_clk` edge after the pin falls,
  which is within the pin's minimum of four cycles, and it cannot rise again until the sweep has
  ended, about 30 `reg_clk` cycles after the release. As built, the flag clears at E3, where
  `ack_sync` holds the level sampled at E1, which is always low. With the mutant it clears at E2
  if the level sampled at E0 was low, and otherwise also at E3. The flag is read only where
  `reg_ack` is raised, and at E3 that needs the same sample from E1, so `reg_ack` and the read
  data never differ. The second stage is there because a release close to a `reg_clk` edge can
  leave `core_first_n` metastable, which an RTL simulation does not show. In a scratch sweep of
  794 core resets of five and six core cycles at fall times 0.08 ns apart, a copy of the mutated
  flag differed from the real one in 542 cycles and never where it could raise `reg_ack`
  (mut-m7-06). With pulses of about two core cycles, below the minimum, it would have raised
  `reg_ack` early in 21 of the 794 resets (mut-m7-07).
- dir_slice8 draws its own 30 mutants, and three survive in the first draw (27 of 30 in
  mut8-05, runs/mut8.rst, and in signoff-d8-06), two in the control draw (18 of 20; section
  dir_slice8 above). Of the first three, two cannot be seen within the interface: the register port's
  read-data load held at 1 changes `reg_rdata` only while `reg_ack` is low, where the interface
  gives it no meaning, and the core reset synchronizer's first stage without reset ends the
  internal reset one edge early, which moves nothing that the interface times. The third
  releases record 45 without a delivery; it needs record 45 selected for a stalled bank and
  handed out again while every lower record is in use, and that directed sequence is not
  written.
- A round that the block takes in the last cycle before its internal core reset counts toward
  the epoch but shows at no port, so the bench's model cannot predict the epoch after such a
  reset. The bench then reads it from STATUS and accepts the model's value or the next (one of
  the nine resets of `+test=reset_traffic`). No bench run sends an ack from two epochs back.
- The rate is claimed on the workload run's steady mix (doc/plan.rst, Throughput). Its share of
  wide lines, two in ten, was chosen here so that the broadcast share stays inside the plan's
  budget: the requirements fix the rate's conditions but not the broadcast share, and a mix
  whose acks at 0.225 exceed the two ack links measures the links, not the block.
- The tree stage still measures only early port registers; late ones are found and moved by
  the ECO stage (review row W33). The flow's port-skew limit keeps 9 ps inside sign-off's, a
  margin read on one block (rel8-d2: the flow read +72.8 ps where sign-off read +66.8 ps). The
  move's own estimate of its gain was 47.9 ps where the next stage measured about 24 ps, since
  the clock gate then takes the slow net's slew (runs/rel8-d.rst, rel8-e).
- flow/port_registers.tcl selects the port registers as the tree stage does inline in
  flow/cts.tcl, and `duplicates` lists the pair. Moving the tree stage onto the shared procedure
  would change its input and lay both blocks out again from the tree, so it was left.
- dir_slice8's ECO stage used all four of its rounds in rel8-e. Each round routes the whole
  block again and moved a path's hold slack by more than 8 ps, so a path just outside a round's 8 ps
  hold margin came out below zero in two rounds running. A block that needs one more round
  fails the stage.
- The workload run keeps one request per line in flight, so traffic in which several agents'
  requests meet on one line is not in the measured rate (runs/rate-u1.rst).
- The path from an ingress entry to a bank queue's free count is closed by the ECO stage's Vt
  swap, not in the RTL. Working out each bank's takes in the request crossbar locally would
  shorten it and was not done (review row W31).
- The fabric die's budget planned eight banks; six were built (runs/synth-01-bank-count.rst), so
  the slice has 12 directory macros instead of 16.
- Repeatability is shown on two machines of one kind, and with the routines for FMA left out
  (What repeats); a CPU with features that the setting does not name was not tried. The
  placer's own repair still frees its slots in an order that changes with the environment; the
  flow puts them in order afterwards. 94 bytes of the global-placement database still differed
  after that in a scratch trial, without changing any object's number; what they hold was not
  found.
- The content stamps hold the stage inputs' files, not the environment nor the tools'
  versions: a build folder made before 763e5e9, or with other tools, must be emptied by hand.
- The recorded figures and the own checks' results in the tables were measured on rel-q's and
  rel8-e's builds, on one machine. rel-q gave rel-p's bytes, and no second build of either from
  an empty folder was run.
- Both sign-offs ran with flow/eco.tcl of 53343c1. 91a57c0 then gathered the port-register move
  into one procedure. Round 1 of rel8-e, run again with it from the same finished block in a
  scratch folder (rel8-e2), gave the same database, DEF and netlist bytes; rounds 2 to 4 take the
  timing branch, which 91a57c0 leaves as it was. `make` at the last commit would run both blocks'
  ECO stages again, since the script is one of their inputs; that was not run.
- No `make signoff` has run from an empty folder in one go: the blocks' routed databases come
  from rel-p and rel8-d (`make handoff` from empty folders at 53b94cd), their finishing and ECO
  stages ran again at 53343c1 (rel-q, rel8-e), their views were copied in by `make
  handoff-update`, and signoff-10 and signoff-d8-06 then ran `make signoff` on those folders.
- On a CPU with FMA and without 763e5e9, the placed databases differed in 1,123 bytes of stored
  numbers with the same placement; which fields those are was not found (runs/rel-j.rst).
- dir_slice8's placement does not repeat in its bytes on this machine. ci-14's global placement
  (3_1_global.odb) differs from rel8-d's with every cell's name, master and place equal (14,718
  bytes of the placed database differ), although the floorplan, scan and power-grid databases
  before it are equal, and ci-15's placed database differs from both. dir_slice's repeated
  byte for byte in both. What the bytes hold, whether ci-15's places differ, and whether the
  routed block would differ, was not found.
- signoff/pending holds no row: signoff-10 (dir_slice) and signoff-d8-06 (dir_slice8) passed
  every check that applies.
- dir_slice8's first sign-off (signoff-d8-01, at 1e7df48) failed mutants (22 of 30) and the fault
  r3_count_from_live_mask, which the directed run's mask-write trials missed at eight banks.
  Both were answered with bench changes (1dde210, 1d21b3d) and signoff-d8-02 passed. Since then
  dir_slice's bench is the changed one too, and signoff-09 passed it in full.
- The hold-buffer report's example path for a class can name another capture pin of the same
  tree from one run to the next; the class table repeats exactly (W15).
- CI runs the flow up to placement; the routed flow and the whole sign-off run by hand
  (`make signoff`, about 2 h 15 min in rel-n and signoff-08, about 2 h 5 min in rel-p and
  signoff-09).
