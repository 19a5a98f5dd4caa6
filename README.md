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
(15 to 18 minutes in runs ci-01 to ci-03). `make signoff` builds the routed block and runs the
whole sign-off: about 85 minutes of flow on six threads (full-02) and 20 minutes of sign-off on
twelve (signoff-01). `make model` runs the Murphi models (rumur, from Debian's packages).

## Layout

![routed block, run full-02](runs/full-02-routed.png)

The routed block of run full-02: six banks in two rows of three, each bank's two macros facing
across its 20 um channel, and the two record macros in the middle strip. The die is 205.4 x
246.8 um (50,679 um2). runs/place-03.png shows the placed cells alone.

## Targets and results

**The block is not signed off.** The first whole sign-off run (signoff-01, on the routed block
of full-02, commit 6751cc1) passed 23 checks and failed five; each miss stands in
`signoff/pending` with its figure. Figures name the run that made them (see `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns | +15.1 ps worst slack (func); +499 ps (shift) | signoff-01, 6751cc1 |
| hold at SS, TT and FF | 0 ps | -8.4 ps at FF on 12 endpoints (func); -4.8 ps at SS on one scan input (shift) | signoff-01, 6751cc1 |
| register clock and scan shift | 10 ns | met in both modes | signoff-01, 6751cc1 |
| port budgets: north links 765 ps, south links 530 ps, register port 5 ns, every port 5 ns in shift, BUFx4 driver, 10 fF load | as locked | sdc and constrained checks pass | signoff-01, 6751cc1 |
| port register skew | 5% of the period (58.8 ps) | 108 ps at SS, 77 ps at TT, 60 ps at FF | signoff-01, 6751cc1 |
| clock-pin slew at TT | 60 ps | 79 ps on 84 gated leaf pins | signoff-01, 6751cc1 |
| cell slew | Liberty's 320 ps | 4 pins over, worst 340 ps | signoff-01, 6751cc1 |
| planned size (synthesis may hold 1.5 times) | 100,000 cells | 55,732 synthesized, 50,387 logic cells | signoff-01, 6751cc1 |
| static IR drop per rail | 3% | VDD within; VSS 3.106% (21.7 mV) | signoff-01, 6751cc1 |
| top signal layer | M7 | M2 to M7 used, nothing above | signoff-01, 6751cc1 |
| DRC, LVS | clean | 0 DRC violations beyond a stock block's; LVS passes | signoff-01, 6751cc1 |
| SLVT share | at most 35% | 0.4% | full-02, 6751cc1, `make check-vt-mix` |
| outline | 1:1 to 1.25:1, 52% at first placement | 205.4 x 246.8 um (1.20:1), 53% placed, 54.6% final | full-02 and signoff-01, 6751cc1 |
| sustained lookups per bank and cycle | at least 0.225 | 0.279 | signoff-01 (bench), 6751cc1 |
| idle latency, worst bank | at most 7 cycles | 7 | signoff-01 (bench), 6751cc1 |
| idle latency spread between banks | 0 cycles | 0 (every bank 7) | signoff-01 (bench), 6751cc1 |
| power on the workload window | none | 94.5 mW (78 mW in the macros, an estimate from their typical views) | signoff-01, 6751cc1 |

Timing and power of paths that touch the macros rest on their typical-only views and are
estimates.

## Own checks

These cover what `signoff` does not measure. Each has a fault target that passes only when the
check fails on a bad input.

| check | command | result |
|---|---|---|
| four-state reset run (Icarus): no control output unknown after reset | `make check-fourstate` | pass (RTL) |
| scan shift through all 16 chains of the netlist | `make check-scan` | pass on the final netlist of full-02 |
| SLVT share | `make check-vt-mix` | 0.4% on full-02 |
| floorplan, pin sides, macro orientation, chains, layers | `make check-floorplan` | pass on the placed block |
| bank placement and latency per bank | `make check-latency` | every bank 7 cycles (runs/full-02-bank-latency.rst) |

The block is flat, so no flat-timing script across hierarchy levels is needed.

## Open items

- Hold at FF (func and shift) and on one scan input at SS; `flow/eco.tcl` repairs on extracted
  parasitics but has not been taken through sign-off.
- Port register skew and clock-pin slew at the gated leaves need clock-tree work.
- VSS drop of 3.106% in the middle strip.
- The fabric die's budget planned eight banks; six were built (runs/synth-01-bank-count.rst), so
  the slice has 12 directory macros instead of 16.
- RTL freeze and the fixed outline are not declared yet.
