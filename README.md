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
(about 15 to 18 minutes in runs ci-01 to ci-05). `make signoff` builds the routed block, takes it
through three ECO rounds (flow/eco.tcl) and runs the whole sign-off and our own checks. In
full-03 the flow took about 90 minutes and each ECO round about 35, on eight threads, and
sign-off took 20 minutes on twelve. `make model` runs the Murphi models (rumur, from Debian's
packages).

## RTL freeze and outline

The RTL is frozen at commit 5e56e9d. The outline is fixed at 205.362 um wide and 246.780 um
tall (50,679 um2, 1.20:1, taller north-south), from 52% utilization of the frozen RTL's
synthesized area; flow/floorplan.tcl uses it as given.

## Layout

![routed block, run full-03](runs/full-03-routed.png)

The routed block of run full-03 before its ECO rounds: six banks in two rows of three, each
bank's two macros facing across its 20 um channel, and the two record macros in the middle
strip. runs/place-03.png shows the placed cells of an earlier run alone.

## Targets and results

**The block is signed off.** `signoff run` gave SIGNOFF PASS with 28 checks passed and
signoff/pending empty (run signoff-05, commit 228b937), on the block of run full-03 after its
three ECO rounds. Figures name the run that made them (see `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns | +7.6 ps worst slack (func SS); +494 ps (shift SS) | signoff-05, 228b937 |
| hold at SS, TT and FF | 0 ps | +7.0 ps at SS, +15.8 ps at TT, +6.6 ps at FF (both modes) | signoff-05, 228b937 |
| register clock and scan shift | 10 ns | met in both modes | signoff-05, 228b937 |
| port budgets: north links 765 ps, south links 530 ps, register port 5 ns, every port 5 ns in shift, BUFx4 driver, 10 fF load | as locked | sdc and constrained checks pass | signoff-05, 228b937 |
| port register skew | 5% of the period (58.8 ps) | 35.9 ps at SS, 29.1 ps at TT, 25.1 ps at FF (323 port registers) | signoff-05, 228b937 |
| clock-pin slew at TT | 60 ps | 52.3 ps, no pin over | signoff-05, 228b937 |
| cell slew and capacitance | Liberty's 320 ps and pin limits | worst 273 ps, no pin over either limit | signoff-05, 228b937 |
| planned size (synthesis may hold 1.5 times) | 100,000 cells | 55,732 synthesized, 50,387 logic cells | signoff-05, 228b937 |
| static IR drop per rail | 3% | VDD 1.44% (10.1 mV), VSS 2.15% (15.0 mV), both at a record macro | signoff-05, 228b937 |
| top signal layer | M7 | M2 to M7 used, nothing above | signoff-05, 228b937 |
| DRC, LVS | clean | 0 DRC violations beyond a stock block's; LVS passes | signoff-05, 228b937 |
| SLVT share | at most 35% | 0.5% | signoff-05, 228b937, `make check-vt-mix` |
| outline | 1:1 to 1.25:1, 52% at first placement | 205.362 x 246.780 um (1.20:1), 53% placed, 54.4% final | full-03, signoff-05, 228b937 |
| sustained lookups per bank and cycle | at least 0.225 | 0.279 | signoff-05, 228b937 (bench) |
| idle latency, worst bank | at most 7 cycles | 7 | signoff-05, 228b937 (bench) |
| idle latency spread between banks | 0 cycles | 0 (every bank 7) | signoff-05, 228b937 (bench) |
| power on the workload window | none | 94.9 mW, of which 38.9 mW in the 14 macros (an estimate from their typical views) | signoff-05, 228b937 |

Timing and power of paths that touch the macros rest on their typical-only views and are
estimates.

## Own checks

These cover what `signoff` does not measure. Each has a fault target that passes only when the
check fails on a bad input.

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make check-fourstate` | pass (RTL, 228b937 tree) |
| idle clock gates: none of the 151 gated clocks toggles in 200 idle cycles after setup and after traffic | `make check-gating` | pass (RTL, f63b35b) |
| scan shift through all 16 chains of the netlist | `make check-scan` | pass on the final netlist of full-03 (eco-04, 228b937) |
| SLVT share | `make check-vt-mix` | 0.5% on full-03 (eco-04, 228b937) |
| floorplan, pin sides, macro orientation, chains, layers | `make check-floorplan` | pass on the placed block of full-03 (cb044c2) |
| bank placement and latency per bank | `make check-latency` | every bank 7 cycles on eco-04 with the bench log of signoff-05 (runs/full-03-bank-latency.rst) |

The block is flat, so no flat-timing script across hierarchy levels is needed.

## Open items

- The signed-off block was made by scripts that the final commit has since changed. full-03 ran
  its tree stage before the clock-net split moved into flow/liberty.tcl, and the ECO stage's
  lock and count loops were merged after eco-04 (both meant to change no behaviour, and not run
  since). eco-02 read the SDC only before extraction, eco-03 split clock nets and named them
  `8_eco_clock_split_N` (renamed by hand before sign-off), and placement ran on four threads
  and the later stages on eight. A clean `make signoff` from the final commit has not been run.
- Hold after extraction reads about 20 ps worse than at global route, so the block needs ECO
  rounds of about 35 minutes each to close; a tighter estimate before detailed routing would
  save them.
- The mean clock latency rose from 359 to 421 ps at SS with the larger clock gates (full-02 to
  full-03), which costs clock power.
- Two mutants survive in the draw of 30: two clock-gate enables stuck open. Sign-off's proof did
  not decide them in its time limit. Read in the RTL, and simulated in a scratch copy of the
  bench (all nine runs and a reset sweep, each mutant in), they gave port traces identical to
  the design's, so no test at the ports can catch them; `make check-gating` does, by watching
  the gates.
- A round that the block takes in the last cycle before its internal core reset counts toward
  the epoch but shows at no port, so the bench's model cannot predict the epoch after such a
  reset. The bench then reads it from STATUS and accepts the model's value or the next (one of
  the nine resets of `+test=reset_traffic`).
- The fabric die's budget planned eight banks; six were built (runs/synth-01-bank-count.rst), so
  the slice has 12 directory macros instead of 16.
- CI runs the flow up to placement; the routed flow and the whole sign-off run by hand
  (`make signoff`).
