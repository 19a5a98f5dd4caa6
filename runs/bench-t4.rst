bench-t4: workload run with independent draws
=============================================

Until 3d6f3e9 the workload generator held its share of rounds and of broadcast rounds at their
targets by counting, and made up shortfalls of up to eight rounds and two broadcasts. That
spreads the rounds evenly in time, which the throughput rule does not ask for. Since 322f689
each new request is drawn on its own. It is a round (an RDX to a line that other agents hold)
with probability 9%, and a round is a broadcast with a fixed probability. A round looks up to
28 lines further for a line that fits its kind and otherwise takes the line as found, and no
shortfall is carried. The other conditions are unchanged: 64 agents, four lines in every set,
a request offered on each link every cycle, acks 20 to 60 cycles after each invalidation,
partners of 15 entries, 4,000 cycles of warm-up and a 30,000-cycle window. The RTL and the
model are unchanged.

With the broadcast drawn at 10% (bench-t4-01-d8), only 5.6 to 6.0% of the window's rounds
were broadcast. A line turns B only after six readers, and after the cold start each line has
seen about one request when the window opens, so the window's first 9,000 cycles have almost
no B lines. A scratch copy of the bench that counted the model's B lines (bench-t4-02, not
kept) saw none when the window opened, about 30 after its first 5,000 cycles and 946 near its
end. Searching further alone did not reach 10% (8.4% with 256 tries, 7.8% with 1,024), so
e90e9c9 draws broadcasts at 17% and keeps the 28 tries. The window's share is then 10.0% at
seed 1 on dir_slice8. It is not even in time. At seed 1 the broadcast share was at most 4% up
to about cycle 9,000 of the window and 14 to 18% in its last third.

.. list-table::
   :header-rows: 1

   * - run
     - block
     - generator
     - lookups per bank and cycle
     - broadcast rounds
     - invalidating
     - RTY share
     - ack-link use
     - mean ack delay (cycles)
   * - bench-h3-8
     - dir_slice8
     - counted (e6ecbeb)
     - 0.2321
     - 8.7%
     - 9.0%
     - 0.04%
     - 0.565
     - 43.2
   * - bench-t4-01-d8
     - dir_slice8
     - drawn, broadcast 10%
     - 0.2305
     - 5.7%
     - 8.8%
     - 0.32%
     - 0.396
     - 53.0
   * - bench-t4-03-d8
     - dir_slice8
     - drawn, broadcast 17%
     - 0.2305
     - 10.0%
     - 8.9%
     - 0.59%
     - 0.617
     - 148.0
   * - bench-h3-6
     - dir_slice
     - counted (e6ecbeb)
     - 0.287
     - 9.1%
     - 
     - 0.05%
     - 0.544
     - 43.0
   * - bench-t4-03-d6
     - dir_slice
     - drawn, broadcast 17%
     - 0.2849
     - 11.4%
     - 8.8%
     - 0.41%
     - 0.641
     - 113.7

Both blocks pass the whole bench at e90e9c9, 16 of 16 items each. The lines of the workload
run of bench-t4-03-d8::

    workload: 55635 requests, 55309 lookups, 328 retries, 4950 rounds (496 broadcast), 37018 acks in 30000 cycles
    FIGURE sustained_lookups_per_bank_cycle 0.2305
    FIGURE workload_broadcast_round_share 0.1002

bench-t4-04 ran the workload test of bench-t4-03's simulators again at other seeds. On
dir_slice8, seeds 2 to 9 gave 0.2285 to 0.2308 lookups per bank and cycle, 9.5 to 10.1% of the
rounds broadcast and 0.3 to 1.2% RTY. Seed 2 is the lowest, with 1.2% RTY and a mean ack delay
of 173 cycles. On dir_slice, seeds 2 and 3 gave 0.2842 and 0.2830 with 11.7% and 11.2% broadcast
rounds. The head's old generator gives 0.2320 to 0.2322 on dir_slice8 at seeds 1 to 3, as in
bench-h3-8.

With independent draws dir_slice8 still meets 0.225 at the stated shares, and no rate of
0.212 to 0.217 was seen there. In the scratch sweep of bench-t4-02 on dir_slice8 the rate
stays at 0.228 to 0.231 while up to 11.8% of the window's rounds are broadcast, and falls once
that share grows. It gave 0.2248 with 13.3% broadcast rounds and 2.9% RTY, and 0.2176 with
14.2% and 5.9%. At the stated share the margin to 0.225 is 1.6% at the lowest seed.

The review fault R1 (16 free records) was built into scratch copies as well (bench-t4-05).
dir_slice8 fails its workload run at 0.2193, but dir_slice passes it at 0.2730, and it also
passes with the head's old generator (0.2849). The faults check was not run, so this is open
for dir_slice. Coverage, mutants and the gate-level runs were not run either.
