mut8: mutants of dir_slice8
===========================

dir_slice8 draws its own 30 mutants over all modules, because its netlist differs from
dir_slice's. At 25a5ce0 sign-off's mutants check caught 22 of them (73.3%, bar 26 of 30) and
passed the control draw. That run was not repeated here. The eight survivors of the "all"
draw were 2, 4, 5, 11, 12, 13, 24 and 26. We answered them with bench changes alone, and the
RTL and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - bench change
   * - 2
     - request crossbar favors link 1 after reset
     - ``arbitration`` starts with reads from both links to one bank in one cycle, and link 0's
       must be answered first
   * - 4
     - record 45 is released on ``deliver_valid[0]`` low
     - ``directed`` fills all 64 records a second time after a burst of completions held back
       by the response links, so a record freed twice is issued twice
   * - 11
     - a write to CNT_STALE_ACKS does not clear it
     - ``resets`` clears each counter in turn once the old-epoch acks have counted, and checks
       every counter after each clear
   * - 13
     - ack link 0 counts a flit for record 57 with valid low
     - while valid is low, the ack links carry the open rounds' records in turn with the
       current epoch
   * - 24
     - bank 2 takes every hit completion as busy
     - ``directed`` holds a recall's ack until a reader has taken the parity-dropped way again,
       in every bank, so the completion finds the line present and not busy
   * - 26
     - record 58 turns pending while the last issued count is zero
     - ``directed`` issues a round with no target once every record holds a finished round

The scoreboard now forgets the exclusive holder of a grant whose line a parity repair had
dropped, which the design's tables allow (the completion "writes nothing and still sends its
grant"), so the new parity case passes on the RTL.

Results
-------

The first draft (mut8-02) failed two runs on the unchanged RTL. The scoreboard refuses two
undecided requests to one line, so the arbitration case now reads two lines of one bank and
compares the answer edges. The held parity case granted S to a reader while the recalled
owner's ack was still held, which the single-owner check flagged, so the round now recalls a
shared line from two sharers and holds only one of them.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - all draw
     - control draw
     - survivors (all)
   * - sign-off at 25a5ce0
     - before
     - 22 of 30
     - passed
     - 2, 4, 5, 11, 12, 13, 24, 26
   * - mut8-03
     - 00ff93e
     - 26 of 30
     - 18 of 20
     - 4, 5, 12, 13
   * - mut8-05
     - 1d21b3d
     - 27 of 30
     - 18 of 20
     - 4, 5, 12

In mut8-03 the runs that caught them were ``arbitration`` (2), ``regport`` (11, since moved
to ``resets``) and ``directed`` (24 and 26). Mutant 13 survived there because the decoy named
only the lowest open record, and the mutated compare is the one for record 57. The counter
case moved because in ``regport`` it made CNT_STALE_ACKS count with acks that answer no
invalidation, which the agents' obligations do not allow. ``resets`` has old-epoch acks of
real invalidations instead. In mut8-05 the decoys take the open records in turn, and the
runs that fail are::

  2   arbitration  first conflict after reset: link 0's request answered at edge 563, link 1's at 562
  11  resets       counters after a write to counter 10: register 10 reads 00000057, expected 00000000
  13  directed     GE granted to agent 44 while agent 18 may hold line 02000dbd69 exclusive
  24  directed     RDX agent 60 txn 71 line 020003e2e2 (bank 2 set 92 ...) invalidated 0000000000000004,
                   expected 0000000000000008
  26  directed     GE response to agent 34 txn 11 line 02000dc442 without a request

Lines stay at 100% and branches at 99.4% (mut8-05).

dir_slice keeps passing with the changed bench (mut8-06-d6): bench 16 of 16 and faults 11 of 11.

Survivors that the ports cannot show
------------------------------------

Mutant 5 holds the register port's read-data load at 1, so ``reg_rdata`` follows the core's
held read data at every ``reg_clk`` edge. That data changes only when the core performs an
access, which needs the port's request level high and the core's acknowledge level low. The
request level rises only while ``reg_ack`` is low and falls a cycle after ``reg_ack`` rises,
and the core drops its acknowledge level only after that. So in every cycle with ``reg_ack``
high the mutant holds the same value that the design loaded with the acknowledge, and the two
differ only while ``reg_ack`` is low. The interface gives ``reg_rdata`` no meaning then, so
no check of the interface can catch it. It is not equivalent: it shows the next read's data
two or three ``reg_clk`` cycles before ``reg_ack`` rises.

Mutant 12 loses the reset of the core reset synchronizer's first stage. The stage loads 1 at
the first clock edge and keeps it, so at every release the second stage rises one edge early
and the internal core reset ends three or four edges after ``core_rst_n`` rises, instead of
four or five. It matters for every reset, not only a short one, and it is not equivalent.
At the ports everything after a core reset comes one core cycle earlier: the sweep's end,
the first counted ack and the first counted response or invalidation credit. The interface
counts credits from edge 6 and lets earlier ones be lost, and states no edge at which acks
start to count, so the mutant meets every rule that the bench checks. A test would need the
interface to state the edge of the sweep's end.

Survivor left open
------------------

Mutant 4 releases record 45 whenever the table's lowest delivery slot names 45 and delivers
nothing. It is not equivalent. With a copy of the RTL that releases every record this way
(mut8-07), the record that the slot names while idle, 63, is freed while its round is open,
and ``directed`` and ``arbitration`` both fail with ``record 63 used again while its round is
open``. For 45 alone the slot must name it without delivering, which happens when 45 is the
lowest pending record of a bank and is selected in the cycle before that bank's completion
queue stops taking completions. Record 45 then goes back on the free list while still
pending, and the ports show it only if the free list hands 45 out as a spare before its
delivery, so every lower record must be in use then and some bank must ask for a spare. The
two full fills in ``directed`` did not meet that order. A test would hold the acks of rounds
on records 0 to 44 in other banks, let bank 2 hold rounds on records 41 to 46, release only
bank 2's acks while its response link returns no credit, and start rounds elsewhere until the
free list reaches 45 while that record waits. We did not get to it.
