eco-06: why rel-f's ECO stage failed, and one round of the changed stage
=========================================================================

rel-f (runs/rel-f.rst) finished with 22 violations, and its three ECO rounds left 114, 196 and
105. eco-06 read rel-f's databases to find why, then ran the ECO stage of commit 906d77f on a
copy of rel-f's finished block. Every session ran on this machine; the probes were scratch
scripts, not committed.

What the rounds did
-------------------

Hold at SS on each of rel-f's extracted databases, read with its own SPEF in both corners
(endpoints under 0 ps):

.. list-table::
   :header-rows: 1

   * - database
     - clock nets split in the round
     - hold endpoints under 0 ps (SS and FF)
     - where
   * - 6_final
     - 
     - 2
     - 
   * - 7_eco_1
     - 18
     - 101
     - the lookup registers (``lk_entry``) of banks 1, 2 and 4 at SS, bank 0's invalidation
       queue at FF
   * - 7_eco_2
     - 11
     - 198; 29 of them already in 7_eco_1
     - ``lk_entry`` of bank 1 (111), banks 4 and 5
   * - 7_eco_3
     - 1
     - 106; 94 of them already in 7_eco_2
     - ``lk_entry`` of bank 1 (84), from the macros' ``rd_out`` at SS

In the third round, bank 1's ``lk_entry`` paths read -21.5 ps at SS on the extracted
parasitics, yet its hold repair started from a worst of -9.5 ps and named none of them: after
that round's split, the repair saw bank 1's lookup clock up to about 25 ps earlier than routed.
It added no buffer there, and the routed block left them at -16 to -18 ps, 3.5 ps better only
because their clock came earlier. A split in the ECO makes a new clock net that has no wires,
and so no parasitics, until the round has routed it, and moves the driver of the old one; the
same round's hold repair timed both without wires.

Were the splits needed? The ECO counted a clock net as slow when any of its sinks, clock-buffer
inputs among them, read over 60 ps at SS. Sign-off holds register clock pins to 60 ps at TT.
Read at TT, with its SPEF, rel-f's finished block had no register clock pin over 56.2 ps (13,485
pins: 13,471 flops and 14 macros), against 18 nets over 60 ps by the flow's count at SS. The
same reading on 7_eco_3 gave 52.6 ps. Of the 18 nets, most drive clock buffers or gates, not
registers (up to 176 ps at SS on the inputs behind bank 2's read clock gate), and several splits
were of upper levels of a bank's lookup or read tree. All 30 splits of rel-f's rounds were
needless for sign-off, and they caused the hold misses that the rounds could not repair.

The change (906d77f)
--------------------

* flow/clock_slew.tcl, a session of its own after finishing and after each ECO round, loads TT
  alone with the stage's SPEF and lists each clock net with a register clock pin over 57 ps
  (3 ps under sign-off's 60, for a difference between the flow's extraction and sign-off's that
  has not been measured). It adds the count and the total to the stage's count of violations.
* An ECO round either splits the listed nets that a split can mend, repairing only slew and
  capacitance, or, with none, repairs slew, setup and hold. The next round then repairs timing
  on the extracted parasitics of every net.
* The finishing stage's stamp now reads flow/liberty.tcl and the SDC, which the stage sources
  and reads.

The round on rel-f's block
--------------------------

The stage's commands of 906d77f, run by a scratch script on copies of rel-f's 6_final.odb and
6_final.spef (equal to those of every build of 01b9321), on 12 threads beside the start of
rel-h:

* clock slew at TT on 6_final: 13,485 register clock pins, worst 56.2 ps, no net over 57 ps
  (70 s). The finished block's count: 1 hold, 3 slew, so 4 violations.
* round 1, a timing-repair round: 11 slew buffers in 7 nets and 1 resize, 1 setup resize, 14
  hold buffers for 9 endpoints; 27 cells added, resized or moved. Routed again with 0
  violations. Extracted: setup +20.3 ps at SS, hold +15.9 ps at SS and +8.2 ps at FF, no slew,
  capacitance or routing violation, clock-pin slew at TT worst 56.3 ps. Violations 0, so the
  stage ends after one round.
* time 42 min 11 s, 17,448,052 kB resident at most.

rel-f's first round on the same block, with its 18 splits, had added 479 hold buffers and left
114 violations.

A bad input
-----------

flow/clock_slew.tcl run a second time on the same stage found its own ``clock_slew`` line in
the count and stopped: ``clock slew: unparsed line in .../6_final_left.txt: clock_slew 0``, exit
status 1. The route stage's recipe also stops when the count has no ``violations`` line.

Not done here: the round above ran outside make. The clean builds rel-h and rel-i run the
stage through make (runs/rel-h.rst).
