=======================
dir_slice interface
=======================

The slice talks to the fabric's mesh stop on its north edge, to the die's
multicast engine on its south edge, and to software through a register port on
its west edge. Requests, responses and invalidations are 64-bit flits on
credit-based links, and acknowledges are 16-bit flits on links without credits.
All fabric links run on ``core_clk`` and are sampled on its rising edge. The
decisions that the block takes for each request are given in the protocol tables
of plan.rst, and this page gives what is seen at the ports.

Ports
=====

North edge, ``core_clk``. Input and output delay 765 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - request flit valid
   * - ``req0_flit``, ``req1_flit``
     - in
     - 64
     - request flit
   * - ``req0_credit``, ``req1_credit``
     - out
     - 1
     - one request credit returned in each cycle it is high
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - response flit valid
   * - ``rsp0_flit``, ``rsp1_flit``
     - out
     - 64
     - response flit
   * - ``rsp0_credit``, ``rsp1_credit``
     - in
     - 1
     - one response credit returned in each cycle it is high

South edge, ``core_clk``. Input and output delay 530 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``inv_valid``
     - out
     - 1
     - invalidation flit valid
   * - ``inv_multicast``
     - out
     - 1
     - the flit is one of a multicast pair (header, then mask in the next cycle)
   * - ``inv_flit``
     - out
     - 64
     - invalidation flit
   * - ``inv_credit``
     - in
     - 1
     - one invalidation credit returned in each cycle it is high
   * - ``ack0_valid``, ``ack1_valid``
     - in
     - 1
     - acknowledge valid
   * - ``ack0_flit``, ``ack1_flit``
     - in
     - 16
     - acknowledge flit

West edge. The register port runs on ``reg_clk`` with input and output delay of
5 ns. The scan ports are static in ``func`` and run at 100 MHz in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``reg_clk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - 1
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read, stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 4
     - word address, stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (low until the flow inserts the chains)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - 1 in test, where both resets are taken straight from their pins, 0 in
       ``func``

The east edge has no pins. A flit output carries meaning only in a cycle in which
its valid is high, and ``reg_rdata`` only while ``reg_ack`` is high.

Flits
=====

Bit 0 is the least significant bit. Reserved and zero fields are sent as 0 and
ignored on receipt.

