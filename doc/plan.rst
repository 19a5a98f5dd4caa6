=======================
dir_slice specification
=======================

Design
======

dir_slice is one slice of the fabric die's coherence directory. The die carries
eight slices, interleaved by line address, and each slice tracks which of up to
64 agents (accelerator dies and host ports) cache each of its lines. It holds no
data. It answers requests for a line, invalidates other holders when a request
needs it, and counts their acknowledges before it grants.

Each entry keeps five sharer pointers, following the limited-pointer directory of
*The Alewife CMMU: Addressing the Multiprocessor Communications Gap* (section "The
Alewife Solution"). A sixth sharer does not trap to software as in that machine.
Instead the entry switches to broadcast mode, the limited broadcast alternative
named in *A Retrospective on The MIT Alewife Machine* (section "Exploration"), and
a later write invalidates every enabled agent. Acknowledges may arrive in any
order and are matched to their round by a record number, much as the transaction
buffer of the same retrospective (section "Implementation and Evaluation") makes
the protocol tolerate a network that reorders messages.

Requests arrive on two credit-based links from the fabric's mesh stop. A request
crossbar carries them to six directory banks by the low bits of the line
address. A bank reads a whole set (four ways) from its two SRAM macros, decides,
writes the changed word back three cycles after the read, and puts a response or
an invalidation request in its output queues. A result crossbar sends up to two
responses a cycle on the two response links and one invalidation on the
invalidation link, which the die's multicast engine spreads to the targets. When
a round starts, the result crossbar writes its record into the transaction table
and sets the record's ack counter. Acks come back on two links, two per cycle.
When a counter reaches zero, the transaction table sends a completion back into
the bank, which writes the final entry and sends the grant.

Every request gets exactly one response: a grant (GS, GE or GU), a retry (RTY) or
an eviction acknowledge (EACK). A request to an idle, non-busy line leaves the
block on the seventh rising edge after its input flop, and this is the same for
every bank. The block runs at 850 MHz in ASAP7 and is placed and routed flat.
Its ports and registers, the obligations of the agents and every case where
requests meet are given in interface.rst.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Agents
     - 64 (6-bit agent number)
   * - Banks (``NUM_BANKS``)
     - 6
   * - Sets per bank, ways per set
     - 256, 4 (6,144 entries per slice)
   * - Line address
     - 37 bits: bank [2:0] (0 to 5), set [10:3], tag [36:11]
   * - Entry
     - 64 bits with 5 sharer pointers
   * - Directory macros
     - two ``fakeram_256x128`` per bank, 12 in all
   * - Records
     - 64, held in two ``fakeregfile_64x64``
   * - Ack counters
     - 64 of 7 bits, in flops
   * - Epoch
     - 10 bits
   * - Requester's transaction tag
     - 8 bits, echoed in the response
   * - Ingress buffer
     - 8 flits per request link
   * - Bank queues
     - request 4, completion 4, response 4, invalidation 2
   * - Response and invalidation credit counters
     - 4 bits each (partner depth at most 15)

The bank field stays 3 bits. For dir_slice it takes the values 0 to 5: lines
whose bank field is 6 or 7 lie outside the slice's line range, and the fabric
never sends them (see Limitations). dir_slice8 uses all eight values.

The plan started from eight banks. The bank count was then set by the first
synthesis of the full RTL (``flow/synth.tcl``, yosys mapping to ASAP7 LVT and RVT
cells at SS), run at eight, seven and six banks.

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - Banks
     - Cells, macros included
     - Logic cells (no buffers or ties)
     - Flops
   * - 8
     - 69,061
     - 62,286
     - 16,473
   * - 7
     - 62,502
     - 56,442
     - 14,889
   * - 6
     - 55,098
     - 49,706
     - 13,191

Six banks come nearest to the estimate of about 50,000 cells, so the slice is
built with six, which take 12 ``fakeram_256x128`` and 2 ``fakeregfile_64x64``.

Entry format
============

An entry is 64 bits. Pointers beyond the count are zero, and in state E the owner
is ``ptr0`` when the count is 1. The sweep value (all zero) is an invalid entry
with correct parity.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [25:0]
     - tag
     - line address bits [36:11]
   * - [27:26]
     - state
     - 0 I (invalid), 1 S (shared), 2 E (exclusive), 3 B (broadcast)
   * - [28]
     - busy
     - a round is open on the line
   * - [31:29]
     - count
     - sharers in S (1 to 5), 1 in E, 0 in I and B, and 0 in E whose owner
       was lost by a parity repair
   * - [37:32]
     - ptr0
     - first sharer, or the owner in E
   * - [43:38]
     - ptr1
     - second sharer
   * - [49:44]
     - ptr2
     - third sharer
   * - [55:50]
     - ptr3
     - fourth sharer
   * - [61:56]
     - ptr4
     - fifth sharer
   * - [62]
     - par0
     - even parity of bits [31:0] (tag half)
   * - [63]
     - par1
     - even parity of bits [61:32] (pointer half)

A set is four entries, 256 bits, split over the bank's two macros so that one
read returns the whole set. The west macro (macro 0) holds ``{way1, way0}`` and
the east macro (macro 1) holds ``{way3, way2}`` at the set's address. The macros
have no write mask, so a write is a read-modify-write of a 128-bit word whose
other entry comes from the op's own read.

Protocol
========

A bank decides each request against the set it has just read. A hit is a way
whose state is not I and whose tag matches. At most one way hits. The targets of
a round never include the requester, except in a back-invalidation, which
targets every holder of the victim line. In the tables, R is the requester and X
another agent. "E by R" is state E with count 1 and ``ptr0`` = R. An E entry
with count 0 has lost its owner in a parity repair (see Parity errors) and is
never E by any agent, agent 0 included. A round needs a spare record number in
the bank. Where a table shows a round and the bank has no spare, the request gets
RTY and the entry is not changed (the line is not marked busy).

Hits on a busy line
-------------------

RDS, RDX and UPG to a busy line get RTY. An EVN to a busy line gets EACK. In
both cases the entry is not changed.

Read-shared (RDS)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Entry found
     - New entry
     - Response
     - Round
   * - miss, a free way
     - S, ptr0 = R, count 1, in the lowest free way
     - GS
     - none
   * - miss, no free way
     - see Victims
     - RTY
     - see Victims
   * - S, R among the 1 to 5 pointers
     - unchanged
     - GS
     - none
   * - S, R not a pointer, count 1 to 4
     - R appended, count + 1
     - GS
     - none
   * - S, R not a pointer, count 5
     - B, pointers and count 0
     - GS
     - none
   * - E by R
     - S, ptr0 = R, count 1
     - GS
     - none
   * - E by X
     - busy, then S with ptr0 = R and count 1 at completion
     - GS at completion
     - X (unicast)
   * - E, count 0 (owner lost)
     - busy, then S with ptr0 = R and count 1 at completion
     - GS at completion, or at once if no target
     - broadcast, every enabled agent but R
   * - B
     - unchanged
     - GS
     - none

Read-exclusive (RDX)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Entry found
     - New entry
     - Response
     - Round
   * - miss, a free way
     - E by R, in the lowest free way
     - GE
     - none
   * - miss, no free way
     - see Victims
     - RTY
     - see Victims
   * - S, R the only pointer
     - E by R
     - GE
     - none
   * - S, 1 to 5 pointers other than R
     - busy, then E by R at completion
     - GE at completion
     - the pointers other than R
   * - E by R
     - unchanged
     - GE
     - none
   * - E by X
     - busy, then E by R at completion
     - GE at completion
     - X (unicast)
   * - E, count 0 (owner lost)
     - busy, then E by R at completion
     - GE at completion, or at once if no target
     - broadcast, every enabled agent but R
   * - B
     - busy, then E by R at completion
     - GE at completion, or at once if no target
     - broadcast, every enabled agent but R

Upgrade (UPG)
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Entry found
     - New entry
     - Response
     - Round
   * - S, R the only pointer
     - E by R
     - GU
     - none
   * - S, R a pointer, with 1 to 4 others
     - busy, then E by R at completion
     - GU at completion
     - the other pointers
   * - E by R
     - unchanged
     - GU
     - none
   * - E, count 0 (owner lost)
     - as RDX
     - GE, as RDX
     - as RDX
   * - any other case (miss, S without R, E by X, B)
     - as RDX
     - GE, as RDX
     - as RDX

GU tells the requester that its shared copy is still valid. An UPG whose copy the
directory no longer records is served as a read-exclusive and gets GE.

Eviction notice (EVN)
---------------------

An eviction notice never starts a round, never takes a victim and always gets
EACK.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Entry found
     - New entry
     - Response
   * - miss (full set or not)
     - unchanged
     - EACK
   * - S, R a pointer, count 2 to 5
     - R removed, later pointers moved down in order, count - 1
     - EACK
   * - S, R the only pointer
     - I, entry zeroed
     - EACK
   * - S, R not a pointer
     - unchanged
     - EACK
   * - E by R
     - I, entry zeroed
     - EACK
   * - E by X
     - unchanged
     - EACK
   * - E, count 0 (owner lost)
     - unchanged
     - EACK
   * - B
     - unchanged
     - EACK

A broadcast entry stays broadcast until a write makes it exclusive, because an
eviction cannot tell which agents still hold the line. For the same reason an E
entry with count 0 stays until a round recalls the line.

Victims and back-invalidation
-----------------------------

A free way is one in state I, or one whose tag half failed its parity check (see
Parity errors). A miss by RDS, RDX or UPG to a set with no free way is handled as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 12 43 15

   * - Set
     - Spare
     - Action
     - Response
   * - a way is busy
     - any
     - nothing
     - RTY
   * - no way busy
     - held
     - victim marked busy (tag, state and pointers kept), back-invalidation
       round to every holder of the victim
     - RTY
   * - no way busy
     - none
     - nothing
     - RTY

The victim is the way with the fewest targets, counting the pointer count in S, 1
in E by an agent, and 64 in B and in E with count 0, with the lowest way winning
a tie. Because no victim is taken while any way of the set is busy, one miss
evicts at most one line however often it is retried. The victim keeps its tag
while busy, so requests to it get RTY. When the back-invalidation completes, the
way is zeroed and free, and the retried miss can take it. A back-invalidation of
a B victim, or of an E victim with count 0, is a broadcast round and targets
every enabled agent.

Rounds and completion
---------------------

A round starts at the bank's decision stage (DC), which takes the bank's spare
record number and marks the line busy. For a pointer round the bank sends the
target pointers. A round on a B entry or on an E entry with count 0 is a
broadcast round, for which the bank sends only a flag, and the result
crossbar (XR) forms both the target mask and the ack count from one registered
copy of the enabled-agent mask and its registered popcount, so a mask write can
never make the two disagree. XR sends a round with one target as a unicast flit
and a round with two or more targets as a multicast pair. It passes the round to
the transaction table, which writes the record and sets the counter one cycle
later.

The expected ack count is fixed at XR.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Round
     - Targets
     - Ack count
   * - request round, pointers
     - the pointers other than R (decided at DC)
     - 1 to 5
   * - request round, broadcast
     - registered enabled mask without R
     - popcount - mask[R], 0 to 63
   * - back-invalidation, pointers
     - every pointer (the owner in E)
     - 1 to 5
   * - back-invalidation, broadcast
     - the whole registered enabled mask
     - popcount, 0 to 64

A broadcast round can find no target, for example when R is the only enabled
agent. XR then sends nothing on the invalidation link. For a request round it
sends the grant on a response link in the same cycle, and it writes the record
with ``granted`` set and a count of zero. The record completes at once through
the normal completion path, which clears busy without a second grant. A
back-invalidation with no target frees its way the same way.

When a counter reaches zero, the record is marked pending. The transaction table
delivers it to its bank as a completion op, which goes through the bank pipeline
ahead of requests.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Record
     - Way still holds the busy line (valid, busy and holding the record's tag)
     - Otherwise
     - Response
   * - request round, GS
     - S, ptr0 = R, count 1, busy 0
     - no write
     - GS, unless already granted
   * - request round, GE or GU
     - E by R, busy 0
     - no write
     - GE or GU, unless already granted
   * - back-invalidation
     - entry zeroed (way free)
     - no write
     - none

The "otherwise" column is reached only after a parity repair has dropped the
busy entry (see Parity errors).

Retries
-------

The block keeps nothing of a retried request. The agent sends it again when it
chooses. A retry is given for a busy line, for a miss to a full set (whether or
not it starts a back-invalidation), and for a request that needs a round when the
bank holds no spare record. Requests from agents whose enable bit is clear are
decided like any other.

Transaction table
=================

The table holds 64 records. XR passes each round it takes to the table, which
registers it at E6 and at E7 writes the record into both ``fakeregfile_64x64``
copies (so that two completions can read their records in one cycle), sets the
record's ack counter and stores the record's bank. The earliest ack of the round
reaches the counters several cycles after E7, since the flit must first leave
the block and the ack passes two flops on its way in, so the extra cycle is
safe.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - kind
     - 0 request round, 1 back-invalidation
   * - [1]
     - granted
     - the grant was sent at XR (round with no target)
   * - [3:2]
     - grant
     - 0 GS, 1 GE, 2 GU
   * - [9:4]
     - agent
     - requester
   * - [17:10]
     - txn
     - requester's transaction tag
   * - [20:18]
     - bank
     - bank of the line
   * - [28:21]
     - set
     - set of the line
   * - [54:29]
     - tag
     - tag of the line
   * - [56:55]
     - way
     - way of the line
   * - [63:57]
     - unused
     - written as 0

The 64 ack counters are 7-bit flops. An ack is captured by an input flop at the
south edge, registered again beside the counters and then applied. An ack counts
when its epoch equals the current epoch and its record's counter is not zero.
Two acks to one record in one cycle subtract two, and if the counter was 1 the
second ack is excess and counted as stale. Every other ack is dropped and
counted in ``CNT_STALE_ACKS``. A counter that reaches zero marks its record
pending. The table registers the stale-ack event, and the register file
registers it again, so ``CNT_STALE_ACKS`` counts a dropped ack two edges after
the counter update that dropped it. Only the counter's timing depends on this.

The completion select picks up to two pending records a cycle, the lowest and the
highest record number among those whose bank can take a completion (two free
completion-queue slots), and the second only if it belongs to another bank than
the first. The bank of every record is kept in flops (64 x 3 bits) for this
choice. The choice is registered, and in the next cycle a selected record goes
ahead only if its bank can still take a completion. It is then read on read port
0 or 1 and delivered to its bank in the following cycle, and its number returns
to the free list on delivery. The select register keeps the search trees off the
record read and the pending bits, and it makes a completion one cycle later than
a select done in a single cycle would.

The free list is a 64-bit bitmap. It hands one spare record number a cycle, round
robin, to a bank that has none, and a bank holds at most one spare. A bank whose
DC takes its spare at edge t holds the next one for a DC at edge t + 3, when a
record is free and no other bank is waiting for one. A bank can
therefore start a round without waiting at XR, and a full table costs retries but
never a busy line that waits for a record.

The epoch is a 10-bit count carried in every invalidation and echoed in every
ack. A cold reset (both resets asserted together) clears it. Any other core reset
advances it by one if a round has been issued (taken by XR) since the last
advance. Acks from before a core reset therefore carry an old epoch and are
dropped.

Parity errors
=============

The lookup stage (LK) checks both parity bits of all four ways on every op.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Error
     - Treatment of the way
     - Written back
   * - par0 (tag half)
     - treated as invalid for this op, so it can be the free way
     - zeroed, or the op's new entry if the op takes that way
   * - par1 only (pointer half)
     - keeps tag and busy, with pointers and count set to 0 (S becomes B, E
       stays E with count 0), and the op proceeds against this repaired entry
     - the repaired entry, or the op's new entry

The write stage writes each macro whose word changed or was repaired, so one op
may write both macros. Turning a damaged S entry into B keeps the directory safe,
because a later write invalidates every enabled agent. A damaged E entry may
still have an owner, and B would let a reader share the line with it. It
therefore stays E with count 0, and every RDS, RDX or UPG to it recalls the line
with a broadcast round before it is granted. A busy entry with a par1 error stays
busy, and the round's completion writes its new entry. A par0 error on a
busy way drops the open round's line. Its completion then finds the way changed,
writes nothing and still sends its grant.

The first error is kept in ``PARITY_LOG`` and ``CNT_PARITY`` counts the ops that
found at least one error. ``PARITY_INJECT`` makes the next entry write of a
chosen bank store inverted parity bits, so the bench can exercise every case.
interface.rst gives the register fields and their rules.

Registers
=========

The register port runs on ``reg_clk``, and every register lives in the core
domain. interface.rst gives the handshake and the fields.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Address
     - Name
     - Use
   * - 0
     - CONTROL
     - ENABLE, which allows request credits
   * - 1
     - STATUS
     - sweep done, accepting, mask words written, epoch
   * - 2, 3
     - AGENT_MASK_LO, AGENT_MASK_HI
     - enabled agents 31..0 and 63..32
   * - 4
     - PARITY_LOG
     - first parity error, overflow
   * - 5
     - PARITY_INJECT
     - parity error injection
   * - 6 to 11
     - CNT_LOOKUPS, CNT_RETRIES, CNT_ROUNDS, CNT_BROADCASTS, CNT_STALE_ACKS,
       CNT_PARITY
     - event counters
   * - 12 to 15
     - none
     - read 0

Pipeline
========

Every bank has the same eight stages. A stage is named by the rising edge that
registers its result.

.. list-table::
   :header-rows: 1
   :widths: 8 8 24 60

   * - Edge
     - Stage
     - Place
     - Work
   * - E0
     - IN
     - north strip
     - link input flop, no logic in front of it
   * - E1
     - XQ
     - bank queue, at the channel's mouth on the middle strip
     - bank decode, request crossbar and the crossing of the north bank row,
       bypassing an empty ingress buffer
   * - E2
     - RD
     - bank macros
     - issue (completion first, then request), both macros capture the set
       address (ce = 1, we = 0)
   * - E3
     - LK
     - bank channel
     - read data after parity check, four tag compares, victim choice
   * - E4
     - DC
     - bank channel
     - next entry, response or invalidation request, pointer targets, spare taken
   * - E5
     - WR
     - bank macros and output queues
     - write of each changed word, message into the response or invalidation queue
   * - E6
     - XR
     - middle strip
     - result crossbar, ack count, round registered in the transaction table
   * - E7
     - OUT
     - north or south strip
     - link output flop, no logic behind it, and the record write and counter set
       in the transaction table

The issue stage sees the head of the completion queue and the head of the request
queue. The completion head issues whenever the rules below allow it. When the
completion queue is empty, or its head is held only by the set hazard of rule 2,
the request head may issue instead under the same rules. An op issued at cycle t
reads at t and writes at t + 3. The rules are:

1. Nothing issues at t + 3 after an issue at t, because the single-port macros
   are reserved for that op's write.
2. An op does not issue at t if an op to the same set issued at t - 1 or t - 2,
   since that op's write is not yet done. There is no forwarding. An op issued at
   t - 3 is already excluded by rule 1.
3. A request issues only if the free response-queue slots outnumber the ops in
   RD and LK, and the free invalidation-queue slots outnumber the requests in RD
   and LK. A completion needs only the response-queue condition. An op in DC needs
   no count, because it blocks the issue of that cycle by rule 1.

A bank thus serves at most one op every two cycles on average. The bank signals
that it can take a completion while at least two completion-queue slots are free.
All bank queues are FIFOs.

After a core reset each bank writes zeros to sets 0 to 255 in both macros, one set
a cycle (256 cycles), and then reports that its sweep is done.

Crossbars
=========

The request crossbar moves the head of each link's ingress buffer into its bank's
request queue when that queue has space. A bank queue takes up to two requests a
cycle, so when both link heads go to one bank and the queue has two free entries,
both are taken, link 0's first. With one free entry only one is taken and the
priority alternates. Link 0 wins the first such conflict after reset, and after
that the loser of the last conflict wins the next one. Requests on one link keep
their order.

Taking both heads matters for the sustained rate. With one request a cycle per
queue, the two heads met in one bank in one cycle out of eight at eight banks,
and the loser's link stood idle for that cycle, so the block took at most about
1.86 requests a cycle. Every RTY then cost a sustained lookup. Taking both heads
raises that to about 1.93 (the rest is lost to full bank queues).

Each cycle the result crossbar does three things.

* It takes at most one invalidation message, round robin over the banks whose
  invalidation queue holds a message. A unicast needs one invalidation credit and
  a multicast two. When the winner lacks its credits, nothing else takes the link
  in that cycle and the winner keeps its turn, so a multicast cannot be passed
  over for as long as unicasts keep the credits below two. A request round that
  finds no target needs a response link with credit instead, and a
  back-invalidation that finds none needs nothing. Request rounds with no target
  that are ready go ahead of every other message, round robin among themselves,
  so that whether a grant takes a response slot is known early. The cycle after
  a multicast header carries the mask flit, so no message that uses the
  invalidation link is taken in it, but a round with no target may be.
* It takes up to two responses, round robin over the banks with a non-empty
  response queue and at most one from each, after the grant of a round with no
  target if there is one. The first goes on ``rsp0`` if it has credit and on
  ``rsp1`` otherwise, and the second on the other link.
* It keeps the registered copy of the enabled-agent mask and its registered
  popcount, both loaded on the same edge from a staging register beside the
  crossbar. The staging register takes the register file's mask one cycle
  earlier, because the popcount does not fit in the cycle that crosses the
  middle strip, so a mask write reaches the crossbar two cycles after the
  register file holds it.

XR adds the bank number to the response's line address and the current epoch to
the invalidation. It registers the unicast flit or the multicast header at E6.
The mask flit is formed in the next cycle, from the round's pointers or, for a
broadcast, from the registered enabled-mask copy held for one more cycle, which
is the value the ack count was taken from. The invalidation output flop loads the
header at E7 and the mask flit at E8 through a 2:1 select in front of it, and it
drives its port directly.

Sizes and margins
=================

Throughput
----------

The requirement is 0.225 lookups per bank per cycle (1.35 a cycle at six banks,
1.8 at eight) on uniformly spread addresses that fit the directory (at most four
lines per set), with at most one lookup in eight needing invalidation, while two
are offered per cycle. A sustained lookup is a request answered with GS, GE, GU
or EACK. RTY answers are not counted.

* Response links. Each request gets one response, so two links carry at most 2
  responses a cycle, retries included.
* Acks. With one lookup in eight invalidating, the required rate gives the rounds
  a cycle in the table below. The two ack links absorb 2 acks a cycle, so a round
  may average at most 2 acks divided by the rounds a cycle.
* Records. Each bank keeps one spare, so one record per bank is always out of use
  and the rest remain for open rounds. Divided by the rounds a cycle, they give
  the longest mean lifetime of a round, from the spare's take at DC to the
  delivery of its completion. About ten of those cycles are the block's own (DC
  to XR, the output flop, two ack flops, the counter update, the registered
  completion select, the record read and the delivery), and the rest is left for
  the agents' mean ack delay.
* Broadcast share. A broadcast round costs up to 63 acks. With pointer rounds of
  about two acks, the ack budget holds while (acks per round - 2) / (63 - 2) of
  the rounds are broadcast. Above that the ack links, not the response links,
  set the rate. The bench states its broadcast share and ack delay and reports the
  ack-link use.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Budget
     - six banks
     - eight banks
   * - lookups a cycle
     - 1.35
     - 1.8
   * - rounds a cycle
     - 0.169
     - 0.225
   * - mean acks per round
     - 2 / 0.169 = 11.9
     - 2 / 0.225 = 8.9
   * - records for open rounds
     - 64 - 6 = 58
     - 64 - 8 = 56
   * - mean round lifetime
     - 58 / 0.169 = 344 cycles (405 ns)
     - 56 / 0.225 = 249 cycles (293 ns)
   * - mean ack delay left to the agents
     - about 330 cycles
     - about 239 cycles
   * - broadcast share the acks carry
     - 9.9 / 61, about one round in six
     - 6.9 / 61, about one round in nine

At eight banks a third more rounds a cycle share the same 64 records and two ack
links, so each budget is about three quarters of its six-bank value.

The rate is claimed on a mix whose acks fit the links: with r rounds started per
sustained lookup and t targets a round, 0.225 lookups per bank and cycle need
0.225 x banks x r x t acks a cycle, at most 2. Full links allow at most 2 / (r t)
lookups a cycle, and above that bound no block with the two ack links can sustain
0.225, whatever requirement 9 bounds of the rounds.

The bench's workload run measures the rate. It enables all 64 agents after a cold reset and
keeps four lines in every set of every bank. Before the run, each line gets its own set of
agents: eight lines in ten get 1 to 4 agents and two in ten get 24 to 48, all drawn at random.
A request waits on each link in every cycle. A new request takes a random line and an agent of
that line's set. With a share p it is an RDX to a line that another agent holds. Otherwise an
agent that holds the line sends EVN with probability 1/2, another agent is drawn while the line
is held exclusive by someone else, and the request is an RDS where others hold the line shared,
or an RDX (3 in 10) or RDS where no one does. A request answered RTY is sent again, unchanged, 4
to 40 cycles later. Every 500 cycles p moves by 0.01 so that the rounds started per sustained
lookup stay between 0.10 and 0.11. The wide lines turn B in the warm-up and keep turning B again
after each RDX, which sets the broadcast share. Every target acks 20 to 60 cycles after its
invalidation, the earliest ready first, and the response and invalidation partners (15 entries)
return each credit at once. The run keeps one request per line in flight. The rate is taken over
30,000 cycles after 40,000 of warm-up. The run fails below 0.225, above one round in eight
lookups, or where a third of the window needs more than 2 acks a cycle at 0.225, since the mix
would then measure the links and not the block.

The share of wide lines sets the broadcast share. Two wide lines in ten keep it inside the
budget of about one round in nine at eight banks; with more wide lines it settles above it
(runs/bench-v1.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run bench-v1, seeds 1 to 4
     - dir_slice
     - dir_slice8
   * - sustained lookups per bank and cycle, window
     - 0.2869 to 0.2898
     - 0.2394 to 0.2402
   * - the same, lowest third
     - 0.2859
     - 0.2382
   * - rounds started per sustained lookup, thirds
     - 0.103 to 0.106
     - 0.103 to 0.107
   * - broadcast rounds, thirds
     - 7.8 to 9.7%
     - 6.6 to 9.3%
   * - targets per round, thirds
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

Both blocks meet the rate on this mix, in every third of the window. Sign-off's workload run
(seed 1) gives 0.2890 on dir_slice (signoff-10) and 0.2394 on dir_slice8 (signoff-d8-06).

Bank service rate
-----------------

Rule 1 of the issue stage (see Pipeline) lets a bank serve at most 0.5 ops a cycle. Two offered
lookups a cycle put 0.33 requests on each of the six banks, and one in eight of
them adds a completion, so a bank is offered about 0.33 + 0.04 = 0.37 ops a
cycle. The required 0.225 lookups and their completions need 0.225 + 0.03 = 0.25
ops a cycle, which leaves a margin of about 2 for retries and for set hazards.
At eight banks a bank is offered 0.25 + 0.03 = 0.28 ops a cycle and needs
0.225 + 0.03 = 0.25, so the margin is the same.
On uniformly spread addresses the set hazards stall about one issue in a hundred
(two recent ops over 256 sets).

Latency
-------

The fabric port leaves 1.176 - 0.765 = 0.411 ns inside the block on the north
links, so the input flop (E0) has no logic in front and the output flop (E7)
none behind. The south links leave 1.176 - 0.530 = 0.646 ns, and the
invalidation output flop has a 2:1 select in front of it for the header and the
mask flit, whose select comes from a local flop. Everything between E0 and E7
fits the six stages above, with the 256-bit read data kept inside its bank
channel. Only requests, completions and result messages of about 70 bits cross
the die, one registered segment a cycle, so every bank has the same latency of
7.

Die size
--------

Synthesis at six banks reports 7,866 um2 of standard cells and 16,970 um2 of
macros. At 52% utilization the die needs (7,866 + 16,970) / 0.52 = 47,800 um2,
which at 1.2:1 gives an estimate of about 200 um wide and 240 um tall. A bank row
is three banks of two 16.72 um macros and a 20 um channel, 160 um, which fits the
width. The two bank rows take 168 um of the height and the three strips share
the remaining 72 um. Scan insertion replaces every flop with a larger scan flop,
which adds about 1,000 um2 of cells. The outline is fixed at RTL freeze from the
synthesized area, keeping the ratio between 1:1 and 1.25:1.

RTL freeze and fixed outline
----------------------------

The RTL was frozen at commit 5e56e9d, whose last change staged the enabled-agent
mask in the result crossbar for timing. From there on the RTL changes only for a
failing test or a functional fault, each with its reason in the commit. Three
changes have been made since. The register port now discards an acknowledge that
may come from before a core reset (f6e1c49), the parity repair keeps an exclusive
entry exclusive with its owner marked lost (86510bc, 05f67f3), and the request
crossbar takes both link heads into one bank queue in a cycle (e036d79), for the
sustained rate.

At the freeze, synthesis gave 8,006 um2 of standard cells and 16,970
um2 of macros; with the scan flops the placed netlist held 8,988 um2 of cells.
At 52% utilization and a height over width near 1.2, rounded to the site and row
grid, the die is fixed at **205.362 um wide and 246.780 um tall (50,679 um2,
1.20:1, taller north-south)**. flow/floorplan.tcl now uses this outline as given
and prints the utilization that a netlist reaches in it.

With these changes and the ``inject_arm`` nets kept, synthesis gives 8,271 um2 of
standard cells (58,877 cells with the macros), and the floorplan counts 9,252 um2
with the scan flops, 52.6% of the fixed outline (run rel-p at 53b94cd).

Eight-bank derivative
---------------------

``dir_slice8`` is dir_slice's RTL with ``NUM_BANKS`` at 8 (``rtl/dir_slice8.sv``
sets the parameter and adds nothing else), the plan of record for bank count. It
has the same ports, clocks, modes and port budgets as ``dir_slice``, 16
``fakeram_256x128`` and 2 ``fakeregfile_64x64``, and every bank field value lies
in its line range. It must sustain 0.225 lookups per bank and cycle, 1.8 a cycle.

Its synthesis (run synth-02, before the two mends) gave 10,069 um2 of standard
cells and 22,474 um2 of macros by their Liberty areas. The floorplan counts what
placement will hold, the scan flops and the macros' LEF outlines: 11,301 um2 of cells and 22,940 um2 of
macros. At 52% utilization the core needs (11,301 + 22,940) / 0.52 = 65,847 um2.
At a height over width near 1.2, rounded to the site and row grid, the die is
fixed at **234.468 um wide and 281.340 um tall (65,965 um2, 1.20:1, taller
north-south)**, and the netlist fills 52.0% of its core. A bank row is four banks
of two 16.72 um macros. At the narrowest channel of 18 um it needs 205.8 um, so
the width leaves channels of 25.2 um with the outer macros flush with the die's
edges. The two bank rows take 168 um of the height and the three strips share
113 um. With the mends and the ``inject_arm`` nets kept, synthesis gives 10,063
um2 of standard cells (70,117 cells with the macros, run rel8-a at 0b0797b). With
the request crossbar of e036d79 it gives 10,398 um2 (74,087 cells), and the
netlist fills 52.5% of the core (run rel8-d at 53b94cd).

At four banks a row the inner bank boundary at the die's centre line is left to
the result crossbar, whose paths from all eight banks bind there, and the record
macros stand on the boundary west of it.

Power and IR drop
-----------------

The macros draw 12 x 3 + 2 x 1.5 = 39 mW. We estimate 30 to 50 mW of logic, so
the block draws 70 to 90 mW, and a bank (two macros and its channel over 53 by
84 um) runs near 1.7 W/mm2. A bump pitch of 50 um on each rail then serves
about 4 mW per bump, about 6 mA at 0.7 V. The static drop must stay within 3% per
rail, which is 21 mV at the typical corner's 0.7 V.

Macro hold skew
---------------

A ``fakeram_256x128`` input has a 50 ps hold time, and a flop's clock-to-output
is about 27 ps at FF. With both on one clock and 8 ps of hold uncertainty the
slack is 27 - 50 - 8 = -31 ps on each of the 1,656 address, control and
write-data inputs of the twelve directory macros. The write data, 128 of a
macro's 138 inputs, comes straight from the ``write_word`` flops. Each macro is
therefore clocked ahead of the earliest flop that drives its write data by 50 -
27 + 8 ps, plus the 15 ps hold margin of the clock-tree stage's repair and about
9 ps for the derates on the clock paths below the branch that macro and flop
share: 55 ps at FF on the tree's placement estimates. The address and control
flops are spread over about 100 ps of the tree, and their paths give setup slack
for the lead.

The macro models have one typical view, so a macro's clock-to-output is the same
at every corner while the tree's delay grows by about half at SS. A lead taken
at FF is therefore larger at SS, and it costs the read data into the LK-stage
flops hold slack there. A macro moves no further ahead than leaves its read
data 15 ps of hold slack at SS, and where the two bounds cross it sits half way
between them.

Epoch wrap
----------

An old ack is accepted only once the epoch has come round to its value, after
1024 advances. An advance needs a round issued since the previous one, and a
round can only issue after the 256-cycle sweep, so advances lie at least 257
cycles apart. The wrap takes at least 1024 x 257 x 1.176 ns = 309 us, three times
the 100 us within which agents must ack.

Clocks, resets and modes
========================

``core_clk`` runs at 850 MHz (1.176 ns) in ``func`` and 100 MHz in ``shift``.
``reg_clk`` runs at 100 MHz in both modes and is asynchronous to the core. Setup
uncertainty is 35 ps and hold uncertainty 8 ps, with 5% OCV. Setup is checked at
SS (0.63 V, 100 C) and hold at SS and FF.

The register port crosses into the core with a four-phase handshake. The request
and the acknowledge each pass a two-flop synchronizer, and the address, write data
and read data are held in flops without reset while they cross. Every crossing
and asynchronous input is bounded by ``set_max_delay -ignore_clock_latency`` of
one core period, with ``set_false_path -hold``.

Both resets are active low and asserted asynchronously. Each goes through a reset
synchronizer (two flops with asynchronous clear) and then through two plain flops
in its own domain before it reaches any synchronous reset or clock-gate enable.
The assertion is therefore aligned to the clock like any other signal, and the
paths from the last plain flop are timed normally, so a reset cannot catch half
of a flit. In ``test_mode`` the synchronizer's output takes the pin directly,
and the two plain flops follow in both modes. Every other flop that needs a
reset takes it synchronously from the active-high ``rst``, because the scan flops
have no asynchronous reset. Data-path holding flops go without. The synchronized
reset is ORed into every clock-gate enable, so gated flops are reset too. The
register port also keeps a flag that ``core_rst_n`` sets asynchronously and that
is released through a two-flop synchronizer of the pin on ``reg_clk``, so that
the port never takes an acknowledge from before a core reset. These three flops
are not scan flops, and in ``test_mode`` the pin stands in for the flag.

A core reset alone drops everything in the core: buffers, queues, rounds,
records, counters and all registers (the enabled-agent mask becomes zero and
ENABLE becomes zero). The epoch advances as above, and the sweep runs for 256
cycles. Until it is done, acks are ignored and register accesses wait. A
register request still open at the core reset is performed after the sweep. No
request credit is returned until the block is accepting, which needs the sweep
done, both mask words written since the reset, and ENABLE set. Software sets
ENABLE only once the agents have written back and dropped every line of this
slice, because the sweep has emptied the directory.

A register reset alone returns the register-port handshake to idle and leaves
every core register as it was. An access the core has already performed has
taken effect. A request the core has not yet performed, for example because the
core is sweeping, is dropped when the reset lowers it.

A cold reset asserts both resets together and also clears the epoch. The first
reset after power-up is a cold reset.

In the first cycles after a core reset the block sweeps and returns no request
credit, so the first request can arrive only in the cycle after the first credit,
once software has written both mask words and ENABLE. After a register reset the
first access can be raised in the first ``reg_clk`` cycle and is taken once the
register domain's own reset has ended. interface.rst gives the port behaviour of
each reset and the exact cycles.

The modes are ``func`` and ``shift`` (scan shift, both clocks at 100 MHz). The
signoff modes hold ``scan_en`` and ``test_mode`` by case analysis (1 in ``shift``,
0 in ``func``). The flow's SDC leaves both free, so that placement and clock-tree
hold repair also see the scan paths and the clock passes the gates' test enable.

Floorplan
=========

The die is a rectangle taller north to south than wide. It has five bands, from
south to north:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Band
     - Contents
   * - south strip
     - invalidation egress and its credit counter, ack input flops
   * - south bank row
     - banks 3 to 5, west to east
   * - middle strip
     - bank queues and output queues at the channel mouths, both crossbars,
       ``txn_table`` with its two record macros, register block at the west end
   * - north bank row
     - banks 0 to 2, west to east
   * - north strip
     - request ingress and credits, response egress and its credit counters

Each bank row holds three banks. Each bank is two 84 um tall macros facing each
other across a channel of about 20 um that holds the bank's logic. Macros of
neighbouring banks abut back to back.
A macro's pins are on one long edge, with address, control and clock at its top
and read data at its bottom. The macros are oriented so that their pins face the
channel and their address and clock pins lie next to the middle strip.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Row
     - Banks
     - West macro
     - East macro
   * - north
     - 0 to 2
     - R180
     - MX
   * - south
     - 3 to 5
     - MY
     - R0

Pins sit over the flops that serve them.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Pins
     - Layer
   * - north
     - ``req0_``, ``req1_``, ``rsp0_``, ``rsp1_``, in bit order
     - M5
   * - south
     - ``inv_``, ``ack0_``, ``ack1_``, in bit order
     - M5
   * - west
     - clocks, resets, ``reg_``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode``
     - M4
   * - east
     - none
     -

Signals route on M1 to M7. They cross the bank rows on M5 to M7, because the
macros block M1 to M4. M8 and M9 belong to the die's power mesh.

Clock plan
==========

``core_clk`` enters at the west end of the middle strip and runs east along a
trunk in that strip. At each channel mouth a branch rises into the bank channel,
north for banks 0 to 2 and south for banks 3 to 5, and continues through the
channel to the flops of the edge strip beyond it. The macros' clock pins face the
channel and are clocked from the bank's own branch, not from a separate tree.
Each macro is clocked ahead of the flops that drive its write data, a deliberate
skew written in the clock-tree script with its reason (see Macro hold skew).
``reg_clk`` drives only the register port's flops at the west end of the middle
strip.

Most flops sit behind a clock gate, so the mean clock arrival at the registers
lies a gate and a subtree below the branches. The ungated port registers of the
ingress and egress would hang higher, and the port budgets count from that mean.
The clock-tree script therefore moves them onto short buffer chains until each
arrives within 30 ps of the mean at SS, inside the limit of 5% of the period. The
clock gates are sized to ICGx3, since each drives a subtree root placed at the
centre of its registers, and a leaf net whose clock slew exceeds 55 ps at SS on
placement estimates is split in two. The trunk is never split, so its buffers
stay at the port, at the middle strip's centre and at the channel mouths.

Power grid and bumps
====================

The grid has M1 and M2 rails along the rows, M5 straps over rows and macros (they
reach the macros' M4 supply pins), and M6 and M7 straps, under the die's own mesh
on M8 and M9. The block is fed at the die's bumps, 50 um apart on each rail. Each
bump is modelled for IR analysis as ``power.sources`` points on the M9 straps
under a 16 um pad. The limit is 21 mV static drop per rail with the workload's
power and 3 mW per directory macro and 1.5 mW per record macro. The record
macros, 8.36 um wide, have their own grid with M5 straps at a fifth of the core
pitch across their M4 supply bars: through the core grid's one or two straps a
macro's VSS pin read 21.7 mV of drop against 7.3 mV in the cells beside it
(signoff-01).

Vt mix
======

Synthesis maps to LVT and RVT cells. SLVT cells come only from timing repair and
stay at or below 35% of the cells. A timing round of the ECO stage swaps the logic
cells of the paths within its setup margin to their SLVT masters, which share
footprint and pins, before the resizer's own repair.

Scan
====

The design has full scan with 16 chains, stitched in placement order. The
``reg_clk`` flops sit on one chain of their own, and the ``core_clk`` flops are
balanced over the other fifteen. No chain ends on a synchronizer's first stage.
``scan_en`` is also the test enable of every clock gate. ``scan_out`` is tied low
in the RTL and driven once the flow has inserted the chains.

Limitations
===========

``NUM_BANKS`` is built, tested and laid out at 6 (dir_slice) and 8 (dir_slice8).
For dir_slice, the fabric never sends a bank field of 6 or 7. The RTL routes such
a request to bank (field & 3) so that nothing hangs, but the outcome is not
specified. dir_slice8 uses all eight values.

Model checking
==============

``make model`` runs two Murphi models with rumur, outside CI. Each is sized to the
smallest configuration in which requests collide and must finish within five
minutes.

The protocol model follows the messages between agents and directory over an
unordered network, with the decision tables above, victims and
back-invalidations, broadcast rounds with and without targets, records and spare
numbers, and the agents' obligations. A message that a state does not expect is
an error. It checks single ownership, that every cached copy is tracked, the
consistency of busy lines, records and ack counts, and that every round completes
and every request is answered. It leaves out the bank pipeline, parity, the
register port, credits and resets.

The bank pipeline model follows one bank cycle by cycle from issue to XR with its
queues, the issue rules, the macro write slot, the spare-record rule and the
completion path, with only the stalls and bypasses stated here. It checks that
every op sees the writes of the earlier ops to its set, that a read and a write
never meet on a macro, that no queue overflows, that a record is in exactly one
place, and that the pipeline does not deadlock. The message network beyond the
block is left out. Sizes, state counts and run times are in
``model/murphi/README.rst``.

Findings and decisions
----------------------

The models found no fault in the decision tables or in the bank pipeline. Each
check was seen to fail on a deliberately broken variant (no set-hazard stall, no
write slot, no queue-space check, no spare rule). They did find three rules that
the agents must keep, which are now obligations in interface.rst: an invalidation
for a line with the agent's own RDS, RDX or UPG open is held until that response
has been taken; an agent sends no new request for a line before the EACK of its
own eviction notice; and agents take responses and invalidations without waiting.

Decisions taken while writing them: the reset epoch is left out (no resets are
modelled); the protocol model makes each decision, its XR step and each
completion atomic; data values and UPG in the pipeline model are left out; a
request may issue when the completion at the head is held only by the set hazard;
``cpl_ready`` counts free completion slots after the current edge; and a record
returns to the free list when its completion is delivered. Two concurrent rounds
in the pipeline model are checked with one agent only, because the two-agent,
two-record size did not finish within five minutes. Parity, mask writes, the
crossbars, credits and the four-way victim choice are not modelled.

Each counterexample of a broken variant is a directed case of ``+test=directed``
(invalidation overtaking GU and GS, a request before its EACK, a completion meeting
a request to its set, the write slot, response-queue space with no response
credit, and a miss with no spare record).
