bench-v1: the workload run on a steady mix
==========================================

The workload run before this change drew every agent for every line, so a shared line gained
sharers faster than it lost them, lines turned B and left B only by an RDX, and the broadcast
share grew through the window (rate-u2.rst). From about the middle of its window the acks that
0.225 would need were more than the two ack links carry, and its window mean then measured the
links, not the block.

The run now gives each line its own set of agents before it starts, and a request takes a
random line and an agent of that set; the rest of the draw is unchanged (doc/plan.rst,
Throughput). The window is 30,000 cycles after 40,000 of warm-up. The run fails below 0.225,
above one round in eight lookups, and where a third of the window needs more than 2 acks a
cycle at 0.225.

The runs below are Verilator builds of the bench outside the project (the sign-off's build
command, the kit's fakeram model with its OR-write corrected as sign-off corrects it), run with
``+test=workload +seed=N +period_ns=1.176``. The share of wide lines (24 to 48 agents) was a
plusarg of a scratch copy of the bench for the trials, not kept; the bench has it fixed.

Wide lines and the broadcast share, dir_slice8
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - wide lines
     - runs
     - window rate
     - broadcast rounds, thirds
     - targets a round, thirds
     - acks a cycle 0.225 needs, thirds
     - ack-link use, thirds
   * - 4 in 10
     - seeds 1 to 4
     - 0.2001 to 0.2111
     - 13.6 to 18.2%, rising
     - 10.1 to 12.9
     - 1.87 to 2.49
     - 0.96 to 1.00
   * - 4 in 10, 150,000 cycles of warm-up, 60,000 of window
     - seeds 1, 2
     - 0.1889, 0.1940
     - 16.7 to 18.0%, settled
     - 11.9 to 12.8
     - 2.28 to 2.44
     - 1.00
   * - 3 in 10
     - seed 1
     - 0.2371
     - 11.3 to 12.2%
     - 8.6 to 9.2
     - 1.60 to 1.74
     - 0.84 to 0.91
   * - 2 in 10, 150,000 cycles of warm-up, 60,000 of window
     - seed 1
     - 0.2394
     - 8.0 to 8.6%
     - 6.4 to 6.8
     - 1.22 to 1.31
     - 0.65 to 0.70

With four wide lines in ten the run's new third check failed on every seed ("2 thirds" on seed
1, "3 thirds" on seeds 2 to 4, "of the workload window need more acks at 0.225 than the two ack
links carry"), and so did the rate check: the check was seen to fail on that input. The plan's
budget at eight banks is about one broadcast round in nine (11%). Two wide lines in ten keep the
share inside it, and the bench takes that.

The bench as committed, seeds 1 to 4
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - dir_slice
     - dir_slice8
   * - sustained lookups per bank and cycle, window
     - 0.2869 to 0.2898
     - 0.2394 to 0.2402
   * - the same, thirds
     - 0.2859 to 0.2920
     - 0.2382 to 0.2410
   * - rounds started per sustained lookup, thirds
     - 0.103 to 0.106
     - 0.103 to 0.107
   * - broadcast rounds, thirds
     - 7.8 to 9.7%
     - 6.6 to 9.3%
   * - targets a round, thirds
     - 6.3 to 7.5
     - 5.6 to 7.2
   * - acks a cycle that 0.225 needs, thirds
     - 0.90 to 1.07
     - 1.05 to 1.34
   * - ack-link use, thirds
     - 0.58 to 0.69
     - 0.56 to 0.71
   * - RTY share of the responses
     - 0.5 to 0.6%
     - 0.4 to 0.5%

Every run passed. A workload run takes 5 to 6 s of Verilator time at 72,000 cycles.
