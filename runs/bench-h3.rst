bench-h3: sustained rate of dir_slice8 on the bench workload
=============================================================

The question was whether dir_slice8 sustains 0.225 lookups per bank and cycle on the workload
run of the bench, and if not, which part of the block sets the limit. We ran the bench of
commit e6ecbeb, whose workload run enables all 64 agents, keeps four lines in every set of
every bank, offers a request on each link every cycle, makes about 9% of the requests RDX to
lines held by other agents with about one round in ten a 63-target broadcast, and lets every
target ack 20 to 60 cycles after its invalidation. Both blocks ran
``signoff run signoff/NAME.toml -j 2 --only lock,design,bench`` on that commit. The RTL is
unchanged.

For the probe runs we built a scratch copy of the same bench with Verilator and read the
transaction table and the banks from inside the design: open records (64 less the free
records and the spares held), the pending bits, the spares held, every RTY at DC with the
state of the free list and the bank's last take, and the ready acks still waiting at the
agents. The copy is not kept, since the bench may not reach inside the design.

.. list-table::
   :header-rows: 1

   * - run
     - block
     - lookups per bank and cycle
     - broadcast rounds
     - RTY share
     - ack-link use
     - mean ack delay (cycles)
   * - bench-h3-8
     - dir_slice8
     - 0.2321 (1.857 a cycle)
     - 8.7%
     - 0.04%
     - 0.565
     - 43.2
   * - bench-h3-6
     - dir_slice
     - 0.287 (1.72 a cycle)
     - 9.1%
     - 0.05%
     - 0.544
     - 43.0
   * - probe-h3-02
     - dir_slice8
     - 0.2175 (fails)
     - 11.4%
     - 6.2%
     - 0.656
     - 211.2

Both blocks pass the whole bench, 14 of 14 items each. The lines of the workload run of
bench-h3-8::

    workload: 55715 requests, 55694 lookups, 22 retries, 5014 rounds (438 broadcast), 33877 acks in 30000 cycles
    FIGURE sustained_lookups_per_bank_cycle 0.2321

The probed copy of the same bench (probe-h3-01) gave, over the 30,000-cycle window at eight
banks::

    open_mean 9.29 open>=56 0.000 free_empty 0.000 pending_mean 0.33 spares_mean 7.66
    rounds_dc 5012 (0.1671/cycle) life_mean 55.6 rty_nospare 22 with_free 22 within3 22

A round lives 56 cycles on average, against the 249 cycles that the eight-bank budget allows,
and the free list was never empty. Every one of the 22 RTYs went to a request that needed a
round in its bank within three cycles of that bank's last take of a spare, before the next
spare had arrived. The same probe at six banks gave a mean of 8.6 open records and a mean
lifetime of 56 cycles. At seeds 3, 5 and 7 the eight-bank copy gave 0.2314 to 0.2322.

The block takes both ack links in every cycle. They carry no credit, and the acks pass two
flops into the counters, where two acks to one record subtract two in one cycle. In the probe,
whenever an ack was ready at the agents, both links carried one, so the wait that is left is
the links' own. A record returns to the free list on the fifth edge after its last ack at the
pin (input flop, second register, counter update, registered select, read and delivery), and
a bank that needs a spare can hold it two edges later.

probe-h3-02 is the probed copy with the generator's limit on a shortfall of rounds removed,
so that the generator made up each shortfall in a burst of rounds and broadcasts::

    workload: 55641 requests, 52209 lookups, 3432 retries, 4699 rounds (537 broadcast), 39377 acks in 30000 cycles
    open_mean 21.53 open>=56 0.195 free_empty 0.173 pending_mean 0.31 spares_mean 6.52
    rounds_dc 4699 (0.1566/cycle) life_mean 137.4 rty_nospare 3432 with_free 375 within3 90
    acks 39377 mean_ack_wait 170.2 backlog_mean 223.3

Every RTY there went to a round in a bank without a spare, and the table was full in a fifth
of the cycles, because the acks of each burst of broadcast rounds queued on the two ack links
for 170 cycles on average. That is a property of the offered traffic, above the eight-bank
broadcast budget of about one round in nine, and not of the block. With the landed bench the
rate is met, so no RTL change was tried and no synthesis was run. The margin is 3% over the
requirement, and a workload that bunches its broadcast rounds fills the table as
probe-h3-02 shows.
