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
| `signoff` | sign-off checks, configured in `signoff/dir_slice.toml` |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, scan, placement, clock tree, routing |
| Verilator | testbench |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS |
| ASAP7 platform under `$FLOW_HOME/platforms/asap7` | cells, macros, technology |
| rumur | protocol model checks (`make model`, outside CI) |

## Test

    make ci

This runs the testbench, its coverage and its mutants under `signoff`, the flow through global
placement, the early sign-off of the constraints on the placed database, and the floorplan check
(15 to 20 minutes in runs ci-01 to ci-08; 26 min 45 s in ci-09 beside two routing builds, and
24 min 42 s in ci-10 at a3a05bd).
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

At this commit `make signoff` cannot pass: the committed views are release 1.0's, and the
placement has changed since (01b9321), so rebuilt fails until a build of the new flow is signed
off and its views are committed with a release (Release 1.0.1 below). The one build of this
flow that reached the ECO stage alone (rel-f) failed there.

The times are those of run rel-f, at commit 01b9321, on this 15-core machine with 47 GB of
memory, with a second build (rel-g) beside it; the last two rows are full-04's (b1da13d), since
rel-f did not reach them. rel-f's `make signoff` ended in its ECO stage after 4 h 34 min, with
17,832,312 kB (17.0 GiB) resident in its largest process.

| stage | threads | time |
|---|---|---|
| synthesis (Yosys) | 1 | 75 s |
| floorplan, scan, power grid | 8 | 109 s |
| placement: global placement and scan stitching; port buffers, repair and detailed placement; mirroring | 8 | 816 s, 42 s, 102 s |
| clock tree | 8 | 1,008 s |
| global and detailed routing | 12 | 5,451 s, beside rel-g's router (1,980 s alone in full-04) |
| finishing and extraction | 8 | 417 s |
| ECO rounds, while the flow's extraction shows a violation, at most three | 12 | 2,844 s, 2,758 s and 2,779 s; 105 hold violations left, so the stage failed (runs/rel-f.rst) |
| sign-off (`signoff run`) | 12 jobs | about 18 min in full-04 |
| hand-off views, own checks, reports | 1 to 8 | about 12 min in full-04 |

full-04's whole run took 3 h 11 min, with 17.6 GB in its largest process (the router), and its
build folder reached 13 GB. `build/` should
be a link to a folder outside the checkout.

### What repeats

What the runs have shown so far:

- The synthesized netlist and the power-grid database, which ends floorplan, scan and power
  grid, gave the same bytes in every build compared since release 1.0 (full-04, rel-a, rel-b,
  gp-1, gp-2, rel-d, rel-e, rel-f, rel-g; runs/repeat-02.rst, runs/repeat-03.rst,
  runs/rel-f.rst).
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
  there; their SPEFs differ only in the date of the header (runs/rel-f.rst). CI's run ci-09, a
  third environment, placed the block into the same database.

Not shown: two builds compared through their hand-off views and sign-off, since neither rel-f
nor rel-g got there; a build on another machine since 01b9321 (clean-01 was one of release 1.0);
a build whose environment differs in other ways than rel-g's.

## RTL freeze and outline

The RTL is frozen at commit 5e56e9d and has not changed since. The outline is fixed at 205.362
um wide and 246.780 um tall (50,679 um2, 1.20:1, taller north-south), from 52% utilization of
the frozen RTL's synthesized area. flow/floorplan.tcl uses it as given, and the limits hold the
die area to it as a goal. A scratch sweep of core resets with traffic in flight found the bench's
model one epoch behind the design in 2 of 84 resets. The design follows the epoch rule, so the
bench was fixed and the RTL left as frozen (doc/design_review.rst, row W13).

## Layout

![routed block, run full-04](runs/full-04-routed.png)

The signed-off block of run full-04, with signal and supply wires hidden so that the clock nets
show: six banks in two rows of three, each bank's two macros facing across its 20 um channel, the
two record macros in the middle strip, and the clock trunk entering from the west along that
strip.

That is release 1.0's block. runs/rel-f-finished.png is the finished block of rel-f (commit
01b9321) before its ECO stage, which failed (runs/rel-f.rst).

## Targets and results

