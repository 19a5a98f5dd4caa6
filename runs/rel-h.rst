rel-h and rel-i: release 1.0.1's build and its repeat
=====================================================

rel-h is ``make signoff`` in a clean clone of commit 906d77f with ``build/`` a link to an
empty folder of its own, from this shell's environment, on this machine (15 cores, 47 GB). rel-i
is the same in a second clean clone of 906d77f, from a reduced environment (``env -i`` with
``HOME`` an empty folder, ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``LANG``, in a
clone at a longer path), started 45 minutes after rel-h. From placement on the two shared the
machine, so their times are longer than alone; the threads are fixed, so the results are not.

Stages of rel-h
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 73 s
     - 55,746 cells with the macros, as in every build since release 1.0
   * - floorplan, scan, power grid
     - 8
     - 121 s
     - outline 205.362 x 246.780 um
   * - placement (three sessions)
     - 8
     - 923 s, 48 s, 107 s
     - setup -70.74 ps at SS with ideal clocks
   * - clock tree
     - 8
     - 1,137 s
     - 4,874 hold buffers
   * - routing
     - 12
     - 3,862 s, beside rel-i's placement, tree and routing
     - global route: overflow 0; after repair 975 hold buffers, setup +25.2 ps, hold +15.0 ps at
       SS and FF; detailed route: 0 violations
   * - finishing, clock-pin slew at TT
     - 8
     - 367 s, 67 s
     - extracted: setup +3.6 ps, hold -3.1 ps at SS and -9.6 ps at FF, 3 slew pins; 13,485
       register clock pins at TT, worst 56.2 ps, none over the flow's 57 ps. 4 violations
   * - ECO round 1, a timing round
     - 12
     - 3,384 s beside rel-i's ECO round, and 56 s for the clock-pin slew
     - 11 slew buffers in 7 nets and 1 resize, 1 setup resize, 14 hold buffers for 9
       endpoints; detailed route 0 violations; extracted: setup +20.3 ps, hold +15.9 ps at SS
       and +8.2 ps at FF, no slew, capacitance or routing violation, clock-pin slew at TT worst
       56.3 ps. 0 violations, so the stage ended after one round
   * - GDS, hand-off views
     - 1 to 3
     - 23 s; 36 s (GDS, netlist, SPEF, LEF), 6 s (bank note), 135 s and 166 s (SDC), 68 to 73
       s a Liberty corner
     - 
   * - sign-off, first run, at 906d77f
     - 12 jobs
     - about 43 minutes, beside rel-i's ECO round
     - ``SIGNOFF FAIL dir_slice (not signed off): 29 passed; failed: rebuilt``, against release
       1.0's committed views (below); runs/signoff.csv put back as it was

rel-h's databases equal rel-f's byte for byte up to the finished block: 3_place.odb
(a91037917e078f3b), 4_cts.odb (34278f7c8de3a0bb), 5_2_route.odb (d4f2caf1e9f5dac6) and
6_final.odb (98c79e067a147a7e). Its ECO round gave the same database and DEF as eco-06's trial
of the same stage on rel-f's finished block (7_eco_1.odb f0022ff75e12d351, DEF
4bebefb02084bb1b).

The first ``make signoff`` was stopped by hand during its own checks, once the sign-off had
failed rebuilt as it should and put runs/signoff.csv back: 3 h 37 min 4 s of wall time to that
point, 17,447,848 kB resident in the largest process (the ECO router). Its four-state run and
Vt mix had passed. The build folder holds 2.9 GB.

The rebuilt check against release 1.0's views
---------------------------------------------

The first sign-off compared rel-h's views with the committed ones of release 1.0 (full-04).
The LEF, the pin order and the bank note were equal. These differed::

  fail handoff/dir_slice_func.sdc: differs from build/handoff/dir_slice_func.sdc
  fail handoff/dir_slice_shift.sdc: differs from build/handoff/dir_slice_shift.sdc
  fail handoff/dir_slice_FF.lib: 981 entries differ from build/handoff/dir_slice_FF.lib
  fail handoff/dir_slice_SS.lib: 1202 entries differ from build/handoff/dir_slice_SS.lib
  fail handoff/dir_slice_TT.lib: 958 entries differ from build/handoff/dir_slice_TT.lib
  fail handoff/MANIFEST: differs from build/handoff/MANIFEST

The setup constraint of ``ack0_valid`` at SS reads 195.4 ps in release 1.0's view and 191.0 ps
in rel-h's. rel-h's views were then committed with ``make handoff-update`` (cd1d94e), and a
second ``make signoff`` in rel-h's clone at that commit found every stage up to date and ran
sign-off again (signoff-07, below).

signoff-07
----------

