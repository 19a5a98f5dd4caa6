repeat-01: one commit built twice side by side
==============================================

Two clean clones of commit 1e2d4d2, each with an empty build folder of its own, ran
``make place`` at the same time, with the thread counts that the Makefile now fixes (eight
threads for every OpenROAD stage). Every database that the two builds wrote is identical, byte
for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits), both builds
   * - build/synth/dir_slice.v
     - ff5188ed8eec631d
   * - build/pnr/2_1_floorplan.odb
     - 9847f60865da44c2
   * - build/pnr/2_2_scan.odb
     - a20f2d577dd718a5
   * - build/pnr/2_3_pdn.odb
     - 3c1cf91cb2c7b2f9
   * - build/pnr/3_place.odb
     - c1a5bfc8043b90dc
   * - build/pnr/scan_chains.txt
     - f620f92fa2df8d0a

Placement took 1,020 s and 1,046 s, longer than on its own, because the two runs shared the
machine with other work. The stages after placement (tree, routing, ECO) were not built twice.
