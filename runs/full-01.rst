full-01 and full-02: first passes through the clock tree
=========================================================

full-01 (commit 6430183, eight threads) took the current RTL through placement, the clock tree
and global routing. The tree met its latency plan (core_clk registers at 240 to 507 ps at SS,
149 to 304 ps at FF, macros about 40 ps ahead of their flops), but hold after the tree was far
off::

  Before repair SS: setup WNS -154.9 ps TNS -32715.7 ps, hold WNS -179.6 ps TNS -63384.4 ps
  After repair SS: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -147.8 ps TNS -15912.2 ps
  Cells added by setup repair: 1, hold buffers: 11496

Every one of the worst hold endpoints was a scan input, for example::

  transaction_table.counter[4]_reg/QN -> bank[5].directory.lk_entry[164]_reg/SI  -91.51 (FF)

The chains had been stitched by location alone, so they hopped at almost every flop between
ungated flops (about 130 ps of latency at FF) and gated ones such as the lookup register behind
its clock gate (up to 500 ps at SS). Global routing then started with -158 ps of hold and 2,726
failing endpoints, and we stopped the run during that repair.

The stitching now keeps the flops of one clock net together and orders the groups along the same
serpentine (commit 6751cc1). full-02 ran the same RTL with that change:

.. list-table::
   :header-rows: 1

   * - stage
     - full-01
     - full-02
   * - placement setup WNS at SS (ideal clocks)
     - +11.4 ps
     - +11.0 ps
   * - hold buffers added after the tree
     - 11,496
     - 6,814
   * - after the tree, setup WNS at SS
     - 0.0 ps
     - +0.8 ps
   * - after the tree, hold WNS at SS / FF
     - -147.8 / -91.5 ps
     - +15.2 / +13.0 ps

Both runs include the staged enabled-mask copy (commit 5e56e9d): the popcount path is gone from
the failing paths, and placement meets timing at SS with ideal clocks.
