rel8-d: dir_slice8 with the two-head request crossbar
=====================================================

rel8-d is ``make BLOCK=dir_slice8 handoff`` in the working checkout at 53b94cd with an empty build
folder, beside dir_slice's rel-p on the same 15-core machine. Its RTL is that of e036d79. The
first ECO stage, with the flow of 53b94cd, was stopped in its second round and the stage was
run again from the finished block with the ECO change of 2d7465e (rel8-d2).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 71 s
     - 74,087 cells with the macros, 66,780 logic cells, 16,906 flops
   * - floorplan, scan, power grid
     - 8
     - 9 s, 2 s, 99 s
     - outline 234.468 x 281.340 um, 51% utilization
   * - placement (three sessions)
     - 8
     - 917 s, 29 s, 55 s
     - setup -5.2 ps at SS with ideal clocks
   * - clock tree
     - 8
     - 965 s
     - 8,952 hold buffers
   * - routing
     - 12
     - 2,787 s, beside rel-p's routing and ECO round
     - global route: overflow 0 on M2 to M7 (19.8% used); before repair setup -49.9 ps at SS
       and hold -66.6 ps at FF, after repair (806 hold buffers) setup +25.1 ps, hold +15.1 ps
       at SS and +9.8 ps at FF; detailed route: 0 violations
   * - finishing, clock-pin slew at TT
     - 8
     - 318 s, 45 s
     - extracted: setup -4.0 ps at SS, hold -0.5 ps at FF, 13 slew pins; 16,924 register clock
       pins at TT, worst 48.0 ps. 15 violations
   * - ECO round 1 (timing, flow of 53b94cd)
     - 12
     - 1,994 s, 55 s for the clock-pin slew
     - 29 cells to SLVT, 1 buffer to BUFx24; extracted: no setup or hold violation, 12 slew
       pins left, up to 21.5 ps over the 320 ps limit

The 13 slew pins of the finished block, and the 12 left after the first round, are all inputs
of buffers on one net, the root of bank 7's lookup clock below its clock gate:

::

    clock_split_124/A                     320.00  346.08  -26.08 (VIOLATED)
    clock_split_27/A                      320.00  345.00  -25.00 (VIOLATED)
    clkbuf_2_0_0_slice.bank[7].directory.lk_clk/A  320.00  340.62  -20.62 (VIOLATED)

The tree stage splits a leaf net by hanging a twin of its driver on the driver's own input net,
so the root net of bank 7's lookup clock had collected 32 twins (BUFx12f). The round's slew
step gave the root's driver BUFx24, the kit's strongest buffer, which took 5 ps off, and a
later round could do no more. Since 2d7465e a round splits such a net, a buffered clock net
with a pin over the slew limit on the round's own parasitics, and repairs no timing, as it does
for the nets that flow/clock_slew.tcl lists. A session on the finished block listed this one
net, and on dir_slice's finished block of rel-p none.

rel8-d2, ``make BLOCK=dir_slice8 handoff`` at 2d7465e on rel8-d's build folder, ran the ECO
stage again from the finished block, beside rel-p2's ECO round and then beside CI run ci-14:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - ECO round 1 (clock splits)
     - 12
     - 2,023 s, 47 s for the clock-pin slew
     - ``ECO round of clock splits: 0 clock nets over the limit at TT, 1 more over the slew
       limit, 1 split``; 10 buffers in 7 nets and 2 resizes for slew; extracted: setup -1.3 ps,
       hold -26.0 ps at SS and -20.7 ps at FF, no slew pin over. 24 violations
   * - ECO round 2 (timing)
     - 12
     - 1,852 s, 47 s for the clock-pin slew
     - 6 buffers in 4 nets for slew, 24 cells to SLVT, 1 resize for setup, 97 hold buffers;
       extracted: setup +5.1 ps, hold +7.3 ps at SS and +1.5 ps at FF, clock-pin slew at TT
       worst 48.1 ps. 0 violations
   * - GDS, hand-off views
     - 1
     - 16 s; 40 s (GDS, netlist, SPEF, LEF), 6 s (bank note), 141 s and 117 s (SDC), Liberty a
       corner at a time
     - the LEF abstract, pin order and bank note equal rel8-b's; the Liberty views, SDC files and
       manifest differ and were committed at 05f4e71

The split's own round left hold misses, as a split round repairs no timing, and the timing
round after it closed them. The hold margin at FF is 1.5 ps in the flow's extraction.

