rate-u1: the sustained rate on uniform traffic with retrying agents
====================================================================

The workload run of the bench was changed at 26586e9 and 9860660 so that agents send an RTY'd
request again 4 to 40 cycles later, the share of rounds comes from a steered share p of RDX to
held lines, and the broadcast share comes from the traffic (lines that have turned B). On this
run dir_slice8 failed the 0.225 goal by 7 to 10%. We looked for the cause with probes bound
into a scratch build of the bench (not kept): the free list, the spares, the ack counters, the
RTY decisions of each bank and the ack links. Every figure is from the 30,000-cycle window,
seeds 1 to 4, eight banks unless stated.

What the probes showed at 528ff6b (rate-u1-01):

* The block took at most about 1.86 requests a cycle. With the old workload generator, which
  gives almost no RTY, it answered 55,635 requests in 30,000 cycles (1.855 a cycle). The two
  link heads met in one bank in one cycle out of eight, and the loser's link stood idle.
* All 64 records were out in 29 to 32% of the window cycles, and in those cycles 2 to 3 of them
  were idle spares on average.
* At seed 1 the ack links carried no ack in 28% of the cycles and two in 63%, and the mean ack
  delay was 290 cycles against the agents' own 20 to 60. With the change kept (e036d79), 344
  acks were due and not yet sent in the mean cycle at seed 1, and none of them was held back
  by an agent's own open request.

The ack backlog comes and goes in long waves. While the records are out, no round starts, the
links drain and then stand idle. When records come back, the requests that were retried meanwhile
start their rounds together, several broadcasts among them, and the backlog builds again. The
links are idle in the troughs and every round waits behind the crest, so their mean use stays
near 0.68 although rounds wait hundreds of cycles.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lookups per bank and cycle
     - RTY share
     - kept
   * - rate-u1-01
     - none (528ff6b)
     - 0.2031 to 0.2080
     - 9.0 to 11.9%
     - 
   * - rate-u1-02, bench-u1
     - both link heads into one bank queue in a cycle (e036d79)
     - 0.2068 to 0.2121
     - 11.1 to 14.2%
     - yes
   * - rate-u1-03
     - as 02, and bank request queues of eight entries
     - 0.2082 to 0.2149
     - 12.5 to 16.1%
     - no: 81,426 cells in synthesis, above 1.5 times the estimate
   * - rate-u1-04
     - as 03, and RTY to requests needing a broadcast while 512 acks are owed (46d209a)
     - 0.2154 (seed 1)
     - 13.1%
     - no: seeds 2 to 4 rejected by the scoreboard, as in rate-r5-01
   * - rate-u1-05
     - as 03, and broadcast invalidations held at the result crossbar while 128, 256 or 384
       acks are owed
     - 0.2052 to 0.2117
     - 0.4%
     - no: a held broadcast blocks its bank's invalidation queue, the bank stops issuing and
       its full request queue holds up a link
   * - rate-u1-06
     - as 02, and broadcast rounds wait in a slot of their bank, beside the invalidation queue,
       while 320 (448, 640) acks are owed; a broadcast finding the slot taken gets RTY
     - 0.2077 to 0.2129 (0.2064 to 0.2112, 0.2094 to 0.2109)
     - 9.0 to 13.2%
     - no: the slot was taken 35% of the time in bank 0, 808 RTYs there at seed 1
   * - rate-u1-07
     - as 06 at 320, with a two-entry broadcast queue
     - 0.2098 to 0.2145
     - 9.8 to 11.9%
     - no
   * - rate-u1-08
     - as 07, holding broadcasts for 32 or 40 cycles after each one instead of by acks owed
     - 0.2049 to 0.2107
     - 12.2 to 14.3%
     - no: the waves stay, mean ack delay 285 to 327 cycles

Holding broadcasts back removes the record shortage (rate-u1-05: free records never ran out,
mean ack delay 72 to 157 cycles), but the held broadcasts must then wait somewhere. Held in the
bank's queue they stall the bank, and held in a slot of their own they turn the wait into RTYs
of the next broadcast in that bank. Neither reaches 0.225.

Only the change of rate-u1-02 is kept, because it removes a loss that every workload pays. It
does not meet the rate. On the same runs dir_slice went from 0.2356 to 0.2437 (rate-u1-01) to
0.2363 to 0.2441 (bench-u1), above 0.225 at every seed.

Not done: the generator keeps one request per line in flight, because the scoreboard judges each
answer against the order in which it predicts the bank decides, and two agents' requests to one
line may be decided in either order. Traffic in which several agents' requests meet on one line,
and rounds that start because a line's holders changed in flight, are therefore not in the run.

rate-u2 later found that the run's broadcast share grows through the window, and that the
segments below 0.225 have both ack links full in every cycle (runs/rate-u2.rst).
