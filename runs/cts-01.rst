cts-01 and cts-02: hold buffers by class, macro clocks and the trunk
=====================================================================

full-03's clock tree stage inserted 7,152 hold buffers for 13,394 core_clk registers, and its
mean register latency at SS rose from 359 to 421 ps. Both runs here rerun only the clock tree
stage from full-03's placed block (``3_place.odb``), by hand on four threads::

  PNR_DIR=build/pnr SDC_FILE=constraints/dir_slice_func.sdc NUM_THREADS=4 \
    openroad -exit -no_init -threads 4 flow/cts.tcl

The reports below come from ``make tree-reports`` (scripts/hold_classes.tcl and
scripts/clock_latency.tcl) on each 4_cts.odb, with placement parasitics and the clock wires
estimated on M5 as in the stage itself. Nothing after the clock tree was run.

Causes
------

The hold buffers of full-03 by the class of path that they pad, with the mean clock skew
(capture arrival less launch arrival) of those paths:

.. list-table::
   :header-rows: 1

   * - class
     - full-03
     - skew at FF (ps)
     - cts-01
     - skew at FF (ps)
   * - scan hop across clock gates
     - 249
     - 8.9
     - 213
     - 6.1
   * - scan hop under one clock gate
     - 1,572
     - 0.8
     - 1,865
     - 0.7
   * - functional, flop to flop
     - 1,828
     - 47.9
     - 1,639
     - 70.6
   * - macro inputs
     - 2,823
     - -7.1
     - 182
     - 1.8
   * - ports
     - 673
     - -45.2
     - 669
     - -33.0
   * - reset and test controls
     - 7
     - 27.4
     - 3
     - 3.3
   * - all
     - 7,152
     -
     - 4,571
     -

The macro inputs were the largest class: 1,872 trees, nearly one on every macro input. The
write data flops led their macros by only 2 to 42 ps at FF, against the 40 ps of the plan. The
clock tree script read the arrivals for each macro's feed net before the parasitics of the new
macro clock nets were estimated, and the macros came out 11 to 37 ps (FF) later than it had
printed (in cts-01 the printed and final arrivals agree within 2 ps). Its target also counted
from the mean of all launching flops, where the address flops spread over 100 ps. The 40 ps of the plan also left 9 ps of slack, under the repair's 15 ps
margin, so every pin would have kept one buffer.

The trunk was the cause of the latency rise. The split of slow clock nets reached the trunk:
the centre and tap buffers sat in the south bank row and the root buffer 57 um from the port,
with a twin of it 150 um away on the port's net (37 fF behind the port's BUFx4 drive). The
trunk's share of the mean latency at SS was 232 ps.

Fix
---

* The macros are clocked ahead of the earliest flop of their largest input bus (the write
  data) by 55 ps at FF, and no further than leaves their read data 15 ps of hold slack at SS,
  half way where the two cross. Arrivals are read after the new nets are estimated.
* The slew split leaves the trunk (root, centre, taps, branch buffers) as placed.
* The clock wire estimate is unchanged: cts.tcl already sets ``set_wire_rc -clock -layer M5``
  after the platform's setRC.tcl, which gives 19.3 ohm/um and 0.172 fF/um in both corners.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (flow estimates)
     - full-03
     - cts-01
   * - hold before repair, SS / FF
     - -76.2 / -66.6 ps, TNS -10,787 / -20,882 ps
     - -74.4 / -54.1 ps, TNS -12,189 / -10,986 ps
   * - hold buffers
     - 7,152
     - 4,571
   * - port register delay stages
     - 85
     - 62
   * - setup after repair, SS
     - +0.4 ps
     - +0.1 ps
   * - hold after repair, SS / FF
     - +15.0 / +13.6 ps
     - +14.9 / +14.6 ps
   * - register latency at SS, min / mean / max
     - 280.6 / 421.0 / 523.2 ps
     - 241.8 / 354.8 / 464.2 ps
   * - register latency at SS, 5% to 95%
     - 339.4 to 486.2 ps
     - 288.0 to 413.6 ps
   * - register latency at FF, mean
     - 250.1 ps
     - 215.7 ps
   * - port registers from the mean, SS / FF
     - 33.9 / 21.8 ps
     - 29.8 / 16.3 ps
   * - worst register clock-pin slew (SS estimate)
     - 81.0 ps, 10 pins over 55
     - 56.8 ps, 4 pins over 55
   * - stage time
     - about 14 min on eight threads
     - 756 s on four threads

Mean latency at SS by level:

.. list-table::
   :header-rows: 1

   * - level
     - full-03
     - cts-01
   * - port and trunk, to the branch net
     - 231.7
     - 165.3
   * - builder's tree above the gates
     - 97.0
     - 97.5
   * - clock gates
     - 32.3
     - 31.8
   * - tree below the gates
     - 60.1
     - 60.2

Mean latency at SS by bank, in ps (full-03 / cts-01): bank 0 433.4 / 371.5, bank 1
444.2 / 374.5, bank 2 442.0 / 366.2, bank 3 409.3 / 350.0, bank 4 428.7 / 359.8, bank 5
438.4 / 364.0.

The write data of banks 2 and 4 could not get the full lead: their read data reached -4.8 and
-20.4 ps of hold at SS before repair, and those paths now take some of the functional class.
The scan hops under one gate have no skew. They need a buffer because a hop's hold slack at
zero skew is about the repair's 15 ps margin, so ordering the chains by clock arrival would not
remove them.

cts-02, not kept
----------------

cts-02 also moved the 1,795 other ungated core_clk registers onto delay stages, like the port
registers. The functional class fell to 1,269 and the hold buffers to 4,292, but the tree took
568 delay buffers instead of 62, so the block had 227 more cells and more clock power. The
script went back to cts-01.
