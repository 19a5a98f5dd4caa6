rel-p: dir_slice with the two-head request crossbar
===================================================

rel-p is ``make handoff`` in the working checkout at 53b94cd, with ``build/`` a link to an empty
folder, on this machine (15 cores, 47 GB), beside dir_slice8's build (rel8-d). Its RTL is that
of e036d79, whose request crossbar takes both link heads into one bank queue in a cycle. The
flow is release 1.1's with the ECO round's Vt swap (8fd7c3e) and slew drivers (2dc8e6c). The
commits after 53b94cd up to d62c1fe change the bench, the documents and the records, none of
them a stage input.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 52 s
     - 58,877 cells with the macros, 53,014 logic cells, 13,474 flops
   * - floorplan, scan, power grid
     - 8
     - 9 s, 1 s, 71 s
     - outline 205.362 x 246.780 um, 51% utilization
   * - placement (three sessions)
     - 8
     - 622 s, 30 s, 71 s
     - setup -64.0 ps at SS with ideal clocks
   * - clock tree
     - 8
     - 627 s
     - 5,320 hold buffers
   * - routing
     - 12
     - 1,858 s, beside rel8-d's tree and routing
     - global route: overflow 0 on M2 to M7 (19.4% used); before repair setup -65.3 ps and
       hold -0.2 ps at SS, after repair (529 hold buffers) setup +25.5 ps, hold +15.0 ps at SS
       and +14.8 ps at FF; detailed route: 0 violations
   * - finishing, clock-pin slew at TT
     - 8
     - 272 s, 42 s
     - extracted: setup -12.8 ps and hold -36.1 ps at SS, hold -32.3 ps at FF, 30 slew pins on
       signal nets; 13,488 register clock pins at TT, worst 49.5 ps. 110 violations
   * - ECO round 1 (timing)
     - 12
     - 1,589 s beside rel8-d's routing, 34 s for the clock-pin slew
     - 16 buffers in 14 nets and 4 resizes for slew, 41 cells to SLVT, 1 buffer to BUFx24,
       147 hold buffers; extracted: setup +22.7 ps, hold +9.7 ps at SS and +6.8 ps at FF.
       0 violations, so the stage ended after one round
   * - GDS, hand-off views
     - 1
     - 12 s; 26 s (GDS, netlist, SPEF, LEF), 4 s (bank note), 100 s and 95 s (SDC), Liberty a
       corner at a time
     - the LEF abstract, pin order and bank note equal rel-n's; the Liberty views, SDC files and
       manifest differ and were committed at d62c1fe

signoff-09, ``make signoff`` on rel-p's build folder at d62c1fe, gave ``SIGNOFF PASS dir_slice:
30 passed; not applicable: frozen, antenna, levels, record`` and wrote 44 figures with
``--record``. From its report:

::

    slack        setup_slack_func_SS_ns 0.022735, hold_slack_func_SS_ns 0.009711, hold_slack_func_FF_ns 0.006507
    clocks       port_skew/func/SS/core_clk 0.037016 ns (at most 0.0588); slew/func/TT 49.452 ps (at most 60)
    electrical   slew/func/SS worst clkbuf_2_1_0_bank[5].directory.lk_clk/A 0.3133 ns (at most 0.32)
    ir           drop/VDD 1.4419 %, drop/VSS 2.1414 % (at most 3), at transaction_table.record_copy0.macro
    mutants      90 % (at least 85), 27 of 30 caught; control 100 %, 20 of 20
    size         53000 cells (at most 75000), buffers and ties aside; 50000 planned
    bench        16 of 16; sustained_lookups_per_bank_cycle 0.2363

The own checks after it passed: four-state reset, idle clock gates, scan through all 16 chains,
SLVT share 0.6%, every bank 7 cycles, and the abstract's 474 pins. The tree reports count 5,996
hold buffers and a mean register clock arrival of 359.7 ps at SS (234.7 to 507.8, the top in
bank 5).

After signoff-09 the ECO stage changed (2d7465e): a round now also splits buffered clock nets
that are over the slew limit on its own parasitics. rel-p's finished block has no clock net
among its slew violators (a session on 6_final.odb listed none). ``make handoff`` at 2d7465e
on rel-p's build folder (rel-p2) ran the ECO stage again from the finished block, in one timing
round of 28 minutes beside dir_slice8's ECO rounds, and gave the same bytes as rel-p in the
ECO database, the GDS, the netlist, both SDC files and the three Liberty views. signoff-09's
verdict and figures therefore hold for the block that 2d7465e builds.

rel-q, ``make handoff`` at 53343c1 on rel-p's build folder, ran the finishing stage and the ECO
stage again with the port-skew count after each extracted stage and the ECO rounds' moves of
late port registers (53343c1), beside dir_slice8's ECO rounds (rel8-e):

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - finishing, clock-pin slew at TT, port skew at SS and FF
     - 8
     - 244 s, 40 s, 75 s
     - 110 violations; port skew at SS worst -45.8 ps, at FF -29.9 ps against the mean of 13,394
       registers (flow's limit 49.8 ps), no port register over
   * - ECO round 1 (timing)
     - 12
     - 1,751 s, 42 s and 82 s for the counts
     - 41 cells to SLVT, 1 buffer to BUFx24; extracted: setup +22.7 ps at SS, hold +9.7 ps at
       SS and +6.8 ps at FF; port skew at SS worst -41.3 ps; 0 violations

Its ECO database's views equal rel-p's: handoff/MANIFEST (GDS and netlist digests) and every
committed text view came out the same (``make handoff-update`` changed no file).

signoff-10, ``make signoff`` on that build folder at 53343c1, with the workload run on the steady
mix (runs/bench-v1.rst), gave ``SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen,
antenna, levels, record`` and recorded 43 figures. The layout's figures are signoff-09's. What
the workload run changed:

::

    bench        16 of 16; sustained_lookups_per_bank_cycle 0.289, workload_part_rate_min 0.2878,
                 broadcast_round_share 0.0826, acks_needed_per_cycle 0.93 (part max 0.97)
    power        96.27 mW on the run test=workload at TT (signoff-09: 95.76 mW)
    ir           drop/VDD 1.444 %, drop/VSS 2.1453 % (at most 3), at transaction_table.record_copy0.macro
    gatesim      pass (668 s); mutants 27 of 30, control 20 of 20 (1,277 s); coverage 100 % lines,
                 99.412 % branches; faults 11 of 11

The own checks after it passed as in signoff-09.
