place-d8-01, place-d8-02, rel-l, repeat-04 and cts-03: first placements of dir_slice8
=====================================================================================

What was run, what it gave, and what was not finished. The build folders of these runs
were lost when their machine was replaced; the figures below were read from their reports
and logs before that, and none of the databases is kept.

place-d8-01
-----------

``make BLOCK=dir_slice8 place`` at 4b1bd8d, from an empty build folder, on 8 threads:
synthesis as in runs/synth-02-dir_slice8.rst, then floorplan, scan, power grid and placement
(1,628 s for the placement stages, about 36 minutes from synthesis, 2.08 GB in the largest
process). At SS with ideal clocks, scan flops, clock gates, 5% OCV and 35 ps uncertainty:

* setup WNS -122.0 ps, TNS -11,824 ps, 283 violating endpoints: 10.4% of the 1.176 ns
  period, against the aim of about 5% before the clock tree;
* global route: no overflow (M3 at 32.6% at most).

The worst paths, read by family:

.. list-table::
   :header-rows: 1

   * - family
     - worst slack
     - endpoints
     - reading
   * - bank 3 and 4 lookup target to the register file's write word
     - -122.0 ps
     - 10
     - ABC folded the decode of the register file's bank field (the parity-injection arms)
       into each bank's parity logic; the merged OR5 was placed by the register file, so the
       path of an east bank crossed the die twice in one cycle. The same paths had +45 and
       +49 ps in dir_slice.
   * - a bank's invalidation queue to the result crossbar
     - -90.5 ps
     - 197
     - the eight-bank result crossbar's arbitration is deep. The record macros stood on the
       bank boundary at the die's centre line, the crossbar's cells settled at x 99.6 um
       (centre 117.2 um), and the east banks' queues missed it.
   * - a bank's invalidation queue to the transaction table
     - -71.8 ps
     - 67
     - the table's cells settled east (centroid x 173.9 um) while the record macros stood at
       the centre.

