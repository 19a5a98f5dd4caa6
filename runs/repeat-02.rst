repeat-02: where the flow stops repeating
=========================================

Two questions were asked of the flow at commit 0d4663a (whose stage scripts equal b1da13d's):
does the routing stage repeat from one clock-tree database, and does a clean build repeat
full-04 stage by stage.

Routing, step by step
---------------------

Two copies of full-04's 4_cts.odb were routed side by side on this machine, each by
flow/route.tcl with a database written after every step and twelve threads as in the flow.
Every step gave the same bytes in both runs, and the last two equal full-04's own files:

.. list-table::
   :header-rows: 1

   * - step
     - SHA-256 (first 16 digits), both runs
     - full-04
   * - ``pin_access``
     - 28387f058a987100
     -
   * - ``global_route`` (database, guides)
     - ce48f438d71ff50b, b16917f9e93015ed
     -
   * - ``repair_design``
     - b6ef18e5adbe7ad3
     -
   * - ``repair_timing -setup``
     - e1e168a26e309fe5
     -
   * - ``repair_timing -hold`` (627 hold buffers)
     - 02bca802e8466e6c
     -
   * - ``detailed_placement``
     - 0ea5d8ce8fbebaf6
     -
   * - incremental global route (database, guides)
     - 3dbf6a103c52a9ad, fd870a7ef32ca8dc
     - equal (5_1_grt.odb, 5_1_route.guide)
   * - ``detailed_route`` (0 violations)
     - 914c26561271630a
     - equal (5_2_route.odb)

The two detailed routes shared the machine with two placements and took 33 minutes each. The
first ECO round had already repeated in the same way: eco-05 started from full-04's finished
block and wrote a 7_eco_1.odb (3a4348350878017b) and DEF equal to full-04's own.

Clean builds side by side
-------------------------

rel-a and rel-b were ``make signoff`` in two clean clones of 0d4663a, each with an empty build
folder, started together. Synthesis, floorplan, scan and power grid gave the same bytes in
both and in full-04. The placement did not:

.. list-table::
   :header-rows: 1

   * - file
     - rel-a
     - rel-b
     - full-04
   * - build/synth/dir_slice.v
     - ff5188ed8eec631d
     - same
     - same
   * - build/pnr/2_3_pdn.odb
     - 3c1cf91cb2c7b2f9
     - same
     - same
   * - build/pnr/scan_chains.txt
     - f620f92fa2df8d0a
     - same
     - same
   * - build/pnr/3_place.odb
     - c1a5bfc8043b90dc
     - 8114c1d2b56b59da
     - 2dc4d3bc8839ee51

The three placement logs part at one line::

    rel-a     [INFO DPL-0020] Mirrored 17973 instances
    full-04   [INFO DPL-0020] Mirrored 17974 instances

rel-b's log equals full-04's but for the run times, and the DEFs of rel-a and rel-b differ only in the orientation of five cells in bank 2. Every
cell stands at the same place in all three. mirror-01 traced the cause, and both builds were
stopped (rel-b in its routing stage, rel-a in finishing), since nothing after the placement
could repeat.
