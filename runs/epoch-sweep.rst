epoch-sweep: core resets with traffic in flight
===============================================

A scratch sweep (not committed) reset the core 0 to 13 cycles after a round-starting request
reached its input flop, one request for each bank, 84 measured resets for each kind of request,
each case followed by a settling reset. The design's epoch was read back from STATUS and
compared with the bench's model, before and after the bench fix (commit 35dbd51).

.. list-table::
   :header-rows: 1

   * - sweep, 84 measured resets each
     - bench before the fix
     - bench after the fix
   * - multicast pointer round
     - 30 one behind
     - 0 wrong, 6 read back
   * - broadcast round
     - 30 one behind
     - 0 wrong, 6 read back
   * - read-shared only, no round
     - 0
     - not run after the fix
   * - random traffic, resets of 4 to 13 cycles
     - 1 one behind
     - 0 wrong, 2 read back

A trace of the round-issue signal in a scratch copy showed the cause on the bench's side. The
block takes a round at the result crossbar until its internal reset begins, two edges after
``core_rst_n`` falls, and the epoch rule counts that round. At offsets 5 to 7 the round was taken
before the pin fell but its flits left after it, and the bench had stopped watching at the pin.
At offsets 3 and 4 the round was taken after the pin fell and before the internal reset, and shows
at no port. The bench now watches the outputs until the internal reset, tells the model of a
round when it is taken, and where a round may have been taken unseen reads the epoch back and
accepts the model's value or the next. The RTL was not changed. ``+test=reset_traffic`` keeps
the case in the bench, with offsets 3, 4 and 5 among its resets.