``make signoff`` in rel-h's clone at cd1d94e: ``make -j3 handoff`` found nothing to do, sign-off
ran with ``--record`` (about 35 minutes, beside rel-i's views and sign-off), then the own checks
and the reports. 47 min 1 s, exit 0, 12,977,940 kB in the largest process. ::

  SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, levels, record

rebuilt passed 9 of 9 views. The figures, from its report (run folder build/signoff):

* setup: func +20.3 ps at SS (``result_crossbar.enabled_lowest[2]_reg`` to ``link0_flit``),
  +183.4 ps at TT, +219.1 ps at FF; shift +489.1 ps at SS
* hold: +15.9 ps at SS and +15.3 ps at TT (``bank[5].directory.lk_op[37]_reg`` to
  ``dc_txn``), +8.5 ps at FF (``req0_valid`` to ``ingress0.in_valid_reg``), both modes
* port register skew of core_clk in func: 32.0 ps at SS, 22.6 ps at TT, 17.3 ps at FF (323 port
  registers, at most 58.8 ps)
* clock-pin slew at TT: 56.3 ps at ``bank[5].directory.completion_queue.g_entry[0].stored[29]_reg``,
  0 of 13,471 pins over 60 ps
* cell slew worst 273.7 ps, capacitance worst 15.3 fF, none over
* 55,732 cells synthesized, 50,387 logic cells, 13,471 registers; 62,287 placed cells; cell
  area 9,988.8 um2; 54.5% utilization; wire 577,947 um on M2 to M7, 692,549 vias
* IR drop VDD 1.44% (10.1 mV), VSS 2.15% (15.0 mV), both at ``transaction_table.record_copy0``
* DRC 0 violations (74,202 markers in the 17 rules that stock blocks break too), LVS 7 of 7,
  routing 0 opens and shorts
* power 94.9 mW on the workload window, 77.9 mW of it in the 14 macros
* bench 0.2788 lookups per bank and cycle, idle latency 7 cycles in every bank; coverage 100%
  of lines and 99.7% of branches; mutants 28 of 30 and 20 of 20; faults 9 of 9

Flow figures of the same block (``make report``, flow extraction): setup +20.3 ps at SS, hold
+15.9 ps at SS and +8.2 ps at FF. Own checks: four-state, clock gating (0 of 151 gates toggled
idle), scan through 16 chains, Vt mix (SLVT 0.5%), latency per bank (7 cycles in every bank),
abstract (474 pins), all pass.

Hold buffers and clock latency of the signed-off block (``make tree-reports`` on 9_eco.odb)::

  Hold buffers in build/pnr/9_eco.odb: 5863 in 4835 trees
  Mean register clock arrival: 359.3 ps (SS), 219.6 ps (FF)

  class                           buffers  share   trees    skew FF     FF 90%     FF max    skew SS
  scan hop, across clock gates        237   4.0%     210        6.0       17.8       80.7        9.6
  scan hop, one clock gate           2169  37.0%    2146        0.7        2.7       28.1        0.9
  functional, flop to flop           2580  44.0%    2023       78.4      133.3      143.8      132.5
  macro inputs                        131   2.2%      70       37.5       66.7      128.5       60.5
  ports                               743  12.7%     383      -33.2        2.4       24.2      -60.5
  reset and test controls               3   0.1%       3        1.3        0.6        3.3        3.8


rel-i against rel-h
-------------------

These files of the two builds were compared by SHA-256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - file
     - rel-h and rel-i
   * - synthesized netlist
     - ff5188ed8eec631d, equal
   * - 3_place.odb
     - a91037917e078f3b, equal
   * - 4_cts.odb
     - 34278f7c8de3a0bb, equal
   * - 5_2_route.odb
     - d4f2caf1e9f5dac6, equal
   * - 6_final.odb
     - 98c79e067a147a7e, equal
   * - 7_eco_1.odb and its DEF
     - f0022ff75e12d351 and 4bebefb02084bb1b, equal
   * - 9_eco.gds and netlist
     - a5aa7ca0c5aabb5c and a2607385e3d714e4, equal
   * - hand-off views
     - the eleven files other than the SPEF equal; the SPEFs differ only in their ``*DATE`` line

rel-i's clone was moved from 906d77f to cd1d94e while it was routing; cd1d94e adds only rel-h's
committed views and records, none of them an input of a flow stage. Its ``make signoff`` there
compared its own views with rel-h's committed ones: ``PASS rebuilt 9 of 9 items passed``.


The layout picture of the signed-off block is runs/rel-h-routed.png (``make report``).

Release runs
------------

release-02: ``signoff run signoff/dir_slice.toml -j 12 --release --out build/release`` at
1656efd on rel-h's build folder, after ``make -q build/pnr/9_eco.odb build/pnr/9_eco.gds
build/pnr/9_eco.def handoff build/synth/dir_slice.v`` had found nothing to rebuild (exit 0, and
again after the run)::

  SIGNOFF PASS dir_slice: 31 passed; not applicable: frozen, antenna, levels

rebuilt 9 of 9 views equal, record 37 of 37 figures within 2% of runs/signoff.csv, faults 9 of
9; 30 min 22 s, 13,022,944 kB in the largest process. After it, ``make check-faults
tree-reports-fault`` on rel-h's block saw every own check fail on its bad input, as it should
(11 min 43 s, exit 0).

release-03, the same command at 1656efd on rel-i's build folder, was running when the machine
was shut down. It left no result, and the build folders of rel-h and rel-i went with the
machine. The builds on the next machine, rel-j and rel-k, and the release run there
(release-04) are in runs/rel-j.rst.

