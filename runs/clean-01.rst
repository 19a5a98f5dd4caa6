clean-01: a clean build of release 1.0 on a second machine
===========================================================

clean-01 followed the README's Build and sign-off section as a new user would: a fresh clone
of commit ff17950, ``build/`` a link to an empty folder, and ``make signoff``, on a second
machine of the same kind as this one (15 cores, 47 GB). Its build folder and logs are not on
this machine, so the figures below are the ones that the run reported.

What failed
-----------

``make signoff`` ran sign-off before ``make handoff``. The rebuilt check then found no
build/handoff/ and failed::

    SIGNOFF FAIL ... 29 passed; failed: rebuilt
    there is no file build/handoff/*.lef
    make signoff: 6399 s, exit 2

Make stopped there, so the hand-off views, the own checks and the reports were never made, and
``--record`` had rewritten runs/signoff.csv from the failed run. ``make -j3 handoff`` on the
same build folder afterwards gave views that differ from the committed ones, and
``signoff run signoff/dir_slice.toml --release`` then failed rebuilt only (30 passed; record
passed with 37 of 37 figures within 2%).

The build against full-04
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - full-04 (this machine)
     - clean-01 (second machine)
   * - synthesis
     - 55,746 cells
     - same
   * - placement, setup at SS
     - -70.74 ps
     - -70.74 ps
   * - clock tree: hold buffers, setup, hold SS / FF
     - 4,571, +0.1, +14.9 / +14.6 ps
     - 4,570, +0.1, +14.9 / +14.6 ps
   * - global route after repair: hold buffers, setup, hold SS / FF
     - 627, +24.3, +14.7 / +13.1 ps
     - 651, +24.7, +13.6 / +10.2 ps
   * - finishing: violations on the flow's extraction
     - 25
     - 14 (2 hold at FF, worst -2.7 ps, 6 slew, 6 clock slew)
   * - ECO rounds
     - 3
     - 1
   * - sign-off: setup, hold (worst of the corners)
     - +9.9 ps, +7.4 ps
     - +13.9 ps, +7.8 ps
   * - power, wire length, cell area
     - 94.8 mW, 578,857 um, 9,947.1 um2
     - 94.7 mW, 577,417 um, 9,927.7 um2
   * - time of ``make signoff``
     - 3 h 11 min
     - 1 h 47 min to the end of sign-off

The clock tree already differs by one hold buffer, so the two builds parted at the tree stage
or before it. The run compared figures, not the bytes of the databases.

Hand-off views
--------------

The LEF, the pin order and the bank note equal the committed ones. Both SDC files differ,
because the register that the port budgets name as ``-reference_pin`` for the mean clock
arrival changes with the tree: ``bank[3].directory.rd_op[38]_reg`` in full-04 and
``bank[1].directory.rd_op[20]_reg`` in clean-01. The three Liberty views differ in 1,094 to
1,203 entries each (at SS, the setup constraint of ``ack0_valid`` is 195.4 ps in full-04 and
184.7 ps in clean-01). The MANIFEST differs in both digests, the GDS and the netlist.

What followed
-------------

``make signoff`` now builds the views first and restores runs/signoff.csv when sign-off fails
(commit 0d4663a). Whether the flow repeats on one machine was measured in repeat-02, and the
views' dependence on the build is written in doc/handoff.rst.
