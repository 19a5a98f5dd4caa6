eco-trials: routing only the nets that an ECO round touches
============================================================

The ECO stage removes every signal wire and routes the whole block again, about 35 minutes a
round, and moves every net's parasitics. These trials tried to route only the nets of added,
resized or moved cells and keep every other wire. Each ran on a copy of full-03's finished
block (6_final.odb) with the flow's own repair, on eight threads, one router at a time.

Cause of the eco-01 crash
-------------------------

eco-01 extracted parasitics in the same session before repair. Extraction rewrites the wires of
the database: on 6_final.odb the wire data fell from 7,111,938 bytes (3,174,653 entries) to
3,236,204 bytes (589,414 entries) in a session that did only ``read_db`` and the extraction. A
router that keeps wires then takes each of them as broken. The ECO rounds now read the SPEF
that the stage before wrote instead of extracting again.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - setup
     - result
   * - 1
     - extraction in the session, guides only on the touched nets (7,552 guides)
     - 2,246,655 violations after the first iteration, 9,678 nets with unvisited pins, then a
       segmentation fault after 21 min at 19.0 GB, as in eco-01
   * - 2
     - parasitics read from 6_final.spef, guides only on the touched nets
     - 1,807 violations after the first iteration (18,155 in a full re-route), then 48, 28, 26,
       and 26 M2 shorts through iteration 11; stopped by hand at about 25 min
   * - 3
     - as trial 2, guides saved and read back, a second pass on the nets in violation
     - see below; stopped by hand at 42 min 55 s (peak 16.7 GB)

In trial 3 the repair split 10 of 16 slow clock nets and added 13 slew buffers, one resize and
381 hold buffers: 415 cells and 808 nets to route again. Before repair, setup was -1.0 ps at
SS and hold -11.3 ps at FF. The first pass (about 21 minutes, 6 of them pin access) brought 1,669
violations down to 23 shorts on M2, each between a new hold-buffer net and a kept neighbour. A
second pass on the 46 nets of those shorts (about 18 minutes) went from 224 violations back to
the same 23 shorts between the same pairs. A third pass was stopped, so no database and no slack
after the ECO exist for this method.

Conclusion
----------

``detailed_route`` in this OpenROAD build has no incremental mode: it routes every net that has
a guide on top of the wires that are there, and repeats pin access and a sweep of the whole block
at each call. Two passes took 39 minutes and left 23 shorts, against about 35 minutes and no
violation for a full re-route round in full-03. The ECO stage therefore keeps the full re-route,
and the number of rounds follows the violations left (flow/route.mk). DRT-1231 did not occur in
any trial. Why the same 23 shorts return after both of their nets are routed again was not found,
and a small reproduction case was not built.
