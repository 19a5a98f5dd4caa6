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

This runs the testbench and its mutants under `signoff`, the flow through global placement,
the early sign-off of the constraints on the placed database, and the floorplan check.
`make signoff` builds the routed block and runs the whole sign-off, which takes hours.

## Layout

![placed block, run place-03](runs/place-03.png)

The placed block of run place-03: six banks in two rows of three, each bank's two macros
facing across its 20 um channel, and the two record macros in the middle strip. The die is
205.3 x 246.8 um.

## Targets and results

The block is not signed off. It has been taken through placement; the clock tree, routing and
the full sign-off run are still to come. Figures name the run that made them (runs/) and its
commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock period (func, SS) | 1.176 ns | setup WNS -43.0 ps, TNS -137.9 ps at placement, ideal clocks | place-03, 7e0604b |
| register clock period | 10 ns | setup slack above 4.8 ns at placement | place-03, 7e0604b |
| scan shift period, both clocks | 10 ns | not yet timed (needs the clock tree) | |
| clock uncertainty, setup / hold | 35 ps / 8 ps | in the SDC; early sign-off sdc check passes | early-03, 7e0604b |
| north links (`req`, `rsp`), input and output delay | 765 ps | in the SDC from the mean clock arrival; early sign-off passes | early-03, 7e0604b |
| south links (`inv`, `ack`), input and output delay | 530 ps | as above | early-03, 7e0604b |
| register port, input and output delay | 5 ns | as above | early-03, 7e0604b |
| every port in scan shift | 5 ns | as above | early-03, 7e0604b |
| port driver and load | BUFx4, 10 fF | as above | early-03, 7e0604b |
| planned size (synthesis may hold 1.5 times) | 100,000 cells | 55,784 cells, 50,402 without buffers and ties | synth-03, 7e0604b |
| static IR drop per rail | 3% | not yet run | |
| top signal layer | M7 | M7 set in the flow; not yet routed | |
| SLVT share | at most 35% | 0% at placement | place-03, 7e0604b |
| sustained lookups per bank and cycle | at least 0.225 | 0.279 | bench-03, 7e0604b |
| idle latency, worst bank | at most 7 cycles | 7 | bench-03, 7e0604b |
| idle latency spread between banks | 0 cycles | 0 (every bank 7) | bench-03, 7e0604b |

## Open items

- The clock tree, routing, GDS and a full `signoff run` in both modes are not done yet.
- Placement timing at SS misses by 43 ps on the enabled-agent popcount into the result
  crossbar and on the crossbar's invalidation select; timing repair after the clock tree has not
  been run.
- The fabric die's budget planned eight banks; six were built (runs/synth-01-bank-count.rst), so
  the slice has 12 directory macros instead of 16.

The block is flat, so no flat-timing script across hierarchy levels is needed.
