Runs
====

Each run that decided something has a short record beside this table. Timing is setup at
SS with ideal clocks and placement parasitics until a clock tree exists. Hold, overflow and
DRC are given only where the run reached that stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-01
     - b18e7fb
     - synthesis at 8, 7 and 6 banks
     - 
     - 
     - 
     - 
     - 
     - 9,845 / 8,888 / 7,866
     - synth-01-bank-count.rst
   * - place-01
     - b18e7fb
     - placement
     - -1,319 (scan_en), -149 functional
     - not recorded
     - not run
     - 
     - 
     - 26,516 with macros
     - place-01.rst
   * - place-02
     - 925210c
     - placement, trial global route
     - -84.2
     - -2,875
     - not run
     - 0
     - 
     - 26,614 with macros
     - place-01.rst
   * - place-03
     - 7e0604b
     - placement, trial global route
     - -43.0
     - -137.9
     - not run
     - 0
     - 
     - 26,617 with macros
     - place-03.rst
   * - bench-03
     - 7e0604b
     - ``signoff run --only lock,design,bench``
     - 
     - 
     - 
     - 
     - 
     - 
     - place-03.rst
   * - early-03
     - 7e0604b
     - ``signoff run --early`` on place-03
     - 
     - 
     - 
     - 
     - 
     - 
     - place-03.rst
   * - ci-01
     - c1d718a
     - ``.ci/run`` in a clean clone with an empty HOME: bench, coverage, mutants, flow to
       placement, early sign-off, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 17 min 20 s
   * - full-01
     - 6430183
     - placement, clock tree, global route (stopped in hold repair)
     - +11.4 at placement; -65.9 at global route before repair
     - 0 at placement
     - -147.8 SS after tree repair, 11,496 buffers
     - 0
     - 
     - 26,638 with macros at placement
     - full-01.rst
   * - full-02
     - 6751cc1
     - routed, finished, GDS
     - +15.1 extracted (flow)
     - 0
     - -10.8 SS, -8.4 FF extracted (flow); 7,271 hold buffers in all
     - 0
     - 0 router violations
     - 27,612 with macros (55%)
     - full-01.rst
   * - signoff-01
     - 6751cc1
     - whole ``signoff run`` on full-02
     - +15.1 (func SS)
     - 0
     - -8.4 (func FF), -4.8 (shift SS)
     - 0
     - 0
     - 10,050 cells, 17,322 macros
     - signoff-01.rst
   * - ci-02
     - 2259861
     - ``.ci/run`` in a clean clone with an empty HOME, after the sign-off record
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 15 min 42 s
   * - ci-03
     - cb044c2
     - ``.ci/run`` in a clean clone with an empty HOME, after the clock-tree, grid and outline changes
     - 
     - 
     - 
     - 
     - 
     - 
     - exit 0 in 18 min 13 s