signoff-d8-03, ``make BLOCK=dir_slice8 signoff`` on rel8-d2's build at 05f4e71, gave
``SIGNOFF FAIL dir_slice8 (not signed off): 22 passed; failed: coverage, mutants, gatesim,
power, ir, clocks; open: bench, goals``:

::

    OPEN  bench        fail run/test=workload: sustained 0.2121 lookups per bank and cycle, below 0.225
    ERROR coverage     error run: run test=workload of dir_slice_tb does not pass
    ERROR mutants      error run: with no mutant on, run test=workload of dir_slice_tb does not pass
    ERROR power        error run: the workload test=workload fails on the final netlist
    ERROR ir           error run: the workload test=workload fails on the final netlist
    FAIL  gatesim      fail synth/test=workload, final/test=workload (the same rate miss)
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.066771 ns (at most 0.0588),
                       inv_flit[23]_reg/CLK at 0.423, mean 0.3563; 22 of 323 port registers over
    PASS  slack        setup +5.1 ps at SS, hold +1.5 ps at FF
    PASS  faults       11 of 11

Every error but the port skew follows from the workload run's rate miss (runs/rate-u2.rst):
coverage and mutants start from a passing bench, and power and IR drop take their activity from
the workload run on the final netlist. So no coverage, mutants, power or IR drop were measured
for this build. The port skew is a miss of the layout: the invalidation link's output flops
arrive about 67 ps after the earliest port register at SS (55.1 ps at TT and 50.4 ps at FF pass),
and neither the tree stage nor the ECO rounds measure port skew. It was not repaired. Each item
was added to signoff/pending with its reason.

The own checks after it passed: SLVT share 0.3%, scan through all 16 chains, every bank 7
cycles, the abstract's 474 pins. The tree reports count 9,855 hold buffers and a mean register
clock arrival of 383.0 ps at SS (221.0 to 520.1).

signoff-d8-04, ``make BLOCK=dir_slice8 signoff`` on the same build with those rows in
signoff/pending, gave ``SIGNOFF OPEN dir_slice8 (not signed off): 22 passed; open: bench,
coverage, mutants, gatesim, power, ir, clocks, goals`` and wrote its figures with ``--record``.
Its setup, hold and port skew equal signoff-d8-03's.

rel8-e: the port register skew repaired in the ECO stage
--------------------------------------------------------

rel8-e is ``make BLOCK=dir_slice8 eco`` at 53343c1 on rel8-d's build folder, then ``make
BLOCK=dir_slice8 handoff``. Its placement, tree and routing are rel8-d's (the routed database of
rel8-d's routing stage, unchanged). The finishing stage ran again because its count now has the
port-skew session, and the ECO stage ran from the finished block, beside rel-q's finishing and
ECO stages and then signoff-10.

