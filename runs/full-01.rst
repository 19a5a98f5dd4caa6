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

full-02 then routed and finished (commit 6751cc1, six threads):

.. list-table::
   :header-rows: 1

   * - stage (wall time)
     - setup WNS / TNS at SS
     - hold WNS at SS / FF
     - other
   * - placement (693 s)
     - +11.0 ps / 0
     - not timed
     - 53% utilization
   * - clock tree (316 s)
     - +0.8 ps / 0 after repair
     - +15.2 / +13.0 ps after repair
     - 6,814 hold buffers; registers at 240 to 466 ps of latency at SS, 149 to 284 ps at FF
   * - global route, before repair
     - -138.2 ps / -3,724 ps
     - -12.8 / -5.0 ps
     - overflow 0
   * - global route, after repair
     - +22.4 ps / 0
     - +14.8 / +12.5 ps
     - 9 setup cells, 457 hold buffers
   * - detailed route (3,259 s)
     - 
     - 
     - 0 violations after 11 iterations; 579,530 um of wire, 698,418 vias
   * - finish, extracted by the flow
     - +15.1 ps / 0
     - -10.8 / -8.4 ps (TNS -57 ps at FF)
     - 55% utilization; GDS written (137 MB)

The router held at 13 markers for three iterations, all spacing between west pins on M4 and the
VSS via stacks under the first M5 strap at x = 0.3 um, and cleared them in the eleventh. The first
M5 strap now sits one pitch in from the west edge (commit acc79ca), which this run does not have.

The ten worst hold endpoints after extraction are one family at FF::

  ingress1.in_slot[19]_reg/QN -> bank[1].directory.request_queue.g_entry[3].stored[16]_reg/D  -8.44
  ingress1.in_slot[19]_reg/QN -> ingress1.entry[4].entry_data[19]_reg/D                       -6.98

Both ends are queue entries behind clock gates, whose branches run later than the ungated input
flop. The routed-block ECO (flow/eco.tcl) is written to repair such misses on extracted
parasitics; it has not been run on this block yet.
