mirror-01: why the placement did not repeat
===========================================

The placement stage of 0d4663a ran tie cells, global placement, scan stitching,
``buffer_ports``, ``repair_design``, ``detailed_placement`` and ``optimize_mirroring`` in one
session. rel-a, rel-b and full-04 placed every cell at the same spot but mirrored others
(repeat-02).

Mirroring alone
---------------

Each of the three placed databases was read in a new session, every cell was set back to its
row's orientation, and ``optimize_mirroring`` ran again on eight threads:

.. list-table::
   :header-rows: 1

   * - database read
     - runs
     - mirrored
     - result (SHA-256, first 16 digits)
   * - full-04's 3_place.odb, address randomization on
     - 4
     - 17,973 in each
     - c1a5bfc8043b90dc in each
   * - full-04's 3_place.odb, address randomization off (``setarch -R``)
     - 3
     - 17,973 in each
     - c1a5bfc8043b90dc in each
   * - rel-a's 3_place.odb
     - 1
     - 17,973
     - c1a5bfc8043b90dc
   * - rel-b's 3_place.odb
     - 3
     - 17,973 in each
     - 31450d393604449b in each

So the mirroring repeats for a given database, but rel-b's database leads it elsewhere than
rel-a's. With every cell set back to its row's orientation, the DEFs written from rel-a and
rel-b are equal while the databases still differ in 630 bytes.

The hidden difference
---------------------

A listing of every net with its pins and of every instance with its object number, in the
database's own order, shows it. The input buffers of ``ack0_flit`` that ``buffer_ports`` made
carry the same names on the same ports in both builds, but were created in another order:

::

    rel-a  INST input6072 42076        rel-b  INST input6069 42076
    rel-a  INST input6080 42077        rel-b  INST input6077 42077
    rel-a  INST input6071 42078        rel-b  INST input6068 42078

and their nets stand in another order in the net list. Nothing else differs. The tools walk
instances and nets in that order, so ``optimize_mirroring`` broke a tie the other way in five
cells, and every stage after it followed.

Why the order changes
---------------------

After global placement the database holds 62,142 instances with object numbers up to 65,084,
and 55,782 nets numbered up to 58,724. ``global_placement -timing_driven`` repairs the netlist
twice on its way (``GPL-0109 ... gcells created: 2915, deleted: 5655``), and the buffers it
removes leave free slots. Every object made later takes a free slot first: after
``buffer_ports`` and ``repair_design`` the database has 62,649 instances and still no number
above 65,084. Two runs of the placer free the slots in another order, so the same new buffers
get other numbers. The placer's repair is inside ``global_placement`` and is not ours to
order.

Fix and what it gained
----------------------

Commit 4e1137b, with 424275c, splits the placement into three sessions: tie cells, global
placement and scan stitching (3_1_global.odb); port buffers, repair and detailed placement
(3_2_detail.odb); and mirroring with the reports (3_place.odb). rel-b2 and rel-c2 are two clean
builds of 424275c side by side:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - DEF
     - instance and net order
   * - 3_1_global.odb
     - 63 bytes differ
     - equal
     - equal
   * - 3_2_detail.odb, 3_place.odb
     - 630 bytes differ
     - equal
     - ten ``ack0_flit`` input buffers numbered otherwise
   * - 4_cts.odb (4,570 hold buffers in both)
     - differ
     - equal
     - the same ten buffers

So the mirroring now repeats, and the two blocks are the same cell for cell, in place and orientation,
through the clock tree, while the free-slot order that global placement leaves still numbers
ten buffers otherwise. ``buffer_ports`` alone, run six times on rel-b2's 3_1_global.odb (three
of them with address randomization off), gave the same database each time, and once on
rel-c2's another one.

Both builds went on through the routing stage's global route and repair, where they gave the
same figures: 651 hold buffers, setup +24.7 ps and hold +13.6 / +10.2 ps (SS / FF) on estimates,
the figures of clean-01. Both ended in detailed routing when their machine was shut down, so
no routed database of rel-b2 or rel-c2 exists. repeat-03 took the question further.
