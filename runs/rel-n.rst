rel-n: dir_slice built with the two mends
=========================================

rel-n is ``make handoff`` in a checkout of 3d6f3e9, with ``build/`` a link to an
empty folder, on this machine (15 cores, 47 GB), beside dir_slice8's build (rel8-b) from
placement to its ECO stage. Its stage inputs are those of every later commit up to the
release: the commits after 3d6f3e9 change the bench, the sign-off configuration, the
documents and the committed views, none of them an input of a flow stage. The RTL differs
from release 1.0.1's by the register port's core reset flag (f6e1c49) and the repair of an
exclusive entry (86510bc, 05f67f3), and synthesis keeps the ``inject_arm`` nets (0b0797b).
The flow is release 1.0.1's with the floorplan, scan and tree changes of W14, W23, W24 and
W25 (doc/design_review.rst).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 42 s
     - 55,978 cells with the macros, 24,994 um2 with the macros' Liberty areas
   * - floorplan, scan, power grid
     - 8
     - 69 s
     - outline 205.362 x 246.780 um, 9,006 um2 of cells, 52.1% utilization
   * - placement (three sessions)
     - 8
     - 382 s, 21 s, 49 s
     - setup -16.1 ps at SS with ideal clocks, TNS -105 ps
   * - clock tree
     - 8
     - 460 s
     - 5,855 hold buffers
   * - routing
     - 12
     - 1,933 s, beside rel8-b's tree and routing
     - global route: overflow 0; before repair setup -49.6 ps and hold -9.4 ps at SS, after
       repair (493 hold buffers) setup +25.0 ps, hold +15.0 ps at SS and +10.7 ps at FF;
       detailed route: 0 violations
   * - finishing, clock-pin slew at TT
     - 8
     - 254 s, 47 s
     - extracted: setup +6.6 ps, hold -7.0 ps at SS and -14.3 ps at FF, 43 slew pins; 13,488
       register clock pins at TT, worst 53.1 ps. 44 violations
   * - ECO round 1
     - 12
     - 1,566 s beside rel8-b's routing, 38 s for the clock-pin slew
     - 21 slew buffers in 16 nets and 4 resizes, 7 hold buffers; detailed route 0 violations;
       extracted: setup +22.8 ps, hold +8.9 ps at SS and +6.9 ps at FF, clock-pin slew at TT
       worst 52.8 ps. 0 violations, so the stage ended after one round
   * - GDS, hand-off views
     - 1
     - 14 s; 29 s (GDS, netlist, SPEF, LEF), 5 s (bank note), 101 s and 99 s (SDC), Liberty a
       corner at a time
     - the LEF abstract, pin order and bank note equal release 1.0.1's; the Liberty views, SDC
       files and manifest differ and were committed at ae069f7

signoff-08 is ``make signoff SIGNOFF_JOBS=8`` on rel-n's build folder at ae069f7, the commit that
adds rel-n's views. Every stage was up to date but the bench's latency run, whose testbench had
changed since 3d6f3e9. Sign-off passed with ``--record``::

    SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, levels, record

It took about 35 minutes beside rel8-b's ECO rounds, and the own checks and reports about five
more. The recorded figures went to runs/signoff.csv. Among them: setup +22.8 ps at SS, hold
+6.9 ps at FF, port register skew 36.3 ps at SS, clock-pin slew 52.8 ps at TT, IR drop 2.15% on
VSS, 95.0 mW on the workload window, 55,964 synthesized cells, mutants 27 of 30 and 20 of 20,
faults 11 of 11, and 0.2849 sustained lookups per bank and cycle. The crossings check passed 8
of 8 entries, among them the register port's core reset flag (``core_rst_n`` into
``register_port.core_reset_flag_reg``, recovery +1.136 ns at SS).

checks-n ran ``make check-faults tree-reports-fault`` and ``make check-floorplan`` on the same
build: every own check failed on its bad input as it must (2 min 30 s, exit 0), and the
floorplan check passed on the placed block.

release-05 is ``signoff run signoff/dir_slice.toml -j 8 --release`` at 400d773, release 1.1's
commit, on rel-n's build folder::

    SIGNOFF PASS dir_slice: 31 passed; not applicable: frozen, antenna, levels

It took 21 min 52 s. rebuilt found the 9 committed views equal to rel-n's, record found the 38
recorded figures within 2%, and faults caught 11 of 11.
