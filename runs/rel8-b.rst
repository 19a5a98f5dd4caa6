rel8-b: the first routed build of dir_slice8
============================================

rel8-b is ``make BLOCK=dir_slice8 handoff`` in a checkout of 3d6f3e9 with an empty build
folder, started a minute after dir_slice's rel-n on the same 15-core machine, so that the two
shared it from placement to rel-n's ECO round. dir_slice8 is dir_slice's RTL with eight banks,
so it carries the same two mends. Its floorplan keeps the record macros off the centre line
(W23), its synthesis keeps the ``inject_arm`` nets (W22), and its scan chains end on no
synchronizer stage (W25).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 49 s
     - 70,117 cells with the macros, 32,537 um2 with the macros' Liberty areas
   * - floorplan, scan, power grid
     - 8
     - 81 s
     - outline 234.468 x 281.340 um, 11,295 um2 of cells, 52.0% utilization
   * - placement (three sessions)
     - 8
     - 579 s, 28 s, 52 s
     - setup +8.1 ps at SS with ideal clocks
   * - clock tree
     - 8
     - 822 s
     - 7,686 hold buffers
   * - routing
     - 12
     - 2,788 s, beside rel-n's routing and ECO round
     - global route: overflow 0; before repair setup -32.5 ps and hold -2.3 ps at SS, after
       repair (42 slew buffers, 640 hold buffers) setup +25.0 ps, hold +15.0 ps at SS and FF;
       detailed route: 0 violations
   * - finishing, clock-pin slew at TT
     - 8
     - 346 s, 54 s
     - extracted: setup +10.8 ps, hold +3.2 ps at SS and -1.5 ps at FF, 6 slew pins; 16,924
       register clock pins at TT, worst 66.3 ps, 3 nets over the flow's 57 ps. 10 violations
   * - ECO round 1, a round of clock splits
     - 12
     - 1,788 s, 52 s for the clock-pin slew
     - 3 clock nets split, 18 slew buffers in 14 nets and 4 resizes; extracted: setup +6.4 ps,
       hold +4.1 ps at SS and -0.5 ps at FF; clock-pin slew worst 46.8 ps. 1 violation
   * - ECO round 2, a timing round
     - 12
     - 1,533 s, 46 s for the clock-pin slew
     - 6 slew buffers in 4 nets, 32 hold buffers; extracted: setup +11.2 ps, hold +6.4 ps at SS
       and +7.5 ps at FF; clock-pin slew worst 47.4 ps. 0 violations