Request flit (``req0_flit``, ``req1_flit``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - opcode
     - 0 RDS read-shared, 1 RDX read-exclusive, 2 UPG upgrade, 3 EVN eviction
       notice
   * - [7:2]
     - agent
     - requester
   * - [15:8]
     - txn
     - requester's tag, echoed in the response
   * - [52:16]
     - address
     - line address: bank [18:16] (0 to 5), set [26:19], tag [52:27]
   * - [63:53]
     - reserved
     - 0

The line address is the one this slice sees. Its low three bits pick one of the
six banks, so the fabric's choice of slice must not use them, or one bank would
get all of the slice's traffic. Bank fields 6 and 7 lie outside the slice's line
range (obligation 3).

Response flit (``rsp0_flit``, ``rsp1_flit``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - type
     - 0 GS grant shared, 1 GE grant exclusive, 2 GU upgrade granted (the
       requester's shared copy is still valid), 3 RTY retry, 4 EACK eviction
       acknowledged (5 to 7 are not sent)
   * - [8:3]
     - agent
     - destination, the requester
   * - [16:9]
     - txn
     - the request's tag
   * - [53:17]
     - address
     - the request's line address
   * - [63:54]
     - zero
     - 0

Invalidation flit, unicast or multicast header (``inv_flit``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - target
     - target agent of a unicast, 0 in a multicast header
   * - [11:6]
     - record
     - record number, to be echoed in the ack
   * - [21:12]
     - epoch
     - current epoch, to be echoed in the ack
   * - [58:22]
     - address
     - line address
   * - [59]
     - back-invalidation
     - 1 when the line is a victim being evicted
   * - [63:60]
     - zero
     - 0

Multicast mask flit (``inv_flit`` in the cycle after a multicast header):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - targets
     - bit i set means agent i is a target

Ack flit (``ack0_flit``, ``ack1_flit``):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - record
     - record number from the invalidation
   * - [15:6]
     - epoch
     - epoch from the invalidation

A round with exactly one target is always sent as a unicast flit with
``inv_multicast`` low. A round with two or more targets is always sent as a
multicast pair, pointer rounds included. The header has ``inv_valid`` and
``inv_multicast`` high, and the mask flit follows in the very next cycle, again
with both high. Nothing else is sent on the link between them. A round with no
target sends nothing on the invalidation link.

Credits
=======

The sender on a credit link holds a counter that is zero after the reset. The
receiver returns its buffer depth as credits, one a cycle, once it can accept,
and afterwards one credit for each flit that leaves its buffer. A flit is sent
only with a credit in hand.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Link
     - Receiver's depth
     - Rules
   * - ``req0_``, ``req1_``
     - 8 (block)
     - The block returns its 8 credits only once it is accepting, and then one
       for each flit that leaves its buffer. While it is not accepting, credits of
       flits that leave are held back and returned once it accepts again.
   * - ``rsp0_``, ``rsp1_``
     - partner, 1 to 15
     - The block's counter is 4 bits and zero after the core reset.
   * - ``inv_``
     - partner, 2 to 15
     - The block's counter is 4 bits and zero after the core reset. A multicast
       pair needs two credits before its header is sent.
   * - ``ack0_``, ``ack1_``
     - none
     - The block absorbs two acks every cycle.

The block is accepting when its sweep is done, both AGENT_MASK words have been
written since the last core reset, and CONTROL.ENABLE is 1 (STATUS[1]). A flit
that the partner sends with a credit it holds is taken even while the block is
not accepting.

A credit that is high at rising edge t can carry a flit that the output flop
loads at edge t + 3 or later.

Latency
=======

A request whose flit is captured at rising edge t is answered, when the block is
otherwise idle and the line is not busy, by an output flop loaded at edge t + 7.
The response, or the header of the invalidation, is then on the link in the cycle
between edges t + 7 and t + 8, and a multicast mask flit follows one cycle later.
"Otherwise idle" means that no other request, completion or result is in the
block, the output link has a credit, and the bank holds its spare record. The
latency is the same for every bank. A miss that takes a victim sends its RTY and
the back-invalidation header at the same edge. Under load, completions, the order
at the result crossbar and the macro write slots add cycles.

On an otherwise idle block, a round's grant is loaded into its output flop 11
edges after the edge that captures the round's last ack in its input flop. Under
load this delay is free, also for completions that send nothing
(back-invalidations, and rounds whose grant left at XR).

Register port
=============

An access is a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and keeps them stable while ``reg_req`` is high.
2. The block performs the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The requester raises ``reg_req`` again only after
   ``reg_ack`` is low.

The request and the acknowledge each cross between the clock domains through a
two-flop synchronizer, and the block accepts a new request only once the core's
acknowledge of the previous one has dropped. An access completes (``reg_ack``
rises) within 10 ``reg_clk`` cycles while the core is out of reset and swept.
While the core is in reset or sweeping, an access waits and completes after the
sweep, and Resets gives the case of an access that is open when a core reset
begins. A write has taken effect in the core when ``reg_ack`` rises.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 7 19 15 7 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - CONTROL
     - rw
     - 0
     - [0] ENABLE
   * - 1
     - STATUS
     - ro
     -
     - [0] sweep done, [1] accepting, [2] AGENT_MASK_LO written, [3]
       AGENT_MASK_HI written, [25:16] epoch
   * - 2
     - AGENT_MASK_LO
     - rw
     - 0
     - [31:0] enabled agents 31 to 0
   * - 3
     - AGENT_MASK_HI
     - rw
     - 0
     - [31:0] enabled agents 63 to 32
   * - 4
     - PARITY_LOG
     - ro, write clears
     - 0
     - [31] valid, [30] overflow, [29] pointer half failed, [28] tag half failed,
       [12:10] bank (0 to 5), [9:2] set, [1:0] way
   * - 5
     - PARITY_INJECT
     - rw
     - 0
     - [0] arm, [1] invert par0, [2] invert par1, [6:4] bank (0 to 5)
   * - 6
     - CNT_LOOKUPS
     - ro, write clears
     - 0
     - requests decided (every opcode)
   * - 7
     - CNT_RETRIES
     - ro, write clears
     - 0
     - RTY responses
   * - 8
     - CNT_ROUNDS
     - ro, write clears
     - 0
     - rounds started, back-invalidations included
   * - 9
     - CNT_BROADCASTS
     - ro, write clears
     - 0
     - broadcast rounds started, including rounds on an exclusive line whose
       owner a parity repair has lost
   * - 10
     - CNT_STALE_ACKS
     - ro, write clears
     - 0
     - acks dropped (old epoch, no open round, excess)
   * - 11
     - CNT_PARITY
     - ro, write clears
     - 0
     - ops that found at least one parity error
   * - 12 to 15
     - none
     - ro
     -
     - read 0

Bits not listed read 0, and writes to them are ignored. A write to STATUS or to
addresses 12 to 15 is ignored. A write of any value to a counter clears it, and a
write of any value to PARITY_LOG clears all of its fields to 0. When a clear and
an event fall in one core cycle, the event is counted. The counter restarts at
that cycle's events, and an error found in that cycle becomes the new log.
Counters are 32 bits and wrap. Several banks can count in one cycle, so a counter
may advance by more than one. An event reaches its counter two core cycles after
the bank's decision (DC) or the ack's counter update that produced it.

A write to a mask word sets its "written" flag in STATUS, whatever the value,
until the next core reset. The enabled-agent mask is used only by broadcast rounds
and their ack counts. Pointer rounds target their pointers whether or not the
agent is enabled.

PARITY_LOG keeps the first error. When an op finds errors, it reports its lowest
failing way, with both half bits set if both halves failed. If several banks
report in one cycle while the log is empty, the lowest bank is logged and
overflow is set. While the log is valid, any error found by a later op sets
overflow and leaves the fields unchanged. Further failing ways of the same op are
repaired and counted once in CNT_PARITY but not logged.

PARITY_INJECT applies to the next op in the chosen bank that writes an entry of
its own (a repair does not count). That entry is written with the selected parity
bits inverted, and then the arm bit clears. An op that writes nothing leaves the
injection armed, and for dir_slice a bank field of 6 or 7 matches no bank and
leaves it armed until the register is written again.

Resets
======

Each reset pin must be held low for at least four cycles of its clock while that
clock runs. Inside the block, each reset passes a reset synchronizer and two
plain flops. The internal core reset begins two or three ``core_clk`` edges after
``core_rst_n`` falls and ends four or five edges after it rises. The register
domain behaves the same way on ``reg_clk``. From the assertion of a reset, the
partners on that domain's ports ignore the block's outputs, and the outputs reach
their reset values (valids, credits and ``reg_ack`` low) by the third rising edge.
No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Item
     - Core reset alone
     - Register reset alone
   * - request links
     - Buffered requests are dropped. Credits stay low until the block is
       accepting. The partners reset their credit counters with this reset.
     - not affected
   * - response and invalidation links
     - Queued results are dropped and the counters are zero. The first rising
       edge of ``core_clk`` after ``core_rst_n`` rises is edge 1. A credit that
       is high at edge 6 or later is counted, and one returned earlier may be
       lost.
     - not affected
   * - ack links
     - ignored, and not counted, until the sweep is done
     - not affected
   * - requests and rounds in flight
     - dropped without a response
     - not affected
   * - directory
     - swept to all invalid in 256 cycles
     - not affected
   * - registers
     - reset to the values in the map, STATUS flags clear
     - keep their values
   * - epoch
     - advances by one if a round has been issued since the last advance
     - not changed
   * - register handshake
     - An access still open when ``core_rst_n`` falls (``reg_req`` high and
       ``reg_ack`` not yet raised) is performed after the sweep with the held
       address and data, even if the core had performed it just before the
       reset, and ``reg_ack`` rises only then. This holds for reads and writes,
       for a request the core had not yet seen, and for one whose acknowledge
       was still crossing. An access already acknowledged is not repeated, and
       the reset clears what it wrote. If ``core_rst_n`` falls within a flop's
       setup time of the ``reg_clk`` edge that would raise ``reg_ack``, either
       outcome can occur.
     - ``reg_ack`` goes low and ``reg_req`` is ignored during the reset. An
       access the core has already performed has taken effect. A request the
       core has not yet performed, for example during the sweep, is dropped when
       the reset lowers it. After the reset a high ``reg_req`` is taken as a new
       access once the core's acknowledge has dropped.

A cold reset holds both pins low together for at least four ``reg_clk`` cycles
while both clocks run. It does everything listed for both resets and also clears
the epoch to 0. The first reset after power-up must be a cold reset.

First cycle after each reset:

* Core. The partner may send a request flit in the cycle after the block returns
  its first credit. Acks are counted from the first cycle after the sweep (STATUS
  bit 0), and any that arrive then are stale. Response and invalidation credits
  are counted as stated above.
* Register port. ``reg_req`` may be raised in the first ``reg_clk`` cycle after
  ``reg_rst_n`` rises. The block takes it once its own reset has ended, and the
  access completes after the sweep if the core is sweeping.
* After a core reset the first register accesses are normally the two mask words
  and CONTROL.ENABLE. Request credits follow within a few cycles of the last of
  these writes.

Epoch
=====

The epoch is a 10-bit count in every invalidation flit (bits [21:12]) and in
STATUS. An ack must echo the epoch and record of its invalidation. An ack counts
only if its epoch equals the current epoch, so acks from before a core reset are
dropped and counted in CNT_STALE_ACKS. A cold reset clears the epoch. Any other
core reset advances it by one if a round has been issued since the last advance,
so advances lie at least 257 cycles apart and an epoch value comes back after no
less than 309 us. Agents ack within 100 us (obligation 8), so an old ack can
never match.

A round counts as issued once the result crossbar has taken it, up to the cycle
before the internal core reset begins. A round taken after ``core_rst_n`` falls,
or whose flits are still in the block then, therefore advances the epoch although
the partners never see its invalidation. Software that needs the epoch after a
core reset reads it from STATUS.

Obligations of the agents, fabric and software
==============================================

The block's correctness rests on these rules. The bench checks that it keeps
them, and the protocol model assumes them.

1. A link partner sends a request only with a credit, keeps the reserved bits 0,
   puts the requester's own number in the agent field, and resets its credit
   counters with the block's core reset.
2. The partners of the response links have 1 to 15 buffer entries, and the
   partner of the invalidation link 2 to 15, because a multicast pair needs two
   credits before its header. They return their credits after the block's reset
   as stated in Resets.
3. For dir_slice, the fabric never sends a bank field of 6 or 7, which lies
   outside the slice's line range. The block routes such a request to bank
   (field & 3) so that nothing hangs, but its outcome is not specified.
   dir_slice8 uses all eight values.
4. An agent has at most one request open per line. It sends the next request for a
   line, an eviction notice included, only after it has taken the response to the
   previous one, so after an EVN it waits for the EACK.
5. An agent drops a line only by sending an eviction notice. At this slice's core
   reset it drops every line of the slice without one (rule 10).
6. Every target acks every invalidation exactly once, on either ack link, echoing
   record and epoch. It also acks when its own eviction notice for the line is in
   flight, when it no longer holds the line, when it is not enabled (pointer
   rounds ignore the mask), and when the invalidation carries an old epoch.
7. An invalidation can overtake a grant, because grants and invalidations travel
   on different links and leave the block in no fixed order. An agent that gets
   an invalidation for a line on which its own RDS, RDX or UPG is open holds the
   ack until it has taken that request's response. It performs at most the one
   access the request was for, then drops the line and acks. An invalidation for
   a line with no open request, or only an open EVN, drops the line and is acked
   at once.
8. Every ack leaves the agent within 100 us of the invalidation's arrival,
   including any wait under rule 7.
9. Software sets an agent's enable bit before the agent sends any request to the
   slice, and clears it only after the agent has dropped every line of the slice
   and taken the EACKs.
10. At the slice's core reset every agent writes back and drops every line of this
    slice, and forgets its open requests to it, which get no response. Software
    writes both mask words and sets CONTROL.ENABLE only after it has confirmed
    this.
11. A cold reset is used only when no ack of an earlier epoch can still arrive,
    that is when the agents and the multicast engine are reset as well.
12. The register requester follows the four-phase rules and returns its own
    handshake to idle at ``reg_rst_n``.
13. Agents take every response and invalidation without waiting for anything,
    because a held ack waits for a response (rule 7), and a response that waited
    for an ack could then never arrive.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both request links to one bank in one cycle
     - Both requests enter the bank queue in that cycle when it has two free
       entries, link 0's ahead of link 1's. When it has one free entry, one
       request enters. Link 0 wins the first such conflict after reset, and then
       the loser of the last conflict wins the next. The other request follows
       in a later cycle.
   * - Requests on different links
     - Their order is free.
   * - Requests on one link
     - They enter their bank queues in link order. A head waiting for a full bank
       queue holds up the link behind it.
   * - Two requests to one line
     - They are decided in bank-queue order, each against the entry left by the
       one before. If the first starts a round, the second finds the line busy and
       gets RTY (EACK for an EVN).
   * - Two requests to one set
     - Same as above. The later one waits for the earlier one's write, with no
       forwarding. If the earlier one takes the last free way, the later one
       misses into a full set.
   * - A completion and a request in one bank
     - The completion issues first. When the completion's set still has a write
       in flight, a request to a set without one may issue ahead of it.
   * - Responses of different banks
     - Up to two leave per cycle, round robin over the banks. With every bank
       waiting and one link with credit, they leave in cyclic bank order.
   * - Responses of one bank
     - At most one per cycle, in decision order, on ``rsp0`` or ``rsp1``. The
       grant of a round with no target leaves ahead of the responses of that
       cycle and may pass older responses of its bank.
   * - Which response link
     - The first response of a cycle takes ``rsp0`` if it has credit, otherwise
       ``rsp1``. The second takes the other link.
   * - Invalidations
     - One per cycle, or one multicast pair every two cycles. One bank's leave in
       decision order. Banks are served round robin among those with a message.
       When the winner lacks credits (two for a multicast), no other message takes
       the link until its credits are in hand.
   * - A grant and an invalidation for one line and agent
     - No order. The invalidation may leave first (rule 7).
   * - A miss that takes a victim
     - The RTY and the back-invalidation come from one op. Their order is free.
   * - A broadcast round with no target
     - Nothing on the invalidation link. For a request round the grant leaves on
       a response link in the cycle the result crossbar takes the round, and a
       ready request round with no target goes ahead of every other invalidation
       message. A back-invalidation frees its way with no message. Either kind
       can be taken in the cycle of a multicast mask flit.
   * - Two acks to one record in one cycle
     - Both count. If the counter was 1, the second is excess and counted stale.
   * - Ack with an old epoch
     - Dropped and counted in CNT_STALE_ACKS.
   * - Ack to a record with no open round
     - Its counter is 0, so it is dropped and counted in CNT_STALE_ACKS. This
       includes an ack that arrives in the cycle its record's counter is set.
   * - Ack during a core reset or sweep
     - Ignored and not counted.
   * - Mask write around a broadcast round
     - The round takes its targets and its count from the registered mask copy in
       the cycle the result crossbar takes it, so both always agree. Whether a
       write a few core cycles before or after that cycle is included is free. An
       agent removed by the write still acks if it was targeted (rule 6).
   * - Mask write and a pointer round
     - Pointer rounds do not use the mask.
   * - Register clear and a counted event in one cycle
     - The counter restarts at that cycle's events, and a parity error found in
       that cycle becomes the new log.
