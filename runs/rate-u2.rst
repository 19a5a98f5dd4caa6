rate-u2: the workload's broadcast share over the window
=======================================================

dir_slice8 sustains 0.2068 to 0.2121 lookups per bank and cycle over the workload run's window
(run bench-u1), against 0.225. rate-u1 put this down to waves in the ack backlog. Probes bound
into a scratch build of the bench (not kept) printed, every 50 cycles, the open records, the acks
owed and ready, and the running counts of lookups, retries, rounds, broadcasts and acks, and,
every 1,000 cycles, the number of directory entries in B. The RTL is that of e036d79.

The broadcast share is not steady. Only an RDX takes a line out of B, and under the run's draw
a line gains sharers faster than it loses them: an agent that holds the line evicts with
probability 1/2 of the holders' share of the draws, and any other agent reads it, so a shared
line tends towards about 43 holders. The B lines grow through the window and, with them, the
broadcast share and the targets per round:

.. list-table:: dir_slice8, seed 1 (rate-u2-01)
   :header-rows: 1

   * - cycle
     - B entries
     - broadcast share of the rounds in the last 2,000 cycles
     - ack-link use
     - lookups per bank and cycle
   * - 8,000
     - 16
     - 0
     - 0.16
     - 0.24
   * - 16,000
     - 405
     - 0.044
     - 0.49
     - 0.24
   * - 22,000
     - 1,026
     - 0.117
     - 0.96
     - 0.24
   * - 26,000
     - 1,457
     - 0.198
     - 1.00
     - 0.18
   * - 34,000
     - 2,084
     - 0.274
     - 1.00
     - 0.14

The window's mean broadcast share (9.7%) averages a share that starts at zero and passes the
budget's one round in nine at about cycle 22,000. From there the ack links carry two acks in
every cycle. A block that answers L lookups a cycle, with r rounds per lookup and t targets per
round, needs L r t acks a cycle, and the two ack links carry at most 2. So the rate is at most
2 / (r t) a cycle wherever the links are full, whatever the block does with its records, queues
or retries. In the last segments of seed 1 (r = 0.10, t = 13 to 19) that bound is 0.13 to 0.19
per bank, and the block reaches it.

The bench now prints each 2,000-cycle segment of the window, with the acks a cycle that 0.225
would need at the segment's own r and t (b3ad420). Seeds 1 to 4, eight banks (bench-u2 for seed
1, and a Verilator build of the same tree for seeds 2 to 4):

.. list-table::
   :header-rows: 1

   * - seed
     - window
     - segments whose need is within 1.8 acks a cycle
     - their rate
     - segments below 0.225
     - ack-link use in those
     - broadcast share, last segment
   * - 1
     - 0.2121
     - 8 of 15
     - 0.2348 to 0.2429
     - 6
     - 1.000
     - 0.295
   * - 2
     - 0.2094
     - 8 of 15
     - 0.2377 to 0.2427
     - 6
     - 1.000
     - 0.286
   * - 3
     - 0.2097
     - 8 of 15
     - 0.2383 to 0.2429
     - 6
     - 1.000
     - 0.257
   * - 4
     - 0.2068
     - 8 of 15
     - 0.2354 to 0.2420
     - 7
     - 1.000
     - 0.242

Every segment below 0.225 has its ack links full in every cycle. Every segment whose need fits
the links sustains more than 0.225. dir_slice shows the same (bench-u2 for seed 1, a Verilator
build of b3ad420 for seeds 2 to 4): its window passes at 0.2363 to 0.2441 because its first
segments run at 0.27 to 0.30, while 5 or 6 of its last segments run below 0.225 with the links
full, and its broadcast share reaches 30 to 34% in the last segment.

Run longer, the share keeps growing (rate-u2-02, the probe build with a 120,000-cycle window,
eight banks):

.. list-table::
   :header-rows: 1

   * - seed
     - cycle
     - B entries
     - broadcast share
     - targets per round
     - lookups per bank and cycle
   * - 1
     - 60,000
     - 2,951
     - 0.36
     - 23.4
     - 0.105
   * - 1
     - 120,000
     - 3,427
     - 0.45
     - 27.6
     - 0.084
   * - 2
     - 120,000
     - 3,341
     - 0.43
     - 29.2
     - 0.081

With a tenth of the lookups starting a round and 28 targets a round, 0.225 per bank would need
0.225 x 8 x 0.105 x 28 = 5.3 acks a cycle from two links that carry 2. The workload keeps
every condition of requirement 9 (at most one lookup in eight invalidating, addresses spread
uniformly and fitting the directory), yet no block with two ack links of one ack a cycle can
sustain 0.225 on it. Requirement 9 does not bound the acks per round. The plan's budget does
(at most 8.9 acks a round at eight banks), and this workload leaves it.

The segment check was seen to fail on a scratch copy whose request crossbar takes link 1 only
while link 0 is empty: all 15 segments fit the links, and all 15 ran at about 0.125.

Not done: no change to the RTL follows from this run, because the block already reaches the
links' bound in every segment that misses. The run's window and generator are unchanged, so the
window's mean still fails at eight banks and stays on the pending list. A workload whose
broadcast share stays at the budget's one round in nine for the whole window was not built:
the run takes its broadcast share from the traffic.
