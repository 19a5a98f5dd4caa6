repeat-03: what global placement's free slots follow
=====================================================

mirror-01 found that ``global_placement -timing_driven`` leaves the objects that its own repair
freed in an order that differed between two builds, so that later objects got other numbers.
repeat-03 asked what that order follows. Each run below wrote 3_1_global.odb from the same
2_3_pdn.odb (SHA-256 3c1cf91cb2c7b2f9, the same in every build of this machine and the last),
with flow/place.tcl of 424275c on eight threads. Runs in a pair ran side by side.

.. list-table::
   :header-rows: 1

   * - run
     - how
     - address randomization
     - 3_1_global.odb (SHA-256, first 16 digits)
   * - gp-1, gp-2
     - ``make signoff`` in two clean clones of 424275c, stopped in the clock tree stage
     - on
     - 08e08870771be663 in both
   * - gp-3, gp-4
     - the stage's command by hand, outside make, at nice 5, with ``PNR_DIR`` a folder of its own
     - off (``setarch -R``)
     - c6155a786ee42e17 in both
   * - rel-d, rel-e
     - ``make signoff`` in two clean clones of 10e7cdd, stopped in the routing stage once the
       fix below was found
     - off
     - 08e08870771be663 in both
   * - gp-5
     - ``make build/pnr/3_1_global.odb`` in a clone at a longer path, from rel-d's earlier stages
     - off
     - 08e08870771be663
   * - gp-6
     - as gp-3, at normal priority, from the clone of gp-5
     - off
     - c6155a786ee42e17

gp-3 and gp-4 wrote equal logs. The DEF written from gp-3's database equals the one written
from rel-d's, and the two databases differ in 45 bytes: the placement is the same, the hidden
order is another. In the same way, rel-b2 and rel-c2 of mirror-01 (424275c, on the machine
before this one, both under make with address randomization on) differed from each other in 63
bytes with equal DEFs.

What the runs show:

* Address randomization made no difference: gp-1 and gp-2 with it, rel-d, rel-e and gp-5
  without it, all gave one database. 10e7cdd, which had turned it off for every OpenROAD
  session, was reverted (265aa84).
* The priority and the folder's path made no difference (gp-3 against gp-6, rel-d against
  gp-5).
* The environment did. The sessions that make started hold ``MAKEFLAGS``, ``MAKELEVEL``,
  ``MFLAGS``, ``NETLIST``, ``TMPDIR`` and ``PNR_DIR=build/pnr``; the sessions started by hand held
  none of the first five and another ``PNR_DIR``. flow/place.tcl reads none of them but
  ``PNR_DIR``, as a path. The likely reading is that the order follows the session's memory
  layout, which the environment's size shifts; that was not traced inside the tool.
* One environment is not enough either: rel-b2 and rel-c2 differed with the same environment,
  on the other machine.

rel-d and rel-e also gave equal 3_2_detail.odb (64ff412e01d2a7c3), 3_place.odb
(ca3b56950d3efffe, both as in gp-1) and 4_cts.odb (516df1737b52f57f, 4,570 hold buffers).

So the placer's repair is the tool step that does not repeat from its inputs alone. Its
placement repeats; the order of its free slots does not, and the objects that the next stages
make take those slots.

The fix
-------

Put the free slots into one order before anything else is made. In a scratch session on the
3_1_global.odb of gp-3 and of rel-d (written after scan stitching, where the flow now does it
before), a dummy instance was made until one landed above the highest
instance number (2,942 free slots), and a dummy net in the same way (2,942); then every dummy
was destroyed, the highest number first, so that the lowest slot is reused first. The two
databases then still differed in 94 bytes, but ``place_repair.tcl`` on each gave the same
number to every instance, net and pin (a listing of 62,649 instances, 56,289 nets and 340,460
pins by number: no line differs). Without that step, the same two databases gave the 16 input
buffers of ``ack0_flit`` and their nets other numbers (32 lines differ, and 1,036 bytes of
3_2_detail.odb). What the last 94 bytes hold was not found; they change no number.

Commit 01b9321 puts the step into flow/place.tcl (``order_free_slots``), between global
placement and scan stitching, whose scan nets would otherwise take the free net slots. rel-f and
rel-g (rel-f.rst) are two clean builds of it, from two environments.
