place-03: placement after the early ack decode
==============================================

Commit 7e0604b, ``make place`` with four threads: synthesis 55,784 cells (50,402 without
buffers and ties, 13,407 flops, 7,995 um2), die 205.3 x 246.8 um sized at 52%, 53%
utilization after placement, placement 697 s.

The ack loop left the list. The worst setup slack at SS is now -43.0 ps (TNS -137.9 ps),
on two path families::

  register_file.mask_lo[0]_reg -> result_crossbar.enabled_count_less[5]_reg
  bank[1].directory.invalidation_queue.read_ptr_reg -> result_crossbar.link0_flit[7]_reg

The first is the 64-bit popcount of the enabled-agent mask, taken from the register file
across the middle strip into the crossbar's registered copy. The second is the crossbar's
invalidation select. Both are within the 5% bar for this stage (about -60 ps). The trial global
route had no overflow (16% of the routing resource used).

The bench at the same commit (``signoff run --only lock,design,bench``, run bench-03) passed
all seven runs: every bank at 7 cycles of idle latency, 0.279 sustained lookups per bank and
cycle in the workload run (5.1% broadcast rounds, ack links 41% used, ack delay 100
cycles), and 0.032 in the broadcast-heavy run (66% broadcast rounds, ack links fully used),
which is the measured limit when most rounds are broadcast.

The early sign-off on the placed database (run early-03) passed lock, placement (taps),
exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21), with 57,976 timed endpoints
and 13 exceptions. It notes that the two reset pins are timed by set_max_delay alone.

Not run at this stage: hold, clock tree, routing, and the sign-off timing with extracted
parasitics.
