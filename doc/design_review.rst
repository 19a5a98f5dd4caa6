=============
Design review
=============

Rows R1 to R12 are the findings of the plan's review against the requirements,
which worked concrete cases through it before design work began. Rows S1 to S5
come from a second review of the specification's reset, epoch and broadcast
rules. Rows W1 to W36 are weaknesses found in the RTL, the bench and the flow
runs, and their fix column gives the status. Each row gives the failing case,
its severity, what the design now does, and the test or run that covers it.
The bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 1.35 lookups a cycle (six banks) with one in eight invalidating there
       are 0.169 rounds a cycle against 2 acks a cycle, so a round may average
       only 11.9 acks. Broadcast rounds cost up to 63, and the 64 records limit
       the mean round lifetime.
     - serious
     - Both budgets are derived in the specification (11.9 acks a round, at most
       344 cycles an open round with six records held as spares). The workload
       run states its broadcast share and ack delay and reports ack-link use.
     - ``+test=workload`` (sustained rate, broadcast share, ack-link use),
       ``+test=broadcast_heavy`` records the lower rate as a measured limit; the fault
       ``r1_record_budget`` (16 free records) puts the finding back and fails the
       directed run of both blocks
   * - R2
     - A miss to a full set takes a victim and is retried while the
       back-invalidation is open. The set still looks full, so the retry evicts a
       second line, then a third and a fourth, each holding a record.
     - serious
     - A victim is taken only when no way of the set is busy, otherwise the miss
       gets RTY and starts nothing. The victim keeps its tag while busy.
     - ``+test=directed`` (victims: exactly one back-invalidation per full-set
       miss), protocol model with a one-way set and two lines; the fault
       ``r2_victim_while_busy`` puts the finding back and fails it
   * - R3
     - The broadcast ack count was taken at DC from the mask, but the target mask
       only at XR. A mask write in between gives more targets than acks (early
       grant) or fewer (line busy for ever).
     - serious
     - A broadcast round carries only a flag from the bank. XR takes targets and
       count from one registered mask copy and its registered popcount.
     - ``+test=directed`` (mask write around a broadcast round, count checked
       against the targets sent); the fault
       ``r3_count_from_live_mask`` puts the finding back and fails it
   * - R4
     - With all 64 records held, a request that needs a round marks its line busy
       and then waits at XR for a record for hundreds of cycles, breaking the
       latency and blocking the line.
     - serious
     - Each bank holds one spare record number. DC starts a round only with a
       spare in hand, otherwise RTY without marking the line busy.
     - ``+test=directed`` (all records held: every request leaves by E7, no line
       left busy), pipeline model with the spare rule; the fault
       ``r4_busy_without_spare`` puts the finding back and fails it
   * - R5
     - After a core reset alone, a late ack for old record 0 completes the new
       round on record 0 and grants exclusive while a sharer still holds the
       line. Credit counters reload while partners still hold old flits.
     - serious
     - An epoch rides in every invalidation and ack, and acks of an old epoch are
       dropped and counted (widened to 10 bits by S5). Partners reset their
       credits with the core reset, and requests in flight are dropped without a
       response.
     - ``+test=resets`` (core reset in mid-traffic, old-epoch acks after the
       sweep, access in the first cycle after the reset); the fault
       ``r5_ack_epoch_ignored`` puts the finding back and fails it
   * - R6
     - A flop on the same clock leaf as a directory macro gives about -30 ps of
       hold at FF on each of the 1,656 inputs of the twelve directory macros,
       which would need thousands of hold buffers.
     - serious
     - Each macro is clocked 55 ps at FF ahead of the earliest flop that drives
       its write data, as a written deliberate skew, within a bound that keeps
       its read data 15 ps of hold at SS (the plan's Macro hold skew). A lead of
       about 40 ps from the mean of the driving flops, as first planned, still
       left a hold buffer on most macro inputs (W11).
     - Clock-tree runs full-02 and full-03 with the first rule: 2,823 of
       full-03's 7,152 hold buffers sat on macro inputs (runs/cts-01.rst). Run
       full-04 with the present rule: 182 of 4,571 after the tree, 195 of 5,525
       in the signed-off block, and signoff-06 meets hold everywhere (+7.4 ps
       worst at FF).
   * - R7
     - The flow SDC held ``scan_en`` by case analysis, so hold repair never saw a
       scan path and no clock passed the gates with their test enable held.
     - minor
     - The flow SDC leaves ``scan_en`` and ``test_mode`` free. Only the signoff
       modes hold them.
     - ``signoff run``, ``shift`` mode at FF: hold slack not negative. In
       signoff-01 it was -8.4 ps on 13 endpoints; in signoff-05 (full-03 after
       its ECO rounds) it is +6.6 ps, and in signoff-06 (full-04) +7.4 ps.
   * - R8
     - One feed point per 50 um bump gave a static drop of 2.8 to 3.2% against 3%
       at the bank rows' 1.7 W/mm2.
     - minor
     - Each bump is modelled as points on the M9 straps under a 16 um pad, and
       the specification states the power estimate.
     - IR run with the workload's power: at most 3% per rail. In signoff-01
       VSS read 3.106% (21.7 mV) at a record macro. With the record macros'
       own M5 straps, signoff-05 and signoff-06 read VDD 1.44% and VSS 2.15%.
   * - R9
     - The idle latency case did not exclude a completion in the request's RD
       cycle, three results meeting at XR, two invalidations on one link, or a
       multicast's mask flit.
     - minor
     - The 7-cycle case is a request in an otherwise idle block, counted at the
       header flit. The order at XR is given in interface.rst.
     - ``+test=latency`` (each bank alone, minimum and maximum idle latency)
   * - R10
     - "One op every two cycles" allowed an issue at t + 3 after an issue at t, so
       the second op's read meets the first op's write on the single-port macro.
     - minor
     - An issue at t reserves the macros at t + 3 for its write.
     - assertions inside ``dir_bank`` on macro port use, pipeline model
   * - R11
     - A register-port reset cleared the held address and write data while the
       core still saw the request, so the core could write zero to address zero.
     - minor
     - The held address, write data and read data have no reset.
     - ``+test=regport`` (register reset alone in mid-access, access in the first
       cycle after it)
   * - R12
     - Every flop resets synchronously, so a flop behind a clock gate whose enable
       is low during reset is never reset.
     - minor
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state Icarus run (``make check-fourstate``): passes; it fails on a
       copy of the RTL with one control flop's reset removed
   * - S1
     - A broadcast round whose only enabled agent is the requester finds no
       target. DC set only a flag, XR computes zero acks, no ack ever comes, and
       the line stays busy.
     - serious
     - XR sends the grant at once on a response link and writes the record with
       ``granted`` set and a count of zero. The round completes through the
       normal completion path, which clears busy (or frees the way of a
       back-invalidation) without a second grant.
     - ``+test=directed`` (broadcast round and broadcast victim with no enabled
       target); the fault
       ``s1_zero_target_never_completes`` puts the finding back and fails it
   * - S2
     - A core reset empties the directory while agents still hold lines, so a
       later write is granted without invalidating them.
     - serious
     - Agents must write back and drop every line of the slice at its core reset.
       The block returns no request credit until software has set CONTROL.ENABLE
       after confirming that.
     - ``+test=resets`` (no credit before ENABLE, bench agents drop their lines at
       the reset)
   * - S3
     - After a core reset, requests run before software restores the enabled
       mask, and broadcast rounds miss the agents that hold the line.
     - serious
     - The mask resets to zero. No request credit is returned until both mask
       words have been written since the reset and ENABLE is set.
     - ``+test=resets``: after a core reset, the low mask word and ENABLE are
       written and no credit may come for 100 cycles; the high word then
       releases them. A copy of the RTL that ignores the high word fails it, and the fault
       ``s3_credit_without_high_mask`` puts the finding back and fails it
   * - S4
     - A reset asserted asynchronously reaches the synchronous reset logic out of
       step with the clock, so part of a flit's flops reset in one cycle and the
       rest in the next.
     - serious
     - Every reset synchronizer output passes two plain flops in its own domain
       before any synchronous reset or clock-gate enable, and those paths are
       timed normally.
     - ``+test=resets`` (reset asserted in mid-traffic, no partial flit on any
       link), ``signoff run`` timing of the reset paths
   * - S5
     - A one-bit epoch comes back to its old value after two core resets, so a
       very late ack can complete a new round.
     - serious
     - The epoch is 10 bits and advances at a core reset only if a round has
       issued since the last advance, so advances are at least 257 cycles apart
       and a wrap takes at least 309 us. Agents must ack within 100 us.
     - ``+test=resets`` (old-epoch acks after two core resets, with and without a
       round between); the fault
       ``s5_one_bit_epoch`` puts the finding back and fails it. No run sends an
       ack from two epochs back, so a one-bit compare in the ack ingress alone
       would not be caught.
   * - W1
     - The result crossbar's round robin considers only messages that can go
       now. A multicast needs two invalidation credits, so while the credits
       never reach two, unicasts of other banks are taken and the multicast
       waits for as long as that lasts.
     - serious
     - Fixed. The round robin runs over every bank with a message, and a winner
       without its credits holds the link until they arrive.
     - A crossbar unit run in which a multicast behind steady unicasts, with one
       credit returned every third cycle, left after 11 cycles (before the fix it
       never left in 80). The top-level bench has no such case yet.
   * - W2
     - The result crossbar's select path was about 1.09 ns before placement,
       against the 1.176 ns period, leaving too little for wires across the
       middle strip.
     - serious
     - Fixed. The bank computes the target count and the unicast target in its
       WR stage, and XR forms each bank's candidate before its round robin. The
       select logic went from 864 ps to 753 ps before placement.
     - Placement runs place-02 and place-03 in runs/. At place-03 the select is
       among the worst paths at -43 ps, within the bar for that stage.
   * - W3
     - In an early trial with RVT cells only, the ``dir_bank`` DC stage missed
       the period by 18 ps.
     - minor
     - None needed so far. With LVT and RVT cells no DC path is among the
       failing paths at placement.
     - Placement run place-03 in runs/
   * - W4
     - At placement the ack update loop (epoch compare, record decode, 64
       counters, pending bits) was the worst path family, at -84 ps over 72
       endpoints.
     - serious
     - Fixed. The ack ingress compares the epoch and decodes the record in its
       second register. The epoch changes only in the first cycle of a core
       reset, while acks are ignored.
     - Placement run place-03 (the family is gone from the failing paths) and
       every bench run
   * - W5
     - Two mutants survive every mutants run: bank 2's LK-stage clock gate stuck
       open, and bank 4's RD-stage gate closed during reset.
     - minor
     - Open. Neither mutant changes any output, since the valid bits are ungated
       and reset and the gated data registers have no reset term, so no test at
       the ports can catch them. The bench may not reach inside the block, and
       the mutants are simulated without the RTL's assertions, so a gate
       assertion would not see them either. ``make check-gating`` catches both
       by watching the gates.
     - Runs mutants-gating and mutants-ports (runs/mutants-02.rst); signoff-05
       mutants 28 of 30 and 20 of 20
   * - W6
     - Hold read about 20 to 24 ps worse once extracted than at global route, in
       full-02 and full-03, so the block missed hold at FF after routing and
       needed three ECO rounds.
     - serious
     - Cause found in run rc-01: the tree stage's split had copied the root
       buffer onto the clock port's net, which then ran 215 um unbuffered to half
       the tree, and that half came out 4 to 10 ps later once extracted. The
       platform's wire RC was kept, since no RC setting closed the gap. The split
       now leaves the trunk and any buffer fed from the port whole. In full-04 the
       worst FF hold endpoint read 13.1 ps at global route and -3.4 ps extracted
       (16.5 ps, against 23.9 in full-03), and the 1st percentile of the change
       on FF hold endpoints under 30 ps went from -18.5 to -8.3 ps. The aim of
       about 5 ps is not met.
     - Runs rc-01 and full-04 (runs/rc-01.rst, runs/full-04.rst)
   * - W7
     - Clock nets split in a second ECO round moved an upper level of bank 5's
       lookup clock tree and cost 15.2 ps of setup and 2.5 ps of hold at SS.
     - serious
     - A split net has no wires until its round has routed it, and the same
       round's hold repair timed it without them (eco-06). The ECO stage now
       reads clock-pin slew where sign-off does, on register clock pins at TT
       with 3 ps of margin, in a session of its own (flow/clock_slew.tcl), and
       a round either splits the listed nets or repairs timing, never both, so
       that timing is repaired only on the extracted parasitics of every net
       (906d77f). The split itself is unchanged, and no build has needed one
       since.
     - Runs eco-03 and eco-04 (runs/full-03.rst), full-04 (runs/full-04.rst),
       rel-f (runs/rel-f.rst, W19), eco-06 (runs/eco-06.rst): no net over the
       limit at TT on rel-f's finished block, one timing round, clean
   * - W8
     - The block that signoff-05 passed was made by scripts that were changed
       afterwards, and four of its split buffers were renamed by hand in the
       database before sign-off. A block must be signed off on what ``make``
       builds from one commit.
     - serious
     - Each ECO round names its split buffers after itself. Run full-04 is
       ``make signoff`` in a clean clone of one commit with an empty build
       folder, and no step by hand.
     - Runs full-04 and signoff-06
   * - W9
     - Thread counts came from the caller's environment: full-03 was placed on
       four threads and routed on eight, so no run could be repeated exactly.
     - minor
     - The Makefile fixes them: eight threads for the OpenROAD stages, twelve for
       routing and the ECO rounds, twelve sign-off jobs.
     - Run repeat-01: one commit built twice side by side gave identical
       databases up to placement
   * - W10
     - Each ECO round removed every signal wire and routed the block anew, a
       fixed three times. Every net's parasitics moved, so each round met new
       misses.
     - serious
     - Rounds run only while the flow's extraction shows a violation, none when
       the finished block is clean, at most three, and the stage fails if any
       remain. Routing only the touched nets was tried and left 23 M2 shorts
       after two passes of 39 minutes in all, so a round still routes the whole
       block.
     - Runs eco-trials (runs/eco-trials.rst) and full-04
   * - W11
     - full-03 inserted 7,152 hold buffers after the tree for 13,394 registers,
       2,823 of them on macro inputs, because the macros' feed nets were picked
       from arrivals read before the new clock nets had parasitics and from the
       mean of every launching flop.
     - minor
     - Each macro is clocked 55 ps at FF ahead of the earliest flop that drives
       its write data, within a bound that keeps its read data 15 ps of hold at
       SS (see the plan's Macro hold skew). 4,571 hold buffers, 182 of them on
       macro inputs. The largest class is now scan hops under one clock gate
       (1,865 buffers at 0.7 ps of mean skew), which is padding to the 15 ps hold
       margin. The margin is kept.
     - Runs cts-01 and full-04 (``make tree-reports``)
   * - W12
     - The mean register clock latency at SS rose from 359 to 421 ps with the
       ICGx3 gates, over a third of the period.
     - minor
     - The cause was the slew split reaching the trunk, which moved the centre
       and tap buffers into the south bank row and the root 57 um from the port.
       The trunk is never split. Mean latency 354.8 ps at SS and 215.7 ps at FF
       after the tree in full-04.
     - Runs cts-01 and full-04 (scripts/clock_latency.tcl)
   * - W13
     - The bench's reference model predicted an epoch one behind the design's in
       2 of 84 core resets with traffic in flight.
     - minor
     - The design follows the epoch rule, so the bench was fixed. The block takes
       rounds until its internal reset begins, two edges after the pin falls,
       while the bench stopped watching at the pin and told the model of a round
       only from its flits. The bench now watches the outputs until the internal
       reset begins and counts a round at its header. A round taken in the last
       cycle before the internal reset shows at no port, so where one may have
       been taken the bench reads the epoch from STATUS and accepts the model's
       value or the next. That case stays a gap of the model.
     - ``+test=reset_traffic`` (core resets with requests, rounds and acks in
       flight, one followed by a second reset during its sweep, a lone round at
       three offsets from the pin); the fault ``w5_epoch_every_reset`` fails it
   * - W14
     - The trunk is kept out of the clock-net split twice: by a list of trunk
       nets in the tree stage and by the trunk buffer names in the split itself
       (flow/liberty.tcl). The first is now redundant.
     - minor
     - The list is removed from flow/cts.tcl; the split's own guard keeps the
       trunk. dir_slice's next release build must be made again from an
       empty folder, as for any change to a stage input.
     - Reading of flow/cts.tcl and flow/liberty.tcl; full-04 logs every trunk
       net that the list skips; cts-03 (runs/place-d8-01.rst): with and
       without the list the slew rounds split the same 25, 46 and 65 nets
   * - W15
     - The hold-buffer report names one example path for each class, and two
       runs on the same database named different capture pins of the same tree
       at the same skew. The class table itself repeated exactly.
     - minor
     - Open. The example is for reading only, and no figure rests on it.
     - ``make tree-reports`` on full-04, run twice (in ``make signoff`` and
       after the session script was shared)

   * - W16
     - ``make signoff`` on an empty build folder ran sign-off before the
       hand-off views, so the rebuilt check found no build/handoff/ and failed
       (clean-01). Make stopped there, no view, own check or report was made,
       and ``--record`` had already rewritten runs/signoff.csv from the failed
       run. The bank note read the newest latency log of any sign-off folder.
     - serious
     - The views come first, and the bank note and the latency check read the
       latency run of ``make bench``, in a folder of its own (0d4663a). A
       sign-off that fails puts runs/signoff.csv back as it was before the run,
       and the own checks and reports run either way before ``make signoff``
       exits with the error.
     - Run rel-h (runs/rel-h.rst): ``make signoff`` on an empty build folder
       at 906d77f built the views, ran sign-off, which failed rebuilt against
       release 1.0's views (6 of 9 views differed), and put runs/signoff.csv
       back; its own checks had begun when it was stopped by hand. After
       ``make handoff-update`` (cd1d94e), ``make signoff`` there passed
       (signoff-07) and ran every own check and report. rel-i, a second clean
       build, passed rebuilt against rel-h's committed views
   * - W17
     - The flow did not repeat. clean-01, a clean build of release 1.0 on a
       second machine of the same kind, had 4,570 hold buffers after the tree
       against full-04's 4,571, 651 against 627 after the global-route repair,
       and one ECO round against three. Two clean builds of one commit on one
       machine (rel-a, rel-b) then placed every cell alike but mirrored five
       cells otherwise.
     - serious
     - Routing repeats from one tree database, step by step (repeat-02), so
       the difference entered in placement. Global placement's own repair
       leaves the instance and net slots it frees in an order that changed
       with the session's environment (repeat-03), and the objects made later
       take those slots, so the port buffers of ``ack0_flit`` got other
       numbers and ``optimize_mirroring``, in the same session, broke ties
       otherwise (mirror-01). Placement now runs in three sessions (4e1137b)
       and puts the free slots in one order before scan stitching (01b9321).
       clean-01's databases were not kept, so its cause is the likely one, not
       a shown one.
     - Runs repeat-02, mirror-01, repeat-03, and rel-f and rel-g: two clean
       builds of 01b9321 from two environments, equal byte for byte from
       synthesis to the finished block and after the first ECO round
       (7_eco_1.odb, its DEF and netlist); CI's ci-09 placed the block into
       the same database. rel-h and rel-i, two clean builds of 906d77f from
       two environments, were equal in every database compared, the GDS, the
       netlist and every hand-off view but the SPEF's date line (runs/rel-h.rst).
       A second machine parted from them in global placement (W20). A scratch
       trial left 94 bytes of the global-placement database unequal after the
       slots were ordered, with
       every object's number equal; what they hold was not found
   * - W18
     - The SDC, Liberty and MANIFEST views depend on the build: the port
       budgets' reference register, every Liberty arc and both digests changed
       between full-04 and clean-01, so the release run on clean-01 failed
       rebuilt.
     - minor
     - doc/handoff.rst lists the views that depend on the build and how far
       full-04 and clean-01 differed, and states that the die takes every view
       from one build. The committed views come from the build that the
       release run judges.
     - The rebuilt check of sign-off on every build: release-01 on full-04's
       views; rel-h's first sign-off against release 1.0's views failed it
       (981 to 1,202 Liberty entries, both SDC files, the MANIFEST); rel-i's
       passed it against rel-h's committed views (runs/rel-h.rst)
   * - W19
     - The ECO stage does not close the block that the changed placement
       gives. rel-f (01b9321) finished with 22 violations; its three rounds
       split 18, 11 and 1 clock nets and added 479, 208 and 147 hold
       buffers, and left 114, 196 and 105 violations, the last all hold (SS
       -17.8 ps, TNS -697 ps; FF -7.1 ps). The stage failed and ``make
       signoff`` stopped before the views and sign-off. full-04's block,
       with 4,571 hold buffers after the tree against rel-f's 4,874, closed in
       three rounds.
     - serious
     - Cause (eco-06): the ECO counted a clock net as slow when any sink,
       clock-buffer inputs among them, read over 60 ps at SS, while sign-off
       holds register clock pins to 60 ps at TT. rel-f's finished block had no
       register clock pin over 56.2 ps at TT, so its 30 splits were needless,
       and each round's hold repair timed that round's splits without wires:
       in the third round it started from a worst of -9.5 ps and named none
       of bank 1's lookup registers, which the extracted block had at up to
       -21.5 ps, and left them. Fixed as in W7
       (906d77f).
     - Runs rel-f (runs/rel-f.rst) and eco-06 (runs/eco-06.rst): the stage of
       906d77f on rel-f's finished block ran one timing round (14 hold
       buffers) and left no violation: setup +20.3 ps, hold +15.9 ps at SS
       and +8.2 ps at FF, as it did through make in rel-h and rel-i
       (runs/rel-h.rst), whose sign-off then passed (signoff-07)
   * - W20
     - The flow did not repeat on a second machine. rel-j, a clean build of
       1656efd on a machine whose CPU has FMA, gave rel-h's netlist and
       power-grid database but another global-placement database
       (e044d0ace5c3faa3 against 1b0cfaa3a085702a), with the same placement
       and other stored numbers; from detailed routing on, 19,462 of 64,153
       nets were wired otherwise. Its sign-off failed rebuilt against rel-h's
       views (both SDC files, 96 to 134 entries of each Liberty view, the
       MANIFEST), with setup +10.8 ps against +20.3.
     - serious
     - Cause: glibc picks its libm routines by the CPU at run time and takes
       variants built for FMA where FMA is usable; their results differ in the
       last bits (a hash of one million exp, log and pow results changed with
       the setting below). The Makefile exports
       ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4`` to every tool that
       make starts (763e5e9); signoff runs without it. The content stamps do
       not hold the environment, so a build folder made before 763e5e9 is to
       be emptied.
     - Runs rel-j and rel-k (runs/rel-j.rst): the placement stage of 1656efd
       on the second machine gave e044d0ace5c3faa3 twice, and with the
       setting 1b0cfaa3a085702a and rel-h's 3_place.odb; rel-k, a clean build
       of 763e5e9 there, gave rel-h's bytes in every database compared, the
       GDS and the netlist; release-04 at fe27f90 on its build: SIGNOFF PASS, 31 checks,
       rebuilt 9 of 9 and record 37 of 37
   * - W21
     - write_sdc wrote the macros' twelve ``set_timing_derate`` lines in
       another order on the second machine than on the first, with equal
       values, so the hand-off SDC files of two equal blocks differed and
       rebuilt would fail on them.
     - minor
     - scripts/handoff_sdc.tcl puts each run of such lines in the order of the
       cell's name, a stable sort that keeps the last line of a cell last
       (613985a); the views were committed from rel-k at fe27f90.
     - rel-k's views before 613985a against rel-h's: only the two SDC files
       differed, in those lines; ordered, rel-j's and rel-k's written shift
       constraints are equal (runs/rel-j.rst)
   * - W22
     - In dir_slice8's first placement (place-d8-01) an east bank's lookup
       target reached the register file's write word through an OR5 placed by
       the register file: ABC had folded the decode of the parity-injection
       bank field into each bank's parity logic, and the path crossed the die
       twice in one cycle (-122.0 ps at placement).
     - serious
     - Fixed. Synthesis keeps the ``inject_arm`` nets (flow/synth.tcl), so the
       decode stays by the register file.
     - Run place-d8-05, with W23 and W25: -1.4 ps and TNS -3.3 ps at placement,
       against -122.0 and -11,824 in place-d8-01 (runs/place-d8-01.rst)
   * - W23
     - With four banks a row the record macros took the bank boundary at the
       die's centre line; the eight-bank result crossbar settled 18 um west of
       the centre and the east banks' invalidation queues missed it by up to
       90.5 ps at placement (197 endpoints).
     - serious
     - Fixed. The record macros take the inner boundary nearest the centre but
       off the centre line, which is left to the result crossbar
       (flow/floorplan.tcl); dir_slice's boundaries are unchanged.
     - Run place-d8-03: -74.1 ps and TNS -4,193 ps at placement, against
       -122.0 and -11,824 (runs/place-d8-01.rst)
   * - W24
     - The tree stage fed a macro's clock buffer from its own output net, which
       hangs on the same branch, when that net's arrival came nearest to the
       target: a loop that left bank 1's east macro unclocked, and the stage
       stopped with STA-2200 (dir_slice on the netlist of W22's trial).
     - serious
     - The macro buffers' own nets are no candidates (flow/cts.tcl). No earlier
       result changes, since a run that picked such a net failed. With the fix
       the stage completed on that netlist (417 s); bank 4's read data hold at
       SS then read -9.7 ps at the tree stage (open, with W22).
     - Run cts-03 (runs/place-d8-01.rst)
   * - W25
     - Scan stitching moved a chain's last flop back one place while it was a
       synchronizer's first stage. A chain that ended on two first stages then
       swapped them for ever, and the placement stage never ended (dir_slice8's
       register-clock chain, with the ``inject_arm`` nets kept in synthesis).
     - serious
     - Fixed. The last flop that is no first stage is moved to the chain's end
       (flow/scan_stitch.tcl). A chain that ended on one first stage is
       stitched as before.
     - Run place-d8-04: its log stopped after chain 14 of 16, with one thread
       busy; place-d8-02, with the same synthesis change, had stopped in the
       same stage (runs/place-d8-01.rst)
   * - W26
     - A register access still open when a core reset alone began could take the
       core's acknowledge pulse from before the internal reset, so ``reg_ack``
       rose during the reset and the write was lost.
     - serious
     - Fixed (f6e1c49). A flag set by ``core_rst_n`` keeps the request up and
       discards that acknowledge, so the core performs the access after the
       sweep. The crossing entry of ``register_file.ack_level_reg`` and a new one
       for the flag give the reason.
     - ``+test=reset_regport``; fault ``x1_ack_across_core_reset``; runs
       bench-old-01, faults-02, signoff-08 (crossings 8 of 8)
   * - W27
     - A pointer-half parity error on an E entry turned it into B with no
       pointers, so a later RDS was granted while the owner still held the line.
     - serious
     - Fixed (86510bc, 05f67f3). The entry stays E with count 0, and RDS, RDX
       and UPG to it recall the line with a broadcast round.
     - ``+test=parity_exclusive``; fault ``x2_exclusive_repair_to_broadcast``;
       runs bench-old-01, mut-m7-04
   * - W28
     - At eight banks the sustained rate was below 0.225 on the workload run
       (0.2068 to 0.2121 over the window). That run's broadcast share grew
       from none to 24 to 30% over the window as lines turned B, and from about
       its middle the acks that 0.225 needs were more than the two ack links
       carry, so the links, not the block, set its rate.
     - serious
     - Fixed in the bench. The workload run gives each line its own set of
       agents, so the broadcast share settles in the warm-up and stays inside
       the plan's budget, and it fails where a third of the window needs more
       than 2 acks a cycle at 0.225. dir_slice8 sustains 0.2394 to 0.2402 on
       it. The crossbar takes both heads into one bank queue (e036d79).
     - ``+test=workload``; runs bench-v1 (runs/bench-v1.rst), rate-u2-01,
       rate-u2-02 (runs/rate-u2.rst)
   * - W29
     - The review faults were judged only at six banks. At eight banks the
       directed run's mask-write trials missed R3's fault, and at six banks the
       workload run no longer missed its rate with R1's 16 free records.
     - minor
     - Fixed in the bench. The mask-write trials try every offset on both links,
       and dir_slice's R1 fault names the directed run.
     - Runs r3-a to r3-d8, faults-02, signoff-d8-02 (faults 11 of 11)
   * - W30
     - dir_slice8 draws its own mutants, and the bench caught 22 of 30 of them.
     - minor
     - Bench tests added (runs/mut8.rst). Two survivors cannot be seen within
       the interface; one, record 45 released without a delivery, needs a
       directed sequence that is not written (open). Two of the control draw
       survive (18 of 20): the multicast output's reset value, which shows only
       while ``inv_valid`` is low, and ``cpl_clear``'s set compare in
       rtl/dir_bank.sv inverted, which lets a completion issue into a set
       that a read op holds; no run provokes that case, and no test for it is
       written (open).
     - Runs mut8-05 (27 of 30), signoff-d8-02, signoff-d8-06 (27 of 30, 18 of
       20)
   * - W31
     - Taking both link heads into one bank queue puts the select of the head's
       bank queue state in front of every bank's push, free count and entry
       clock gates. On dir_slice the path from an ingress entry to a bank
       queue's free count was at -12.7 ps at SS after routing, and three
       rounds of the resizer's repair left -4.6 ps.
     - serious
     - Fixed in the ECO stage (8fd7c3e). A timing round swaps the logic cells of
       paths within the setup margin to their SLVT masters, which moves no wire.
       rel-p's round swapped 41 cells and went from -12.8 ps to +22.7 ps at SS.
       Working out each bank's takes locally would shorten the path in the RTL
       and was not done.
     - Runs rel-p, rel8-d; signoff-09 (+22.7 ps at SS), signoff-d8-03 (+5.1 ps at SS)
   * - W32
     - With two heads taken into a queue with two free entries, the first
       conflict of the arbitration run met an empty queue, and no run checked
       the alternating priority at one free entry. A reset value of 1 or a
       priority that never moves passed the bench.
     - moderate
     - Test added (7515e5b). The arbitration run fills one bank's queue to one,
       two and three free entries with responses held back and checks which
       link enters and is decided first.
     - ``+test=arbitration``; failed in a scratch copy with the priority's reset
       value flipped and with a priority moved at every conflict
   * - W33
     - In dir_slice8's block of rel8-d2 the port registers' clock arrivals at SS
       spread by 66.8 ps against the limit of 58.8 ps. 22 of 323 port registers
       were over, the invalidation link's output flops the latest (423 ps
       against a mean of 356 ps): the tree behind the link's clock gate was fed
       through a buffer at the far end of a slow net. Neither the tree stage nor
       the ECO rounds measured late port registers.
     - serious
     - Fixed in the ECO stage (53343c1). A session after each extracted stage
       counts the port registers more than 49.8 ps off the mean at SS and FF,
       and a clock round takes late ones one stage nearer the root by taking a
       single-sink clock buffer out of their path. In rel8-e it took the buffer
       in front of the link's clock gate out, and the flow's worst went from
       +66.7 to +42.4 ps at SS. The tree stage still measures only early port
       registers (open).
     - Runs rel8-e, signoff-d8-06 (clocks ``port_skew/func/SS/core_clk`` 37.9 ps,
       TT 33.7 ps, FF 32.2 ps)
   * - W34
     - While the workload run failed, sign-off could not measure dir_slice8's
       coverage, mutants, power or IR drop, because each of them starts from a
       passing bench or takes its activity from the workload run.
     - serious
     - Fixed with W28: the workload run passes on both blocks, and sign-off
       measures all four (coverage 100% and 99.4%, mutants 27 of 30 and 18 of
       20, 121.2 mW, IR drop 1.59% and 1.71%).
     - signoff-d8-06
   * - W35
     - The tree stage splits a leaf clock net by hanging a twin of its driver on
       the driver's own input net, without weighing that net's load. In
       dir_slice8's block of rel8-d the root of bank 7's lookup clock drove 32
       twins and was up to 26 ps over the 320 ps slew limit at SS, and a timing
       round with the kit's strongest buffer there still left 21 ps.
     - moderate
     - Repaired in the ECO stage (2d7465e): a round splits a buffered clock net
       that is over the slew limit on its own parasitics. The split in the tree
       stage is unchanged (open).
     - Runs rel8-d, rel8-d2 (0 slew pins after the split round), rel-p2 (dir_slice
       unchanged byte for byte)
   * - W36
     - Every ECO round routes the whole block again, and on dir_slice8 a path's
       hold slack moved by more than 8 ps from one round to the next, against the
       round's 8 ps hold margin. A path just outside the margin came out at
       -1.8 ps and then -0.4 ps at FF, and the stage needed all four of its
       rounds. A block that needs a fifth fails the stage.
     - moderate
     - Open. The margin and the routing of every wire are unchanged.
     - Run rel8-e (runs/rel8-d.rst)