**Release 1.0 is signed off; the current flow is not.** The table is release 1.0's block. The
placement stage changed after it (4e1137b, 01b9321), and no build of the changed flow has been
signed off yet (Release 1.0.1). `make signoff` in a clean clone of commit b1da13d, with an empty
build folder and no step by hand (run full-04), gave SIGNOFF PASS with 29 checks passed and
signoff/pending empty (run signoff-06). Every figure below comes from signoff-06 unless the run
column says otherwise; runs/full-04.rst has the details, and runs/signoff.csv the recorded
figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup with 5% OCV and 35 ps uncertainty | 1.176 ns | func: +9.9 ps at SS, +174.7 ps at TT, +210.5 ps at FF; shift: +486.9 ps at SS | signoff-06, b1da13d |
| hold | 0 ps | +13.7 ps at SS, +15.6 ps at TT, +7.4 ps at FF (both modes) | signoff-06, b1da13d |
| register clock and scan shift | 10 ns | met in both modes | signoff-06, b1da13d |
| port budgets: north links 765 ps, south links 530 ps, register port 5 ns, every port 5 ns in shift, BUFx4 driver, 10 fF load | as locked | sdc and constrained checks pass | signoff-06, b1da13d |
| port register skew | 5% of the period (58.8 ps) | 27.6 ps at SS, 18.9 ps at TT, 16.9 ps at FF (323 port registers) | signoff-06, b1da13d |
| clock-pin slew at TT | 60 ps | 54.6 ps, no pin over | signoff-06, b1da13d |
| cell slew and capacitance | Liberty's 320 ps and pin limits | worst 271.2 ps and 15.5 fF, no pin over either limit | signoff-06, b1da13d |
| planned size (synthesis may hold 1.5 times) | 100,000 cells | 55,732 synthesized, 50,387 logic cells, 13,471 registers | signoff-06, b1da13d |
| outline (a goal of the limits) | 50,679.0 to 50,679.5 um2 | 50,679.2 um2, 205.362 x 246.780 um (1.20:1), 53% placed, 54.4% final | full-04, signoff-06, b1da13d |
| static IR drop per rail | 3% | VDD 1.44% (10.1 mV), VSS 2.15% (15.0 mV), both at a record macro | signoff-06, b1da13d |
| top signal layer | M7 | M2 to M7 used, nothing above | signoff-06, b1da13d |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's, LVS passes, 0 opens and shorts | signoff-06, b1da13d |
| SLVT share | at most 35% | 0.5% | full-04, b1da13d, `make check-vt-mix` |
| sustained lookups per bank and cycle | at least 0.225 | 0.279 | signoff-06 (bench), b1da13d |
| idle latency, worst bank and spread | at most 7 cycles, 0 spread | 7 cycles in every bank | signoff-06 (bench), b1da13d |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 99.7%; 28 of 30 and 20 of 20 | signoff-06, b1da13d |
| design review faults | each fails the bench | 9 of 9 | signoff-06, b1da13d |
| power on the workload window | none | 94.8 mW, of which 77.9 mW in the 14 macros (an estimate from their typical views) | signoff-06, b1da13d |

Timing and power of paths that touch the macros rest on their typical-only views and are
estimates. The flow's own figures for the same block (``make report``, runs/full-04.rst) agree:
setup +9.9 ps at SS, hold +13.7 ps at SS and +7.4 ps at FF.

| clock tree (own scripts, `make tree-reports`) | full-03, cb044c2 | full-04, b1da13d |
|---|---|---|
| hold buffers after the tree stage | 7,152 | 4,571 |
| hold buffers in the signed-off block | not counted | 5,525 |
| register clock latency at SS after the tree stage, mean (min to max) | 421.0 ps (280.6 to 523.2) | 354.8 ps (241.8 to 464.2) |
| register clock latency at SS in the signed-off block, mean (min to max) | not measured | 355.8 ps (235.8 to 448.1) |
| ECO rounds | 3, fixed | 3, while violations remained |

## Own checks

