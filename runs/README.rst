Runs
====

Each run that decided something has a short record beside this table. Timing is setup at
SS with ideal clocks and placement parasitics until a clock tree exists. Hold, overflow and
DRC are given only where the run reached that stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-01
     - b18e7fb
     - synthesis at 8, 7 and 6 banks
     - 
     - 
     - 
     - 
     - 
     - 9,845 / 8,888 / 7,866
     - synth-01-bank-count.rst
   * - place-01
     - b18e7fb
     - placement
     - -1,319 (scan_en), -149 functional
     - not recorded
     - not run
     - 
     - 
     - 26,516 with macros
     - place-01.rst
   * - place-02
     - 925210c
     - placement, trial global route
     - -84.2
     - -2,875
     - not run
     - 0
     - 
     - 26,614 with macros
     - place-01.rst
   * - place-03
     - 7e0604b
     - placement, trial global route
     - -43.0
     - -137.9
     - not run
     - 0
     - 
     - 26,617 with macros
     - place-03.rst
   * - bench-03
     - 7e0604b
     - ``signoff run --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 
     - 
     - place-03.rst
   * - early-03
     - 7e0604b
     - ``signoff run --early`` on place-03
     - 
     - 
     - 
     - 
     - 
     - 
     - place-03.rst
   * - ci-01
     - c1d718a
     - ``.ci/run`` in a clean clone with an empty HOME: bench, coverage, mutants, flow to
       placement, early sign-off, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 17 min 20 s
   * - full-01
     - 6430183
     - placement, clock tree, global route (stopped in hold repair)
     - +11.4 at placement; -65.9 at global route before repair
     - 0 at placement
     - -147.8 SS after tree repair, 11,496 buffers
     - 0
     - 
     - 26,638 with macros at placement
     - full-01.rst
   * - full-02
     - 6751cc1
     - routed, finished, GDS
     - +15.1 extracted (flow)
     - 0
     - -10.8 SS, -8.4 FF extracted (flow); 7,271 hold buffers in all
     - 0
     - 0 router violations
     - 27,612 with macros (55%)
     - full-01.rst
   * - signoff-01
     - 6751cc1
     - whole ``signoff run`` on full-02
     - +15.1 (func SS)
     - 0
     - -8.4 (func FF), -4.8 (shift SS)
     - 0
     - 0
     - 10,050 cells, 17,322 macros
     - signoff-01.rst
   * - ci-02
     - 2259861
     - ``.ci/run`` in a clean clone with an empty HOME, after the sign-off record
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 15 min 42 s
   * - ci-03
     - cb044c2
     - ``.ci/run`` in a clean clone with an empty HOME, after the clock-tree, grid and outline changes
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 18 min 13 s
   * - pdn-trial
     - cfa57de (uncommitted then)
     - power grid only, on full-02's scan database, with the record macros' own M5 straps: VSS vias from M4 to M5 over a record macro 38 before, 228 after
     - 
     - 
     - 
     - 
     - 
     - 
     - full-03.rst
   * - cts-trial
     - cb044c2 (uncommitted then)
     - clock tree on full-02's placement with the gate sizing, net splits and port-register
       chains; two earlier starts stopped on script errors
     - +0.2 after repair (estimate)
     - 0
     - +15.0 SS, +13.6 FF after repair; 7,130 buffers
     - 
     - 
     - 
     - full-03.rst
   * - full-03
     - cb044c2
     - routed, finished, GDS
     - -70.7 at placement; -1.0 extracted (flow)
     - -469 at placement; -1.0 extracted
     - -16.1 SS (with the flow's 25 ps on scan inputs), -13.2 FF extracted (flow); 7,874 hold
       buffers in all
     - 0
     - 0 router violations
     - 27,680 with macros (55%)
     - full-03.rst
   * - signoff-02
     - 6993292
     - whole ``signoff run`` on full-03
     - -0.95 (func SS, one endpoint)
     - -0.95
     - -11.3 (func and shift FF, 80 endpoints)
     - 0
     - 0
     - 10,118 cells, 17,322 macros
     - full-03.rst
   * - mutants-gating
     - f63b35b (uncommitted then)
     - ``signoff run --only lock,design,bench,coverage,mutants`` with a trial extra bench that watched the clock gates from inside the block: 30 of 30 and 20 of 20 caught; not kept, since a bench may not reach inside the design
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-02.rst
   * - mutants-ports
     - f63b35b
     - the same checks with the design's own bench: 28 of 30 and 20 of 20; the two survivors then simulated in a scratch copy of the bench
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants-02.rst
   * - eco-trial
     - cec1220 (uncommitted then)
     - ECO on full-02 that kept the untouched nets' wires; stopped by hand in detailed routing at
       17.6 GB, beside the full-03 route
     - 
     - 
     - 
     - 
     - 
     - 
     - full-03.rst
   * - eco-01
     - cec1220
     - ECO on full-03 that kept the untouched nets' wires; detailed routing crashed
     - 
     - 
     - 
     - 
     - 9,563 nets with unvisited pins, then a segmentation fault
     - 
     - full-03.rst
   * - eco-02
     - 9d73451
     - first ECO round on full-03: 10 clock nets split, 13 slew and 503 hold buffers, routed
       again from the guides
     - +4.4 extracted (flow)
     - 0
     - +25.0 SS, -12.7 FF on one scan hop (flow)
     - 
     - 0 router violations
     - 
     - full-03.rst
   * - signoff-03
     - 6e26778
     - whole ``signoff run`` on eco-02
     - +4.4 (func SS)
     - 0
     - -12.7 (func and shift FF, one endpoint)
     - 0
     - 0
     - 10,158 cells, 17,322 macros
     - full-03.rst
   * - eco-03-starts
     - 5e4c5cd (uncommitted then)
     - two starts of the second ECO round: the first read the SDC before extraction (setup -15.3 ps where signoff-03 had +4.4) and stopped on duplicate split-buffer names; the second was stopped by hand within seconds
     - 
     - 
     - 
     - 
     - 
     - 
     - full-03.rst
   * - eco-03
     - 5e4c5cd
     - second ECO round, on eco-02's extraction: 4 clock nets split, 224 hold buffers
     - -15.2 at SS (sign-off)
     - 
     - met at FF; -2.5 at SS (sign-off)
     - 
     - 0 router violations
     - 
     - full-03.rst
   * - signoff-04
     - cbffbf8
     - whole ``signoff run`` on eco-03
     - -15.2 (func SS, 4 endpoints)
     - -23.3
     - -2.5 (func and shift SS, 7 endpoints); FF met
     - 0
     - 0
     - 10,175 cells, 17,322 macros
     - full-03.rst
   * - eco-04
     - 228b937
     - third ECO round, on eco-03's extraction, no clock split: 55 hold buffers, six setup
       endpoints repaired
     - +7.6 extracted (flow)
     - 0
     - +7.0 SS, +6.6 FF (flow)
     - 
     - 0 router violations
     - 
     - full-03.rst
   * - signoff-05
     - 228b937
     - whole ``signoff run`` on eco-04, with signoff/pending empty: SIGNOFF PASS
     - +7.6 (func SS)
     - 0
     - +7.0 (SS), +15.8 (TT), +6.6 (FF)
     - 0
     - 0
     - 10,179 cells, 17,322 macros (54.4%)
     - full-03.rst
   * - cts-01
     - uncommitted, on 5aa69be
     - clock tree stage from full-03's placement: macros clocked from their write data flops, trunk
       kept out of the slew split; 4,571 hold buffers (7,152 in full-03), mean latency 354.8 ps
       at SS (421.0)
     - +0.1 (flow, SS)
     - 0
     - +14.9 SS, +14.6 FF (flow)
     -
     -
     -
     - cts-01.rst
   * - cts-02
     - uncommitted, on 5aa69be
     - as cts-01 with every ungated register on delay stages: 4,292 hold buffers but 568 clock
       delay buffers; not kept
     - +0.1 (flow, SS)
     - 0
     - +14.9 SS, +14.6 FF (flow)
     -
     -
     -
     - cts-01.rst
   * - ci-04
     - 1068822
     - ``.ci/run`` in a clean clone with an empty HOME, at the signed-off configuration
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 14 min 45 s
   * - ci-05
     - 900fb61
     - ``.ci/run`` in a clean clone with an empty HOME, after the final read-through
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 15 min 50 s
   * - repeat-01
     - 1e2d4d2
     - ``make place`` twice side by side from one commit, eight threads each
     - 
     - 
     - 
     - 
     - 
     - 
     - every database identical (repeat-01.rst)
   * - rc-01
     - 1009687
     - global-route estimate of full-03 against its extraction, endpoint by endpoint and net by net; five wire RC settings
     - 
     - 
     - -23.9 mean gap on the 20 worst FF endpoints
     - 
     - 
     - 
     - rc-01.rst
   * - eco-trials
     - 5aa69be (flow), scripts outside the tree
     - ECO rounds on full-03 routing only the touched nets (three trials)
     - 
     - 
     - 
     - 
     - 23 M2 shorts left
     - 
     - eco-trials.rst
   * - ci-06
     - b1da13d
     - ``.ci/run`` in a clean clone with an empty HOME, at the closure run's commit
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 19 min 34 s
   * - full-04
     - b1da13d
     - ``make signoff`` in a clean clone with an empty build folder: tree with the macro lead and an unsplit trunk, three ECO rounds
     - +9.9 (flow extraction, SS)
     - 0
     - +13.7 (SS), +7.4 (FF)
     - 0
     - 0
     - 9,947 cells, 17,322 macros (54.4%)
     - full-04.rst
   * - eco-05
     - e67f7b6
     - the ECO stage again on a copy of full-04's finished block, splitting in the first round only; stopped by hand in its first round once full-04 ended clean
     - 
     - 
     - 
     - 
     - 
     - 
     - full-04.rst
   * - signoff-06
     - b1da13d
     - whole ``signoff run --record`` on full-04, inside its ``make signoff``, with signoff/pending empty: SIGNOFF PASS
     - +9.9 (func SS)
     - 0
     - +13.7 (SS), +15.6 (TT), +7.4 (FF)
     - 0
     - 0
     - 9,947 cells, 17,322 macros (54.4%)
     - full-04.rst
   * - release-01
     - 0439b22
     - ``signoff run --release`` on full-04's block, with the committed hand-off views: SIGNOFF PASS, nothing open (rebuilt 9 of 9, record 37 of 37, faults 9 of 9)
     - +9.9 (func SS)
     - 0
     - +13.7 (SS), +7.4 (FF)
     - 0
     - 0
     - 
     - full-04.rst
   * - ci-07
     - 6ded9b5
     - ``.ci/run`` in a clean clone with an empty HOME, after the release documents
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 17 min 51 s
   * - epoch-sweep
     - 5aa69be, then 35dbd51
     - scratch sweep of core resets with traffic in flight, before and after the bench fix
     - 
     - 
     - 
     - 
     - 
     - 
     - epoch-sweep.rst
   * - faults-01
     - 35dbd51
     - ``signoff run --only lock,design,bench,faults``: the nine review faults each fail their bench run
     - 
     - 
     - 
     - 
     - 
     - 
     - faults 9 of 9
   * - mutants-03
     - working copy of the epoch fix, later committed as 35dbd51
     - ``signoff run --only design,bench,coverage,mutants`` with the new bench runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 100% and 99.7% coverage, mutants 28 of 30 and 20 of 20, the two clock-gate survivors
   * - cts-merge
     - 6c9201e
     - the tree stage by hand on six threads from repeat-01's placement, with the merged scripts
     - 
     - 
     - +14.9 (SS), +14.6 (FF) on estimates
     - 
     - 
     - 
     - 4,571 hold buffers and 354.8 ps mean latency at SS, as in cts-01
   * - checks-04
     - 0439b22
     - ``make check-faults tree-reports-fault`` on full-04's signed-off block
     - 
     - 
     - 
     - 
     - 
     - 
     - every own check fails on its bad input
   * - ci-08
     - 5f54d8f
     - ``.ci/run`` in a clean clone with an empty HOME, after the final read-through
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 17 min 3 s
   * - clean-01
     - ff17950
     - ``make signoff`` in a clean clone on a second machine, as the README said then
     - +13.9
     - 
     - +7.8
     - 0
     - 0
     - 9,927.7
     - clean-01.rst: sign-off before the views failed rebuilt, one ECO round, views other than full-04's
   * - repeat-02
     - 0d4663a
     - routing of full-04's 4_cts.odb twice side by side, a database after each step
     - +24.3 after repair
     - 0
     - +14.7 (SS), +13.1 (FF) on estimates
     - 0
     - 0
     - 
     - repeat-02.rst: every step equal in both runs and to full-04
   * - rel-a, rel-b
     - 0d4663a
     - ``make signoff`` in two clean clones side by side; rel-b stopped in routing, rel-a stopped
       in finishing once mirror-01 had found the cause
     - 
     - 
     - 
     - 
     - 
     - 
     - repeat-02.rst: equal to full-04 up to the power grid, three other placements
   * - mirror-01
     - 0d4663a
     - ``optimize_mirroring`` and ``buffer_ports`` alone on the placed databases of rel-a, rel-b
       and full-04, and a listing of object order
     - 
     - 
     - 
     - 
     - 
     - 
     - mirror-01.rst: free slots left by the placer's own repair number new buffers otherwise
   * - gp-1 to gp-6, rel-d, rel-e
     - 424275c, 10e7cdd
     - global placement from one power-grid database, in and out of make, with address
       randomization on and off; rel-d and rel-e stopped in routing
     - -70.74
     - 
     - 
     - 
     - 
     - 
     - repeat-03.rst: the free slots' order follows the environment; filling and freeing them in
       a fixed order gives every new object one number
   * - rel-f, rel-g
     - 01b9321
     - ``make signoff`` in two clean clones from two environments side by side; rel-f failed in
       its ECO stage, rel-g was stopped in its second ECO round
     - +3.6 finished, -0.9 after ECO round 2 (flow extraction)
     - 
     - -3.1 (SS), -9.6 (FF) finished; -21.5 (SS) after ECO round 2
     - 0
     - 0 routing violations
     - 
     - rel-f.rst: equal through the first ECO round; rel-f's ECO rounds diverged (22, 114, 196
       violations), and the third left 105, so the ECO stage failed
   * - ci-09
     - 01b9321
     - ``.ci/run`` in a clean clone from ``env -i`` with an empty HOME, beside rel-f's and
       rel-g's ECO rounds
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 26 min 45 s; its placed database equals rel-f's (a91037917e078f3b)
   * - ci-10
     - a3a05bd
     - ``.ci/run`` in a clean clone from ``env -i`` with an empty HOME, on an idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 24 min 42 s; its placed database equals rel-f's (a91037917e078f3b)
   * - eco-06
     - 906d77f
     - probes of rel-f's extracted databases at SS and TT; the ECO stage of 906d77f on a copy of
       rel-f's finished block, outside make
     - +20.3 after the round (flow extraction)
     - 0
     - +15.9 (SS), +8.2 (FF) after the round
     - 
     - 0 routing violations
     - 
     - eco-06.rst: rel-f's 30 splits were needless (no register clock pin over 56.2 ps at TT)
       and were timed without wires; one timing round of the changed stage left no violation
   * - rel-h, rel-i
     - 906d77f, then cd1d94e
     - ``make signoff`` in two clean clones from two environments; rel-h's first sign-off failed
       rebuilt against release 1.0's views, and its second, at cd1d94e, passed (signoff-07)
     - +20.3 (flow extraction); +20.3 at SS in signoff-07
     - 0
     - +15.9 (SS), +8.5 (FF) in signoff-07
     - 0
     - 0
     - 9,988.8
     - rel-h.rst: one timing ECO round; equal databases, GDS, netlist and views; release 1.0.1's
       views and figures
   * - release-02
     - 1656efd
     - ``signoff run --release`` on rel-h's build folder: SIGNOFF PASS, 31 checks (rebuilt 9
       of 9, record 37 of 37, faults 9 of 9)
     - +20.3 (func SS)
     - 0
     - +15.9 (SS), +8.5 (FF)
     - 0
     - 0
     - 9,988.8
     - rel-h.rst
   * - release-03
     - 1656efd
     - ``signoff run --release`` on rel-i's build folder; cut off when the machine was shut
       down, no result
     - 
     - 
     - 
     - 
     - 
     - 
     - rel-h.rst
   * - libm-01
     - 1656efd
     - the placement stage twice more on a scratch clone from rel-j's power-grid database, the
       second time with glibc's routines for AVX2 and FMA switched off; a C program hashing
       exp, log and pow with and without the setting
     - -70.74 (ideal clocks)
     - 
     - 
     - 
     - 
     - 
     - rel-j.rst: e044d0ace5c3faa3 again without the setting; with it 1b0cfaa3a085702a and
       rel-h's 3_place.odb; the hash changed with the setting
   * - rel-j
     - 1656efd
     - ``make signoff`` in a clean clone on the second machine (CPU with FMA); sign-off failed
       rebuilt against rel-h's views, every other check passed
     - +10.8 at SS
     - 0
     - +15.2 (SS), +7.7 (FF)
     - 0
     - 0
     - 9,988.7
     - rel-j.rst: same placement as rel-h with other stored numbers (glibc's libm routines for
       FMA), 19,462 nets wired otherwise
   * - rel-k
     - 763e5e9, views at 613985a
     - flow and hand-off views in a clean clone on the second machine
     - +20.3 (flow extraction)
     - 0
     - +15.9 (SS), +8.2 (FF) (flow extraction)
     - 0
     - 0
     - 
     - rel-j.rst: every database, the GDS and the netlist equal to rel-h's; views committed at
       fe27f90
   * - release-04
     - fe27f90
     - ``signoff run --release`` on rel-k's build folder: SIGNOFF PASS, 31 checks (rebuilt 9
       of 9, record 37 of 37, faults 9 of 9)
     - +20.3 (func SS)
     - 0
     - +15.9 (SS), +8.5 (FF)
     - 0
     - 0
     - 9,988.8
     - rel-j.rst
   * - ci-11
     - fe27f90
     - ``.ci/run`` in a clean clone from ``env -i`` with an empty HOME, on the second machine, at
       nice 10 beside rel-k's own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 24 min 37 s; its placed database equals rel-h's (a91037917e078f3b)
   * - rel-l
     - 4b1bd8d
     - ``make build/pnr/9_eco.odb build/pnr/9_eco.gds`` and ``make -j3 handoff`` on a copy of
       rel-k's build folder: synthesis, floorplan and GDS redone
     - 
     - 
     - 
     - 
     - 
     - 
     - place-d8-01.rst: netlist, floorplan database, GDS and every hand-off view equal to rel-k's
   * - synth-02
     - 4b1bd8d
     - synthesis of dir_slice8 (``make BLOCK=dir_slice8``), outline fixed
     - 
     - 
     - 
     - 
     - 
     - 10,069.0
     - synth-02-dir_slice8.rst
   * - place-d8-01
     - 4b1bd8d
     - dir_slice8 placed, global route
     - -122.0
     - -11,824
     - 
     - 0
     - 
     - 
     - place-d8-01.rst
   * - place-d8-02
     - uncommitted, on 979f744
     - dir_slice8 with the record macros off the centre line and the ``inject_arm`` nets kept:
       global placement did not end in over eight hours and was stopped; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - place-d8-01.rst
   * - repeat-04
     - 979f744
     - dir_slice placed in a clean clone on a third machine
     - 
     - 
     - 
     - 
     - 
     - 
     - place-d8-01.rst: 3_place.odb equal to rel-h's (a91037917e078f3b)
   * - cts-03
     - uncommitted, on 979f744
     - dir_slice's tree stage on the netlist with the ``inject_arm`` nets kept: stopped with
       STA-2200 (a macro buffer fed from its own net); with the fix of 5fa7efe completed in 417 s
     - 
     - 
     - 
     - 
     - 
     - 8,022.6 (synthesis)
     - place-d8-01.rst
   * - ci-12
     - 33f876a
     - ``.ci/run`` in a clean clone from ``env -i`` with an empty HOME: both blocks side by side
       through placement, early sign-off and floorplan check
     - -122.0 (dir_slice8)
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 17 min 7 s; dir_slice's placed database equals rel-h's (a91037917e078f3b);
       dir_slice8 placed in 709 s (place-d8-01.rst)
   * - size-01
     - this commit's limits on f1aabf8's RTL and flow
     - ``signoff run --only lock,size`` for both blocks, after the limits of both were set to
       50,000 planned cells and dir_slice8's outline goal moved into its limits
     - 
     - 
     - 
     - 
     - 
     - dir_slice 8,006.0, dir_slice8 10,069.0 (synthesis)
     - lock passes (2 of 2 files); size passes for both: 55,732 and 70,163 synthesized cells
       against at most 75,000 (the size check counts no macros; Yosys counts 70,181 and 55,746 with the 18 and 14 macros)
   * - place-d8-03
     - f1aabf8 with W23's floorplan, 4 threads (trial)
     - dir_slice8 placement
     - -74.1
     - -4,193
     - 
     - 
     - 
     - 
     - place-d8-01.rst
   * - place-d8-04
     - f1aabf8 with ``inject_arm`` kept in synthesis, 4 threads (trial)
     - stalled in scan stitching (W25), stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - place-d8-01.rst
   * - place-d8-05
     - 8b9ac57 with ``inject_arm`` kept in synthesis (committed next)
     - dir_slice8 placement
     - -1.4
     - -3.3
     - 
     - 
     - 
     - 70,286 cells (synthesis)
     - place-d8-01.rst
   * - bench-h3-8
     - e6ecbeb
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench`` on the bench workload
       with 20 to 60 cycles of ack delay
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-h3.rst: 14 of 14 passed, 0.2321 lookups per bank and cycle, 0.04% RTY
   * - bench-h3-6
     - e6ecbeb
     - the same for dir_slice
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-h3.rst: 14 of 14 passed, 0.287 lookups per bank and cycle
   * - probe-h3-01
     - e6ecbeb
     - scratch copy of the bench reading record occupancy, spares and RTY causes at eight and six
       banks; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-h3.rst: mean 9.3 open records, mean round lifetime 56 cycles
   * - probe-h3-02
     - e6ecbeb
     - probe-h3-01 with the generator's limit on a shortfall of rounds removed; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-h3.rst: 0.2175, 6.2% RTY, table full in 17% of the cycles
   * - bench-old-01
     - 3d6f3e9 with rtl/ of 8b9ac57 (scratch worktree)
     - ``--only lock,design,bench`` for both blocks
     - 
     - 
     - 
     - 
     - 
     - 
     - 14 of 16 in each block: reset_regport and parity_exclusive fail (fault-tests-01.rst)
   * - bench-new-01
     - 3d6f3e9
     - the same on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 in each block (fault-tests-01.rst)
   * - mutants-03
     - 3d6f3e9
     - ``--only lock,design,bench,coverage,mutants`` for dir_slice
     - 
     - 
     - 
     - 
     - 
     - 
     - 26 of 30 mutants (86.7%), 20 of 20 control, lines 100%, branches 99.4% (fault-tests-01.rst)
   * - faults-01
     - ec03a08
     - ``--only lock,design,bench,faults`` for dir_slice
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 of 11: x1 and x2 caught, r1_record_budget not caught by the workload run (fault-tests-01.rst)
   * - bench-t4-01-d8
     - 322f689
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench`` with rounds and
       broadcasts drawn per request, broadcasts at 10%
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-t4.rst: 16 of 16 passed, 0.2305 lookups per bank and cycle, 5.7% broadcast rounds
   * - bench-t4-02
     - 322f689
     - scratch copy of the bench counting B lines, broadcast draws of 10 to 20% and searches of
       28 to 1,024 lines, both blocks; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-t4.rst: no B lines at the window's start, 17% gives about 10% of the rounds
   * - bench-t4-03-d8
     - e90e9c9
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench`` with broadcasts drawn
       at 17%
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-t4.rst: 16 of 16 passed, 0.2305 lookups per bank and cycle, 10.0% broadcast
       rounds, 0.59% RTY
   * - bench-t4-03-d6
     - e90e9c9
     - the same for dir_slice
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-t4.rst: 16 of 16 passed, 0.2849 lookups per bank and cycle, 11.4% broadcast rounds
   * - bench-t4-04
     - e90e9c9
     - the workload test of bench-t4-03's simulators at seeds 2 to 9 (dir_slice8) and 2 and 3
       (dir_slice)
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-t4.rst: dir_slice8 0.2285 to 0.2308, dir_slice 0.2830 and 0.2842
   * - bench-t4-05
     - e90e9c9
     - scratch builds with the review fault R1 (16 free records), workload test at seed 1
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-t4.rst: dir_slice8 fails at 0.2193, dir_slice passes at 0.2730 (0.2849 with the
       old generator)
   * - mut-m7-01
     - ec03a08
     - ``signoff run signoff/dir_slice.toml --only lock,design,bench`` before the bench change
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 passed, parity_exclusive ends at 16 us
   * - mut-m7-02
     - 7e22e61
     - the same with parity_exclusive's repaired entries written back in every bank and way
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 passed, parity_exclusive ends at 37 us
   * - mut-m7-03
     - 7e22e61
     - the same for dir_slice8
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 passed, parity_exclusive ends at 49 us
   * - mut-m7-04
     - 7e22e61
     - ``signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 27 of 30 and 20 of 20 (26 of 30 at ec03a08), the same 30 drawn, survivors 1, 4
       and 14; lines 100%, branches 99.4%
   * - mut-m7-05
     - 7e22e61
     - scratch copy with mutant 7 put in by hand (bank 1, way 1 alone), parity_exclusive; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - fails with 5 errors, the first ``bank 1, way 1, S entry of tag-half parity 0: log after the
       next op: register 4 reads e0000771, expected a0000771``
   * - mut-m7-06
     - 7e22e61
     - scratch copy with mutant 14's flag copied beside the real one, reset_regport at 397 fall
       times from 8 to 40 ns after the request, pulses of 5 and 6 core cycles; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - both pass, the flags apart in 542 ``reg_clk`` cycles and never where ``reg_ack`` could rise
   * - mut-m7-07
     - 7e22e61
     - mut-m7-06 with pulses of about 2 core cycles, below the minimum; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - the mutated flag would raise ``reg_ack`` early in 21 of the 794 resets
   * - faults-02
     - e5a7ca9
     - ``--only lock,design,bench,faults`` for dir_slice
     - 
     - 
     - 
     - 
     - 
     - 
     - 11 of 11 faults caught, r1_record_budget by the directed run (fault-tests-01.rst)
   * - bench-new-02
     - a2e69e6
     - ``--only lock,design,bench`` for both blocks
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 in each block, 0.2849 and 0.2305 lookups per bank and cycle (fault-tests-01.rst)
   * - rate-r5-01
     - 46d209a
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench`` with broadcasts held
       while 512 acks are owed
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-r5.rst: broadcast_heavy fails on the scoreboard's retry rule, workload 0.2321
   * - rate-r5-02
     - 46d209a
     - scratch copy of the bench with probe-h3-02's generator and a probe, seeds 1, 3, 5 and 7,
       with and without the limit; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-r5.rst: 0.2241 with the limit, 0.2194 without
   * - rate-r5-03
     - 97475d5
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench`` with broadcasts held
       while 12 or fewer records are free
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-r5.rst: 16 of 16 bench items passed
   * - rate-r5-04
     - 97475d5
     - rate-r5-02's scratch bench with the record reserve; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-r5.rst: 0.2218
   * - rate-r5-05
     - b849121
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench`` with the limit at 256
       and a parking slot for a held broadcast in each bank
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-r5.rst: 16 of 16 bench items passed
   * - rate-r5-06
     - b849121
     - rate-r5-02's scratch bench with the parking slot; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-r5.rst: 0.2239
   * - rate-r5-07
     - 46d209a
     - wt-f3tb's bench (e4bcd2c) in a scratch copy with the RTL of 3d6f3e9 and of 46d209a,
       seeds 1 to 3; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-r5.rst: 0.2285 to 0.2308 without the limit, 0.2301 to 0.2308 with it
   * - signoff-08
     - ae069f7 on rel-n's build (3d6f3e9's stage inputs)
     - ``make signoff`` with ``--record``
     - +22.8 at SS
     - 0
     - +6.9 at FF
     - 0
     - 0
     - 10,033.6
     - rel-n.rst: SIGNOFF PASS, 30 checks; own checks and reports pass
   * - checks-n
     - ae069f7 on rel-n's build
     - ``make check-faults tree-reports-fault`` and ``make check-floorplan``
     - 
     - 
     - 
     - 
     - 
     - 
     - every own check's fault seen; floorplan check passes (rel-n.rst)
   * - ci-13
     - 38fdd85, clean clone, empty environment and HOME
     - ``.ci/run``
     - 
     - 
     - 
     - 
     - 
     - 
     - both blocks pass in 15 min 40 s; placed databases equal rel-n's and rel8-b's
   * - signoff-d8-01
     - 1e7df48 on rel8-b's build (3d6f3e9's stage inputs)
     - ``make BLOCK=dir_slice8 signoff``
     - +11.2 at SS
     - 0
     - +6.4 at SS
     - 0
     - 0
     - 12,618.3
     - rel8-b.rst: SIGNOFF FAIL, 28 passed; mutants 22 of 30 and fault r3 not caught
   * - release-05
     - 400d773 on rel-n's build
     - ``signoff run signoff/dir_slice.toml --release``
     - +22.8 at SS
     - 0
     - +6.9 at FF
     - 0
     - 0
     - 10,033.6
     - SIGNOFF PASS, 31 passed; rebuilt 9 of 9, record 38 of 38, faults 11 of 11; 21 min 52 s (rel-n.rst)
   * - r3-a
     - 400d773 with r3_count_from_live_mask applied (scratch)
     - dir_slice8 bench
     - 
     - 
     - 
     - 
     - 
     - 
     - the directed run passes: 5 of 28 mask-write trials took the old mask, 23 the new one; the fault is missed
   * - r3-b
     - the mask-write trials on both links at every offset (56 trials), with the fault
     - dir_slice8 bench
     - 
     - 
     - 
     - 
     - 
     - 
     - the directed run fails as it should: register 10 reads 00000002, expected 00000001
   * - r3-c
     - the same for dir_slice
     - dir_slice bench
     - 
     - 
     - 
     - 
     - 
     - 
     - the directed run fails: register 10 reads 00000004, expected 00000001
   * - r3-d6, r3-d8
     - the 56 trials without the fault
     - bench of both blocks
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 in each block
   * - mut8-01
     - 25a5ce0
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench`` before the bench change
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 passed
   * - mut8-02
     - 25a5ce0
     - the same with a first draft of the new tests; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - 14 of 16 passed; the scoreboard refused two undecided requests to one line, and the held
       parity case met its single-owner check (mut8.rst)
   * - mut8-03
     - 00ff93e
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 26 of 30 and 18 of 20 (22 of 30 at 25a5ce0), survivors 4, 5, 12 and 13; lines
       100%, branches 99.4%
   * - mut8-04
     - 00ff93e
     - the same with the decoy acks taking the open records in turn; stopped in the mutants
       check for the next change
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16, lines 100%, branches 99.4%
   * - mut8-05
     - 1d21b3d
     - ``signoff run signoff/dir_slice8.toml --only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 27 of 30 and 18 of 20, survivors 4, 5 and 12; lines 100%, branches 99.4%
   * - mut8-06-d6
     - 1d21b3d
     - ``signoff run signoff/dir_slice.toml --only lock,design,bench,faults``
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16, faults 11 of 11
   * - mut8-07
     - 25a5ce0 to 00ff93e
     - scratch copies of the RTL with mutants 4 and 13 on every record, 13 on record 57 alone,
       11, 24 in every bank and 26 put in by hand; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - every copy fails at least one run (mut8.rst)
   * - merge-d6
     - 6b3f248
     - ``--only lock,design,bench,faults`` for dir_slice with the changed bench
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16, faults 11 of 11
   * - signoff-d8-02
     - 6b3f248 on rel8-b's build
     - ``make BLOCK=dir_slice8 signoff`` with ``--record``
     - +11.2 at SS
     - 0
     - +6.4 at SS
     - 0
     - 0
     - 12,618.3
     - rel8-b.rst: SIGNOFF PASS, 30 checks; mutants 27 of 30 and 18 of 20, faults 11 of 11
   * - release-d8-01
     - 711eae1 on rel8-b's build
     - ``signoff run signoff/dir_slice8.toml --release``
     - +11.2 at SS
     - 0
     - +6.4 at SS
     - 0
     - 0
     - 12,618.3
     - SIGNOFF PASS, 31 passed; record 40 of 40, faults 11 of 11
   * - refactor-d6, refactor-d8
     - d474dce
     - ``--only lock,design,bench`` for both blocks after the record-fill tasks
     - 
     - 
     - 
     - 
     - 
     - 
     - 16 of 16 in each block, workload figures unchanged (0.2849, 0.2305)
   * - refactor-d8-mut
     - d474dce
     - ``--only lock,design,bench,coverage,mutants,faults`` for dir_slice8
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants and faults pass after the refactor
   * - rate-u1-01 to rate-u1-08
     - 528ff6b, e036d79 and scratch copies
     - workload run with retrying agents on probed scratch builds, eight banks
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-u1.rst
   * - bench-u1
     - e04bc36
     - ``--only lock,design,bench`` for both blocks, workload seeds 1 to 4
     - 
     - 
     - 
     - 
     - 
     - 
     - dir_slice 16 of 16 (0.2363 to 0.2441); dir_slice8 15 of 16, workload 0.2068 to 0.2121
   * - rate-u2-01, rate-u2-02
     - e036d79 (probed scratch builds) and b3ad420
     - workload run in 2,000-cycle segments, seeds 1 to 4; 120,000-cycle windows, seeds 1 and 2
     - 
     - 
     - 
     - 
     - 
     - 
     - rate-u2.rst
   * - bench-u2
     - b3ad420
     - ``make bench`` for both blocks
     - 
     - 
     - 
     - 
     - 
     - 
     - dir_slice 16 of 16 (window 0.2363, 8 segments within the links at 0.2826 or more); dir_slice8 15 of 16 (window 0.2121, 8 segments within the links at 0.2348 or more)
   * - rel-p
     - 53b94cd
     - ``make handoff`` from an empty folder: one ECO round (timing)
     - +22.7
     - 0
     - +9.7 SS, +6.8 FF
     - 0
     - 0
     - 10,294
     - rel-p.rst
   * - signoff-09
     - d62c1fe on rel-p's build
     - ``make signoff`` with ``--record``
     - +22.7
     - 0
     - +9.7 SS, +6.5 FF
     - 
     - 0
     - 10,294
     - rel-p.rst: SIGNOFF PASS, 30 checks; own checks and reports pass
   * - checks-p
     - d62c1fe on rel-p's build
     - ``make check-faults tree-reports-fault``, ``make check-floorplan``
     - 
     - 
     - 
     - 
     - 
     - 
     - every own check's fault seen; floorplan check passes
   * - rel-p2
     - 2d7465e on rel-p's build
     - ECO stage and views again with the slew-split change
     - +22.7
     - 0
     - +9.7 SS, +6.8 FF
     - 
     - 0
     - 
     - rel-p.rst: ECO database, GDS, netlist and views equal rel-p's
   * - rel8-d
     - 53b94cd
     - ``make BLOCK=dir_slice8 handoff`` from an empty folder; ECO stopped in its second round
     - -4.0 (finished), 0 violations of setup after round 1
     - 
     - -0.5 FF (finished)
     - 0
     - 0
     - 
     - rel8-d.rst: 12 clock slew pins left on bank 7's lookup clock root
   * - rel8-d2
     - 2d7465e on rel8-d's build
     - ECO stage again: a clock-split round and a timing round, views
     - +5.1
     - 0
     - +7.3 SS, +1.5 FF
     - 
     - 0
     - 
     - rel8-d.rst
   * - ci-14
     - 683d601
     - ``.ci/run`` in a clean clone, empty environment and HOME
     - 
     - 
     - 
     - 
     - 
     - 
     - both blocks pass in 23 min 20 s; placed dir_slice equals rel-p's, placed dir_slice8 has
       rel8-d's places with other bytes
   * - signoff-d8-03
     - 05f4e71 on rel8-d2's build
     - ``make BLOCK=dir_slice8 signoff`` with ``--record``
     - +5.1
     - 0
     - +7.3 SS, +1.5 FF
     - 
     - 0
     - 13,080
     - rel8-d.rst: SIGNOFF FAIL, 22 passed; the rate miss, the checks that need the workload run, port skew at SS 66.8 ps
   * - signoff-d8-04
     - 05f4e71 and the pending rows, on rel8-d2's build
     - ``make BLOCK=dir_slice8 signoff`` with ``--record``
     - +5.1
     - 0
     - +7.3 SS, +1.5 FF
     - 
     - 0
     - 13,080
     - rel8-d.rst: SIGNOFF OPEN, 22 passed, 8 checks open on the pending list
   * - rel-o, rel8-c
     - e04bc36 to 2dc8e6c
     - ``make handoff`` for both blocks with the RTL of e036d79, ECO rounds tried with 8fd7c3e and
       2dc8e6c; ended by a machine shutdown during the ECO stage
     - -12.7 (dir_slice, finished)
     - 
     - -36 (dir_slice, finished)
     - 
     - 
     - 
     - no result kept; the ECO rounds before 2dc8e6c left 8 (dir_slice) and 13 (dir_slice8) slew
       pins on clock nets, which led to 2dc8e6c and, in rel8-d, to 2d7465e
   * - bench-u3
     - efa85de
     - ``make bench`` for both blocks after the segment counters were named
     - 
     - 
     - 
     - 
     - 
     - 
     - same figures as bench-u2: dir_slice 16 of 16, dir_slice8 15 of 16
   * - ci-15
     - 2d83be0
     - ``.ci/run`` in a clean clone, empty environment and HOME, idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - both blocks pass in 18 min 39 s; placed dir_slice equals rel-p's, placed dir_slice8 differs
       in bytes from rel8-d's and ci-14's
   * - bench-v1
     - 35bff4d (bench), scratch copies for the wide-line trials
     - workload run on the steady mix, seeds 1 to 4, both blocks; ``make bench`` for both blocks
     - 
     - 
     - 
     - 
     - 
     - 
     - dir_slice 0.2869 to 0.2898, dir_slice8 0.2394 to 0.2402, every third's acks at 0.225 within
       the links; four wide lines in ten failed the third check on every seed; bench-v1.rst
   * - rel-q
     - 53343c1
     - ``make handoff`` on rel-p's build folder: finishing and ECO stages again with the port-skew
       count
     - +22.7
     - 0
     - +9.7 SS, +6.8 FF (flow)
     - 
     - 0
     - 
     - rel-p's bytes in the ECO database's views; rel-p.rst
   * - signoff-10
     - 53343c1
     - ``make signoff`` on rel-q's build, workload run on the steady mix
     - +22.7
     - 0
     - +9.7 SS, +6.5 FF
     - 
     - 0
     - 
     - SIGNOFF PASS, 30 checks; 0.289 lookups per bank and cycle; 96.3 mW; rel-p.rst
   * - skew-p1
     - eaaa6d4
     - sessions on rel8-d2's ECO database: port register arrivals and the clock path of the
       invalidation flops; the bypass of their gate's buffer tried on placement parasitics
     - 
     - 
     - 
     - 
     - 
     - 
     - flops 419 to 455.8 ps against a mean of 383.0 ps at SS; 19.3 ps earlier with the buffer
       out; rel8-d.rst
   * - rel8-e
     - 53343c1
     - ``make BLOCK=dir_slice8 eco`` and ``handoff`` on rel8-d's routed block: a port-skew clock
       round and three timing rounds
     - +3.9
     - 0
     - +6.9 SS, +6.1 FF (flow)
     - 
     - 0
     - 
     - port skew in the flow +66.7 to +42.2 ps at SS; views committed at c618fb2; rel8-d.rst
   * - ci-16
     - c618fb2
     - ``.ci/run`` in a clean clone, empty environment and HOME, beside dir_slice8's sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - both blocks pass in 21 min 13 s
   * - signoff-d8-05
     - c618fb2
     - ``make BLOCK=dir_slice8 signoff`` on rel8-e's build, stopped at ``clocks``
     - 
     - 
     - 
     - 
     - 
     - 
     - every check up to clocks passed; clocks failed only on the pending port-skew row, under
       which nothing failed; rel8-d.rst
   * - signoff-d8-06
     - 98b986f
     - ``make BLOCK=dir_slice8 signoff`` on rel8-e's build
     - +3.9
     - 0
     - +6.9 SS, +6.1 FF
     - 
     - 0
     - 
     - SIGNOFF PASS, 30 checks; 0.2394 lookups per bank and cycle; port skew 37.9 ps at SS;
       121.2 mW; rel8-d.rst
   * - ci-17
     - 676cd3a
     - ``.ci/run`` in a clean clone, empty environment and HOME, idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - both blocks pass in 16 min 19 s
   * - rel8-e2
     - 91a57c0
     - ECO round 1 of rel8-e again from its finished block, scratch folder, same command line as
       the Makefile's
     - +0.4
     - 0
     - -29.3 SS, -23.4 FF (flow)
     - 
     - 0
     - 
     - same 7_eco_1 database, DEF and netlist bytes as rel8-e; rel8-d.rst
   * - ci-18
     - 299c924
     - ``.ci/run`` in a clean clone, empty environment and HOME, idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - both blocks pass in 16 min 55 s
