synth-01: bank count from the first synthesis
=============================================

The first synthesis of the full RTL (``flow/synth.tcl``, ASAP7 LVT and RVT at SS,
commit b18e7fb with ``NUM_BANKS`` set by ``read_slang -G``) gave these counts.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - cells with macros
     - logic cells (no buffers or ties)
     - flops
     - cell area (um2)
     - macro area (um2)
   * - 8
     - 69,061
     - 62,286
     - 16,473
     - 9,845
     - 22,474
   * - 7
     - 62,502
     - 56,442
     - 14,889
     - 8,888
     - 19,722
   * - 6
     - 55,098
     - 49,706
     - 13,191
     - 7,866
     - 16,970

The specification estimates about 50,000 cells and accepts six to eight banks, so
we build six, the count nearest that estimate by either measure. Each bank is about
5,300 cells, most of them the 256-bit lookup register, the two 128-bit write words
and about 790 bits of queues. The slice then has 12 ``fakeram_256x128`` and two
``fakeregfile_64x64``, and bank fields 6 and 7 lie outside its line range.