These cover what `signoff` does not measure. Each has a fault target that passes only when the
check fails on a bad input. `make check-faults tree-reports-fault` on full-04's signed-off block
saw every one of them fail as it should.

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make check-fourstate` | pass (RTL, in full-04) |
| idle clock gates: none of the 151 gated clocks toggles in 200 idle cycles after setup and after traffic | `make check-gating` | pass (RTL, in full-04) |
| scan shift through all 16 chains of the netlist | `make check-scan` | pass on the signed-off netlist of full-04 |
| SLVT share | `make check-vt-mix` | 0.5% on full-04 |
| floorplan, pin sides, macro orientation, chains, layers | `make check-floorplan` | pass on the placed block (ci-06, b1da13d) |
| bank placement and latency per bank | `make check-latency` | every bank 7 cycles on full-04 with the bench log of signoff-06 |
| LEF abstract: pins exactly the ports, each on its edge, none above M7, the fixed outline | `make check-abstract` | pass on full-04's abstract (474 pins) |
| hold buffers by path class, clock latency by level and bank | `make tree-reports` | reports only (runs/full-04.rst) |

The block is flat, so no flat-timing script across hierarchy levels is needed.

## Hand-off

`make handoff` writes the views that the fabric die takes (GDS, netlist, LEF abstract, pin order,
SDC of each mode, Liberty at SS, TT and FF, and the bank note) to build/handoff/. The text views
and a manifest of the GDS and netlist digests are committed in handoff/, and sign-off's rebuilt
check compares them with a new build. doc/handoff.rst is the note for the die's integrator.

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
clean build at 0439b22 itself was not run. The figures of each target are those in Targets and
results (signoff-06 and full-04); the release run measured the same figures, the bench's
simulation time aside. After release-01, the two tree-report scripts were made to share one
session script (scripts/tree_session.tcl). They belong to no flow stage and to no sign-off check,
and on full-04 they give the same tables as before. No other design, flow or check file changed
after release-01.

Closed with this release: the closure of the block from one commit with nothing done by hand,
pinned threads, the cause of the estimate gap, the ECO rounds driven by the violations left, the
hold buffers on macro inputs, the clock latency, the epoch model of the bench, faults for the
review findings, and the hand-off views with their checks. Open: the items below.

To rebuild release 1.0, check out 0439b22, make `build/` a link to an empty folder outside the
checkout, and run `make signoff` (about 3 h 11 min in full-04, 17.6 GB in its largest process,
13 GB of disk), then `make handoff` and `signoff run signoff/dir_slice.toml --release` (about 25
minutes). At that commit `make signoff` runs sign-off before the hand-off views, so on an empty
build folder it fails rebuilt (clean-01), and a rebuild there does not repeat full-04's views
(What repeats). `make handoff-update` copies new views into handoff/.

## Release 1.0.1

Not made yet. Release 1.0.1 is to be release 1.0's block rebuilt by the changed flow and
signed off from one `make signoff` on an empty build folder, with its hand-off views committed
from that build and `signoff run signoff/dir_slice.toml --release` passing on it at the release
commit. What is in place for it:

- `make signoff` builds the views before sign-off and puts runs/signoff.csv back when sign-off
  fails (0d4663a, doc/design_review.rst W16).
- The placement puts the free object slots of global placement in one order (01b9321, W17).
  Two clean builds from two environments were then equal through their first ECO round (rel-f,
  rel-g), and CI's run ci-09 placed the block into the same database.
- doc/handoff.rst says which views depend on the build and by how much two builds of release
  1.0 differed (W18).

What is not: rel-f, the build meant for the release, failed in its ECO stage. Its finished
block had 22 violations, and its three rounds left 114, 196 and 105, the last all hold at SS
(worst -17.8 ps), so `make signoff` stopped there (runs/rel-f.rst). No build of the changed flow
has reached its views, sign-off or a release run.

## Open items

- The ECO stage routes the whole block again in every round, about 26 minutes a round, so each
  round moves every net's parasitics and can meet new misses. full-04 needed three rounds.
  Routing only the touched nets was tried on full-03 and left 23 M2 shorts after two passes
  (runs/eco-trials.rst).
- Every ECO round may still split a leaf clock net. In full-04 the second round's three splits
  cost 22.8 ps of hold at SS in bank 5, which the third round repaired. Splitting in the first
  round only was written (e67f7b6) and reverted (7dac4ad) without a completed run, so that the
  signed-off flow stays the final one.
- The worst FF hold endpoint still moves 16.5 ps from global route to extraction in full-04
  (23.9 ps in full-03), against an aim of about 5 ps.
- The largest class of hold buffers is now scan hops under one clock gate (2,053 in the
  signed-off block, at 0.7 ps of mean skew). They pad to the 15 ps hold margin, which is kept.
- Two mutants survive in the draw of 30: two clock-gate enables stuck open. No test at the ports
  can catch them, the bench may not reach inside the block, and the mutants are simulated
  without the RTL's assertions; `make check-gating` catches both by watching the gates.
- A round that the block takes in the last cycle before its internal core reset counts toward
  the epoch but shows at no port, so the bench's model cannot predict the epoch after such a
  reset. The bench then reads it from STATUS and accepts the model's value or the next (one of
  the nine resets of `+test=reset_traffic`). No bench run sends an ack from two epochs back.
- The fabric die's budget planned eight banks; six were built (runs/synth-01-bank-count.rst), so
  the slice has 12 directory macros instead of 16.
- Release 1.0.1 is not made: no build of the changed placement has been signed off
  (Release 1.0.1). Its ECO rounds in rel-f went from 22 violations to 114 and 196 (mostly hold
  at SS after clock-net splits, as W7 describes) and 105 after the third, so the ECO stage
  failed: the flow at this commit does not close the block (doc/design_review.rst, W19).
  Splitting clock nets in the first round only (W7) is the first fix to try.
- Repeatability is shown through the first ECO round only, on one machine (What repeats).
  The placer's own repair still frees its slots in an order that changes with the environment;
  the flow puts them in order afterwards. 94 bytes of the global-placement database still
  differed after that in a scratch trial, without changing any object's number; what they hold
  was not found.
- signoff/pending is empty because no sign-off has run on the current flow: rel-f stopped in its
  ECO stage, before sign-off. At this commit rebuilt would fail too (Build and sign-off).
- The eight-bank derivative `dir_slice8` is not started. Its locked limits are in
  signoff/dir_slice8.limits.toml.
- The tree stage's own list of trunk nets duplicates the trunk guard of the split in
  flow/liberty.tcl. It stays until the next flow run, since removing it changes a stage input
  of the signed-off block (doc/design_review.rst, W14).
- The hold-buffer report's example path for a class can name another capture pin of the same
  tree from one run to the next; the class table repeats exactly (W15).
- CI runs the flow up to placement; the routed flow and the whole sign-off run by hand
  (`make signoff`, about three hours).