Before it, sessions on rel8-d2's ECO database (skew-p1, scratch scripts in a folder outside the
project, not kept) read the port registers' clock arrivals with the flow's extraction: a mean of
383.0 ps at SS over the 16,826 core-clock registers, the invalidation output flops at 419 to
455.8 ps (``inv_flit[23]_reg`` latest, +72.8 ps, where sign-off had read +66.8 ps), all behind
the link's clock gate. The gate's clock came through ``clkbuf_leaf_14_clock_middle_2_net``, a
BUFx8 beside it that drove the gate alone, at the far end of a net of 23 sinks whose slew there
was 123 ps at SS; the gate's clock pin was at 301.8 ps. Taking that buffer out moved the flops
19.3 ps earlier on placement parasitics, the gate's input slew rising to 185 ps there. That is
the move that flow/eco.tcl makes for late port registers.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - finishing, clock-pin slew at TT, port skew at SS and FF
     - 8
     - 349 s, 58 s, 95 s
     - extracted: setup -4.0 ps at SS, hold -0.5 ps at FF, 13 slew pins; port skew +66.7 ps at
       SS and +50.6 ps at FF against the mean of 16,826 registers, 30 port registers over the
       flow's 49.8 ps, all invalidation output flops; 45 violations
   * - ECO round 1 (clock edits)
     - 12
     - 2,171 s, 58 s and 114 s for the counts
     - ``ECO port move: slice.link_egress.inv_gate.gate/CLK past
       clkbuf_leaf_14_clock_middle_2_net, 30 late port registers behind it, estimated gain 47.9
       ps at SS``, and one split of a buffered clock net over the slew limit, as in rel8-d2's
       first round; 10 buffers and 2 resizes for slew. Port skew +42.4 ps at SS, +36.0 ps at FF. The clock gate now sees the
       slow net's slew, so the gain was about 24 ps, not 47.9. Extracted: setup +0.4 ps, hold
       -29.3 ps at SS and -23.4 ps at FF (43 endpoints, the gate's registers clocked earlier)
   * - ECO round 2 (timing)
     - 12
     - 2,333 s, 60 s and 110 s
     - 93 hold buffers at 43 endpoints; extracted: setup +6.2 ps, hold +8.0 ps at SS and -1.8
       ps at FF (one scan hop)
   * - ECO round 3 (timing)
     - 12
     - 1,840 s, 56 s and 103 s
     - 8 hold buffers; extracted: setup +4.6 ps, hold +7.4 ps at SS and -0.4 ps at FF
       (``transaction_table.epoch[8]_reg`` to ``result_crossbar.inv_flit[20]_reg``, at +8 ps or
       more before the round, so outside its 8 ps margin)
   * - ECO round 4 (timing)
     - 12
     - 1,769 s, 47 s and 87 s
     - 8 hold buffers; extracted: setup +3.9 ps, hold +6.9 ps at SS and +6.1 ps at FF; port skew
       +42.2 ps at SS and +35.9 ps at FF; clock-pin slew at TT 47.8 ps; 0 violations
   * - GDS
     - 1
     - 18 s
     - 

The ECO stage used all four of its rounds. Each round routes the whole block again, and the
hold slack of a path moved by more than 8 ps from one round to the next, so a path just outside the
round's 8 ps hold margin came out below zero twice.

Hand-off views and sign-off of rel8-e
-------------------------------------

``make BLOCK=dir_slice8 handoff`` then wrote the views (views 33 s, SDC 2 x about 140 s,
Liberty about 50 s a corner), and ``make BLOCK=dir_slice8 handoff-update`` copied them into
handoff/dir_slice8/, committed at c618fb2: the Liberty views, both SDC files and the manifest
changed; the LEF abstract, pin order and bank note did not.

signoff-d8-05, ``make BLOCK=dir_slice8 signoff`` at c618fb2, passed every check up to
``clocks`` and failed there only on the pending row of the port skew at SS, under which nothing
failed any longer (``nothing fails under the pending row ...: remove the row``). It was stopped
there, and signoff/pending, which held only that row, was removed (98b986f). ci-16 ran beside it.

signoff-d8-06, ``make BLOCK=dir_slice8 signoff`` at 98b986f, gave ``SIGNOFF PASS dir_slice8:
30 passed; not applicable: frozen, antenna, levels, record`` and wrote 45 figures with
``--record``. From its report:

::

    slack        setup/func/SS 0.003886 ns, hold/func/SS 0.006851 ns, hold/func/FF 0.006073 ns
    clocks       port_skew/func/SS/core_clk 0.037914 ns (at most 0.0588), inv_flit[23]_reg/CLK at
                 0.4118, mean 0.3739; TT 0.033736 ns; FF 0.032231 ns; slew/func/TT 47.766 ps
    electrical   slew/func/SS worst 0.2719 ns (at most 0.32); capacitance worst 13.7 fF at FF
    ir           drop/VDD 1.5921 %, drop/VSS 1.7096 % (at most 3), at the record macros
    power        121.2 mW on the run test=workload at TT, 99.8 mW of it in the macros
    bench        16 of 16; sustained_lookups_per_bank_cycle 0.2394, workload_part_rate_min 0.2389
    gatesim      24 of 24; coverage 100 % lines, 99.408 % branches; faults 11 of 11
    mutants      all 90 %, 27 of 30 (survivors 4, 5, 12); control 90 %, 18 of 20 (survivors
                 91: egress.sv:120, inv_multicast_out reset to 1; 94: dir_bank.sv:166, cpl_clear)

The own checks after it passed: SLVT share 0.3%, scan through all 16 chains, every bank 7
cycles, the abstract's 474 pins. The tree reports count 9,867 hold buffers and a mean register
clock arrival of 401.9 ps at SS (236.5 to 535.3; rel8-d2: 383.0, 221.0 to 520.1). The routed
picture is runs/rel8-e-routed.png.

rel8-e2: the ECO script of 91a57c0, which gathers the port-register move into one procedure, ran
round 1 again from rel8-e's finished block in a scratch folder, with the Makefile's environment
and 12 threads (1,413 s). It printed the same move and counts, and its database, DEF and netlist
equal rel8-e's 7_eco_1 byte for byte.