``scripts/bank_crossing.tcl`` on the placed database (worst SS setup path out of each bank's
response and invalidation queues to logic outside the bank, XR): bank 0 +9.0 ps, 1 -29.0, 2
-12.7, 3 -90.5, 4 -83.8, 5 -18.7, 6 +4.9, 7 -45.2. The farthest crossing was bank 7's path
into its request and completion queues (XQ): 238.6 um, +187.3 ps. For comparison, dir_slice's
placement at release 1.0.1 (rel-h's, equal in rel-k) had a worst setup of -70.7 ps at
this stage and its farthest crossing was bank 0 XR, 158.9 um, +15.8 ps.

place-d8-02 (not finished)
--------------------------

Two changes were tried together on the same commit's scripts, uncommitted:

1. synthesis keeps the nets ``*inject_arm`` (the register file's one-hot arms) so that ABC
   cannot fold the bank-field decode into the banks' parity logic. Synthesis of dir_slice8
   then gave 70,286 cells (70,181 before); of dir_slice, 56,024 (55,746 before) and 8,022.6
   um2 of cells.
2. the record macros take the inner bank boundary nearest the centre but never the centre
   line, which is left to the result crossbar (the western of two equal boundaries: between
   the first and second columns at four banks a row; dir_slice's boundaries, 68.5 and 136.9
   um, are unchanged).

The floorplan came out as intended, but global placement of dir_slice8 did not end: after
scan stitching its process ran on one thread for over eight hours of wall time with no
further output, and it was stopped. Whether the placer hung or looped on this floorplan
was not found, and neither change is committed. The next run should repeat the placement
alone, on an idle machine, and watch its log from the start.

ci-12, on the same machine afterwards at 33f876a (whose floorplan and synthesis are those of
4b1bd8d), placed dir_slice8 in 709 s and read the same worst slack as place-d8-01 (-122.00
ps), so the stall belongs to place-d8-02's changes or its run, not to the committed flow.

place-d8-03 and place-d8-04
---------------------------

Two trials of ``make BLOCK=dir_slice8 place`` side by side on f1aabf8's RTL and flow, each
with one change, on 4 threads each (the Makefile's thread count changed for the trial only, so
their databases are not the committed flow's).

place-d8-03 moved the record macros off the centre line (W23, now in flow/floorplan.tcl). Its
placement stages took 16 min 8 s from synthesis:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - TNS
     - worst family
   * - place-d8-01 (records at the centre line)
     - -122.0 ps
     - -11,824 ps
     - bank 3 and 4 lookup target to the write word, -122.0 ps
   * - place-d8-03 (records one boundary west)
     - -74.1 ps
     - -4,193 ps
     - bank 5's invalidation queue to the result crossbar, -74.1 ps; bank 3's lookup target
       to its write word, -70.1 ps

The lookup-target path of bank 3 still runs through the merged OR5 of the parity-injection
decode (W22): ``place4467`` (BUFx6f) drives 16.5 fF into ``_093224_`` (OR5x1) and the parity
XNORs follow, 1,187.8 ps of arrival against 1,117.7 ps required.

place-d8-04 kept the ``inject_arm`` nets in synthesis (70,286 cells) on the old floorplan. Its
placement log stopped after scan chain 14 of 16 with one thread busy, the stall that
place-d8-02 met. The cause was the scan stitch's loop for a chain ending on a synchronizer's
first stage: the register-clock chain ended on two of them, which it swapped for ever (W25,
fixed in flow/scan_stitch.tcl). The run was stopped after 19 minutes.

place-d8-05
-----------

``make BLOCK=dir_slice8 place`` on 8 threads at 8b9ac57's flow and RTL (W23's floorplan and
W25's scan stitch) with the ``inject_arm`` nets kept in synthesis (W22, committed after it),
70,286 cells. The placement stages ended normally, and the mirror stage's report at SS with
ideal clocks read::

    worst slack max -1.41
    tns max -3.30

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS
     - TNS
   * - place-d8-01
     - none (4b1bd8d)
     - -122.0 ps
     - -11,824 ps
   * - place-d8-03
     - W23 (4 threads)
     - -74.1 ps
     - -4,193 ps
   * - place-d8-05
     - W22, W23, W25
     - -1.4 ps
     - -3.3 ps

The RTL of this run predates the mend of the register port's core reset and of the parity
repair of exclusive entries, so the placement of the release build is its own run.

repeat-04
---------

``make place`` at 979f744 in a clean clone with an empty build folder, on a third machine of
the same kind (Debian 13): dir_slice's 3_place.odb has SHA-256 a91037917e078f3b..., equal to
rel-h's. The scripts changed by 4b1bd8d and 979f744 therefore leave dir_slice's placement as
signed off. rel-l, ``make build/pnr/9_eco.odb build/pnr/9_eco.gds`` and ``make -j3 handoff``
at 4b1bd8d on a copy of rel-k's build folder, redid synthesis, floorplan and GDS and gave
rel-k's netlist, floorplan database and GDS and every committed hand-off view again.

cts-03: a clock-tree fault found on the changed netlist
-------------------------------------------------------

dir_slice's clock-tree stage on the placement of change 1 above stopped with STA-2200 in the
macro-clock step: no hold path started at bank 1's east directory macro. The stage feeds each
macro's clock buffer from the branch net whose clock arrival comes nearest to a target, and
the candidate nets included the macro buffers' own output nets, which hang on the branch.
Bank 1's east buffer was fed from its own output (the candidates' list printed 172.38 ps for
that net against a target of 172.74), which closed a loop and left the macro unclocked. rel-h's
build never picked such a net, so it was not seen before. Fix (flow/cts.tcl): the macro
buffers' own nets are no candidates. The fix leaves every earlier result as it was, since a
run that picked such a net failed. The stage with the fix then completed on the changed
netlist (417 s, 8 threads): every macro was hung on its branch, but the macro bounds of banks
3, 4 and 5 were empty (earliest above latest), and bank 4's read data hold at SS read -9.7 ps
at the tree stage, so that netlist would need hold repair on a macro's read data. No routing
followed.

The same runs showed the tree stage's list of trunk nets to be redundant (doc/design_review.rst,
W14): with the list, the slew rounds split 25, 46 and 65 nets, and with the list removed, the
same 25, 46 and 65, since the split itself refuses the trunk's buffers. The list is removed.

runs/dir_slice8-floorplan.png is place-d8-01's floorplan (scripts/picture.tcl on its 2_1_floorplan.odb):
the record macros on the boundary at the centre line, as 4b1bd8d places them.

