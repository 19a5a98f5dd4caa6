rate-r5: holding back broadcast rounds at eight banks
=====================================================

The question was whether a change to dir_slice8 alone lets it sustain 0.225 lookups per bank
and cycle when the workload's broadcast rounds come in bursts. We took the generator of
probe-h3-02 (the bench of 3d6f3e9 without its limit on a shortfall of rounds, so that every
shortfall is made up in a burst) in a scratch copy of the bench outside the repository,
together with a probe that reads the free list, the ack counters and each bank's decision
stage. The copy is not kept. Every figure below is the mean over the 30,000-cycle window of
seeds 1, 3, 5 and 7, with the range in parentheses. Each attempt also ran the committed bench
with ``signoff run signoff/dir_slice8.toml -j 2 --only lock,design,bench``.

Without a change, seed 1 gave 3,432 RTYs, every one for a request that needed a round in a
bank without a spare, 3,057 of them while the free list was empty. The open rounds owed 281
acks on average. Two facts bound every attempt. The block answers about 1.855 requests a
cycle (1.857 in bench-h3-8, with almost no RTY), so 0.225 needs an RTY share of 3.0% or
less. The broadcast rounds alone put 548 x 63 acks on the links in the window (1.15 a cycle of
the two), and a burst of them has to wait for the links somewhere. As a retried request it
costs one RTY about every 50 cycles (the bench's 40-cycle retry delay and the pipeline). As
acks queued on the links it delays every later round, whose records then run out.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - lookups per bank and cycle
     - RTY share
     - mean ack delay (cycles)
     - free list at 8 or fewer
     - committed bench
   * - none (rate-r5-02)
     - 3d6f3e9
     - 0.2194 (0.2175 to 0.2219)
     - 5.2%
     - 196
     - 20%
     - 
   * - acks owed, limit 512 (rate-r5-02)
     - 46d209a
     - 0.2241 (0.2228 to 0.2258)
     - 3.2%
     - 135
     - 6%
     - rate-r5-01: broadcast_heavy fails
   * - record reserve of 12 (rate-r5-04)
     - 97475d5
     - 0.2218 (0.2205 to 0.2233)
     - 3.9%
     - 157
     - 15%
     - rate-r5-03: 16 of 16 pass
   * - limit 256 and parking slot (rate-r5-06)
     - b849121
     - 0.2239 (0.2228 to 0.2256)
     - 2.7%
     - 110
     - 2%
     - rate-r5-05: 16 of 16 pass

In every run 11.4% of the rounds were broadcast and the ack links carried 0.66 to 0.68 acks
per link and cycle. Each attempt was reverted in the commit that follows it, so the branch's
head has the RTL of 3d6f3e9.

The first attempt keeps the sum of the ack counters as a running total in the transaction
table and answers RTY to a request that needs a broadcast round while 512 or more acks are
owed. The flag is registered in the table and again beside each bank's DC. The free list was
down to 8 or fewer records in 6% of the cycles instead of 20%, but at seed 1 2,033 of the
2,148 RTYs went to held broadcasts. Limits from 256 to 640 gave means of 0.2228 to 0.2241.

The second attempt holds broadcasts back while 12 or fewer records are free, which leaves the
links' backlog as long as the records allow. Pointer rounds still wait behind it and use up
the reserve (1,819 RTYs without a spare at seed 1). Reserves of 8 and 16 gave 0.2217 and
0.2214, and the two rules together gave no more than the limit alone.

The third attempt lets a held broadcast request wait in a parking slot of its bank and issue
again once the hold is clear. At seed 1, DC parked a request 243 times and gave 1,804 held
broadcasts RTY because their bank's slot was taken. RTYs fell to 1,915, but 269 fewer requests
were answered, so the rate stayed where the limit alone put it.

The three attempts move the wait between the agents' retries and the ack links, and none of
them shortens it, so the bursty workload stays below 0.225.

The scoreboard rejected the first attempt's RTYs in the broadcast_heavy run::

    BENCH ERROR at cycle 10624: RDX agent 32 txn 163 line 050000036d (bank 5 set 109 tag
    0a00000, entry B count 0 ptrs 0,0,0,0,0) retried at cycle 10224 though bank 5 started no
    round from cycle 10024 to 10624 and records were free

interface.rst does not say when a request that needs a round gets RTY, so the agents may see
one whenever a round cannot be opened, and the plan's Retries section would list the held
broadcast beside the missing spare. The scoreboard, though, accepts an RTY for a round only
while 40 or more rounds are open or when the bank started a round within 200 cycles before the
RTY or 400 after it, which stands in for a bank without a spare. To accept a held broadcast,
``judge_suspects`` in ``tb/dir_bench.sv`` would also need to pass an RTY for a broadcast round
while the acks still owed to the block's open rounds (the sum over ``rounds`` of the acks not
yet returned) were at or above the limit in the ten cycles before the decision.
``model/dir_model.sv`` needs no change, since an RTY for a round is committed to it with no
spare, which already leaves the entry unchanged. The second attempt's RTYs come only while 52
or more records are out, which the scoreboard counts as records short. Why the third attempt
passed broadcast_heavy was not examined.

Every attempt adds a port to ``dir_bank``, ``dir_bank_decide`` and ``txn_table``, and that
alone changes dir_slice's netlist even where the six-bank logic is the same. A scratch trial
with one unused input on ``dir_bank`` tied to zero gave 55,922 cells against 55,978. The
frontend makes a numbered buffer cell for every port connection, so a new port renames the
cells after it, which most likely hands ABC its input in another order. A parameter with a
generate branch at the end of ``dir_bank`` left the netlist identical. The sha256 sums of
``build/synth/dir_slice.v`` (``make synth``) were:

.. list-table::
   :header-rows: 1

   * - RTL
     - sha256
   * - 3d6f3e9 (main)
     - 1d269d42865543799c9b4e5a8cf1052f3551405644f589ae5f63b8ade89d75b7
   * - 46d209a
     - 46c446ba4f0033630b7eff3a70881f12cbfb4864712312e2f011023baa09575e
   * - 97475d5
     - 1100da6e800fbf4043a64594ef14328efa6387dbc4df09f3b54b765a3f1d8080
   * - b849121
     - 7114e9f9f37aad2cb98a9f8a4a358f4766d55f44c2cabb19ab5e57e0e4856694
   * - 2289544 (the RTL of the branch head)
     - 1d269d42865543799c9b4e5a8cf1052f3551405644f589ae5f63b8ade89d75b7

With the workload generator of e4bcd2c on branch wt-f3tb (rounds and broadcasts drawn per
request, broadcasts at 17%), built in a scratch copy with each RTL (run rate-r5-07, seeds 1, 2
and 3), 3d6f3e9 gave 0.2305, 0.2285 and 0.2308 lookups per bank and cycle with 0.3 to 1.2% RTY
and 10.0 to 10.1% of the rounds broadcast, and 46d209a gave 0.2304, 0.2301 and 0.2308 with
0.4% RTY and 9.5 to 10.0% broadcast. Both meet 0.225 there.

Not checked: timing of the attempts (no synthesis of dir_slice8 or timing run was made for
them), and the fault report's own generator, which we do not have.
