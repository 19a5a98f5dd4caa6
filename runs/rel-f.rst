rel-f and rel-g: two clean builds of 01b9321
============================================

rel-f and rel-g are ``make signoff`` in two clean clones of commit 01b9321, each with ``build/``
a link to an empty folder of its own, started together on this machine (15 cores, 47 GB):

* rel-f from this shell's environment;
* rel-g from a reduced one, ``env -i`` with ``HOME`` an empty folder, ``PATH``, ``FLOW_HOME``,
  ``PDK_ROOT``, ``PYTHON_EXE`` and ``LANG``, in a clone at a longer path.

The two ran side by side, so their routing stages shared the machine. rel-g's first ECO round
was stopped for 23.5 minutes (16:34 to 16:57), and from 17:23 on rel-g ran at the lowest
priority (nice 19), so that rel-f, the build meant for the release, ran first. The threads are
fixed, so neither changes a result, only the times.

The two builds
--------------

These databases and files of the two builds were compared by SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - rel-f and rel-g (first 16 digits)
   * - build/synth/dir_slice.v
     - ff5188ed8eec631d, equal (as in every build since release 1.0)
   * - 2_3_pdn.odb
     - 3c1cf91cb2c7b2f9, equal (as in every build since release 1.0)
   * - 3_1_global.odb, 3_2_detail.odb, 3_place.odb
     - 1b0cfaa3a085702a, 86ead4f0e34b960d, a91037917e078f3b, equal
   * - scan_chains.txt
     - f620f92fa2df8d0a, equal
   * - 4_cts.odb
     - 34278f7c8de3a0bb, equal
   * - 5_1_grt.odb, 5_2_route.odb
     - 15bcd9fb834659f2, d4f2caf1e9f5dac6, equal
   * - 6_final.odb
     - 98c79e067a147a7e, equal
   * - 6_final.spef
     - equal but for the date in its header
   * - 7_eco_1.odb, its DEF and netlist (first ECO round)
     - ae8b347c3a184a46, d78ddef8e48dfcbd, 4932a2e7aac6e1e4, equal
   * - 7_eco_1.spef
     - equal but for the date in its header

The comparison ends there: rel-g's second ECO round was still running when this record was
written, and neither build reached its hand-off views or sign-off.

Stages of rel-f
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 75 s
     - 55,746 cells with the macros, as in full-04
   * - floorplan, scan, power grid
     - 8
     - 109 s
     - outline 205.362 x 246.780 um
   * - placement (three sessions)
     - 8
     - 816 s, 42 s, 102 s
     - 53% utilization, setup -70.74 ps at SS with ideal clocks (full-04: the same);
       2,926 free instance and 2,926 free net slots put in order
   * - clock tree
     - 8
     - 1,008 s
     - 4,874 hold buffers (full-04: 4,571), setup +0.2 ps and hold +14.7 / +12.6 ps (SS / FF)
       on estimates
   * - routing
     - 12
     - 5,451 s, beside rel-g's router
     - global route: setup -72.1 ps and hold -4.2 / -11.7 ps before repair; after repair
       (975 hold buffers, 9 setup cells) setup +25.2 ps, hold +15.0 / +15.0 ps; detailed
       route: 0 violations
   * - finishing
     - 8
     - 417 s
     - 22 violations on the flow's extraction: 1 hold, 3 slew, 18 clock slew
   * - ECO round 1
     - 12
     - 2,844 s, beside rel-g's round
     - 18 clock nets split, 11 slew buffers, 479 hold buffers; then setup -8.6 ps, hold
       -28.7 ps at SS (TNS -328 ps) and -11.7 ps at FF: 114 violations (2 setup, 101 hold,
       11 clock slew)
   * - ECO round 2
     - 12
     - 2,758 s, beside rel-g's round 1 at the lowest priority
     - 11 more clock nets split, 3 slew buffers, 208 hold buffers; then setup -0.9 ps, hold
       -21.5 ps at SS (TNS -1,258 ps) and -5.9 ps at FF: 196 violations (1 setup, 194 hold,
       1 clock slew)
   * - ECO round 3
     - 12
     - 2,779 s, beside rel-g's round 2 at the lowest priority
     - 1 clock net split, 147 hold buffers; then setup +4.9 ps, hold -17.8 ps at SS (TNS
       -697 ps) and -7.1 ps at FF: 105 hold violations. The stage stopped with "violations left
       after 3 rounds", and ``make signoff`` with it

``make signoff`` exited with status 2 after 4 h 33 min 44 s of wall time; its largest process
held 17,832,312 kB (``/usr/bin/time -v``).

The last round's report (build/pnr/7_eco_3_timing.rpt), its first lines and its last::

    Before ECO SS: setup WNS -0.9 ps TNS -0.9 ps, hold WNS -21.5 ps TNS -1257.5 ps
    Before ECO FF: setup WNS 217.1 ps TNS 0.0 ps, hold WNS -5.9 ps TNS -40.2 ps
    After ECO SS: setup WNS 4.9 ps TNS 0.0 ps, hold WNS -17.8 ps TNS -696.9 ps
    After ECO FF: setup WNS 217.3 ps TNS 0.0 ps, hold WNS -7.1 ps TNS -33.7 ps
    ...
    Violations left: setup 0 hold 105 slew 0 capacitance 0 clock_slew 0 routing 0

The finished block before the ECO stage (build/pnr/6_final.png, the flow's own picture):

.. image:: rel-f-finished.png
   :width: 60%

What the rounds show
--------------------

The ECO rounds moved away from closure: 22 violations after finishing, 114 after the first
round, 196 after the second. Each round splits the clock nets that are over 60 ps of slew at SS
and repairs hold on the flow's estimate, and once routed the new splits cost hold at SS again,
as in full-04's second round (doc/design_review.rst, W7). full-04's third round ended clean;
rel-f's left 105 hold violations, so the ECO stage failed and the build ended there, without
views or sign-off. The flow at 01b9321 does not close this block.

Release 1.0.1 was to be made from this build. It was not, since the ECO stage failed. rel-g,
the same block, was in its second ECO round when the session ended and was stopped there.
