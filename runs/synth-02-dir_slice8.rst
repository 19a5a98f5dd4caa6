synth-02: synthesis of dir_slice8
=================================

``make BLOCK=dir_slice8 place`` at commit 4b1bd8d ran ``flow/synth.tcl`` on the
frozen RTL with the thin top ``rtl/dir_slice8.sv`` (``NUM_BANKS`` = 8), flat, to
ASAP7 LVT and RVT cells at SS. It took 126 s. The netlist's SHA-256 begins
fdb5fc09154f3782. ``build/dir_slice8/synth/cells.txt``:

.. list-table::
   :header-rows: 1

   * - Count or area
     - dir_slice8
     - dir_slice (RTL freeze)
   * - cells, macros included
     - 70,181
     - 55,746
   * - logic cells (no buffers or ties)
     - 63,389
     - 50,401
   * - buffers
     - 6,605
     - 5,158
   * - tie cells
     - 187
     - 187
   * - flops
     - 16,903
     - 13,471
   * - clock gates
     - 189
     - 151
   * - macros
     - 18
     - 14
   * - standard cell area (um2)
     - 10,069.0
     - 8,006.0
   * - macro area, Liberty (um2)
     - 22,473.7
     - 16,969.9

Each bank adds about 7,200 cells, 1,720 flops and 19 clock gates. The
floorplan stage counts every flop at the size of its scan twin and each macro by
its LEF outline, which gives 11,300.8 um2 of cells and 22,939.8 um2 of macros.
At 52% utilization and a height over width near 1.2 on the site and row grid the
outline is 234.468 x 281.340 um (``flow/outlines.tcl``). The floorplan printed::

  Outline: 8 banks, cells 11301 um2, macros 22940 um2, die 234.468 x 281.340 um, height/width 1.200, utilization 52.0%
