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

signoff-d8-01 is ``make BLOCK=dir_slice8 signoff SIGNOFF_JOBS=8`` on rel8-b's build folder at
1e7df48, the commit that adds its views. It failed two checks, so runs/signoff.csv was put
back::

    SIGNOFF FAIL dir_slice8 (not signed off): 28 passed; failed: mutants, faults; not applicable: frozen, antenna, levels, record
      fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
      fail r3_count_from_live_mask: no item of bench:run/test=directed went from pass to fail

The mutants are drawn from dir_slice8's own netlist, so the draw differs from dir_slice's, and
eight of its mutants survive the bench. The mask-write trials of the directed run catch R3's
fault at six banks but not at eight. The other checks passed: setup +11.2 ps at SS, +164.4 ps
at TT, +212.3 ps at FF; hold +6.4 ps at SS, +19.0 ps at TT, +7.5 ps at FF; port register skew
37.1 ps at SS; clock-pin slew 47.4 ps at TT; IR drop 1.59% on VDD and 1.71% on VSS; 70,099
synthesized cells (63,383 counted against 50,000 planned, at most 75,000); 65,965.2 um2, the
fixed outline, at 54.4%; 119.4 mW on the workload window, 99.8 mW of it in the 18 macros; 0.2305
sustained lookups per bank and cycle; crossings 8 of 8; DRC, LVS and routing clean.

signoff-d8-02 is the same ``make BLOCK=dir_slice8 signoff`` at 6b3f248, whose bench adds the
tests of runs/mut8.rst and the mask-write trials on both links (1dde210). Every flow stage was
up to date. It passed with ``--record``::

    SIGNOFF PASS dir_slice8: 30 passed; not applicable: frozen, antenna, levels, record

Mutants 27 of 30 and 18 of 20, faults 11 of 11, and the other figures as in signoff-d8-01. The
own checks and reports then passed (Vt mix 0.3% SLVT, scan, latency note, abstract).
