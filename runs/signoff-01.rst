signoff-01: first whole sign-off run
====================================

``signoff run signoff/dir_slice.toml -j 12 --record`` on the routed block of run full-02
(commit 6751cc1), about 20 minutes. Verdict: SIGNOFF FAIL, 23 checks passed; structure, ir,
slack, clocks and electrical failed. ``runs/signoff.csv`` is the figure file that this run wrote
with ``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (coverage 100% of lines and 99.7% of branches; mutants 28 of 30 and 20 of 20;
       gatesim 18 of 18 on the synthesized and final netlists)
   * - size, equiv, rtl, crossings
     - pass (55,732 cells synthesized, 50,387 logic cells)
   * - structure
     - fail: the 20 reserved response bits are constant and the 22 reserved request bits are
       unread. Both are the interface's reserved fields; they are now listed under ``[[allow]]``
       and ``--only structure`` passes 7 of 7 on the same block.
   * - placement, macros, grid, routing, drc, lvs
     - pass (0 router violations, 0 DRC violations beyond a stock block's, 54.6% utilization)
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - setup passes everywhere (func SS +15.1 ps, shift SS +499 ps); hold misses at func FF
       (-8.4 ps, 12 endpoints), shift SS (-4.8 ps), shift TT (-0.6 ps) and shift FF (-8.4 ps)
   * - clocks
     - port register skew 108 ps at SS against 58.8 ps (102 of 323 port registers), 77 ps at TT,
       60.0 ps at FF; clock-pin slew 79 ps at TT against 60 ps on 84 pins behind queue-entry
       clock gates
   * - electrical
     - 4 pins over the 320 ps slew limit at SS, worst 340 ps
   * - power, ir
     - 94.5 mW on the workload window (38.9 mW of it in the 14 macros, read again from the run's
       instance table; this record first said 78 mW); static drop 3.106% on VSS
       (21.7 mV) at a record macro in the middle strip, against 3%

Causes and next steps, read from the reports:

- The hold misses are queue entries behind clock gates fed from ungated flops. A hold repair
  on extracted parasitics (flow/eco.tcl) is the fix; it has not been signed off.
- Port skew comes from the ingress and egress flops at the north and south edges, which hang on
  short branches near the trunk, 108 ps ahead of the mean at SS. Those flops need their own
  balanced branch, or a delay to the mean latency.
- The clock slew misses are at gated leaves with up to about 50 flops; the tree needs a tighter
  leaf slew target there.
- The VSS drop peaks in the middle strip, between the bank rows, where the bump pattern puts no
  VSS bump near the record macros; more VSS feed points or a denser M8/M9 pair over the strip
  are the candidates.

Not run here: a second whole run after the structure fix. A first trial of the routed-block ECO
(flow/eco.tcl) on full-02 inserted 2 hold buffers and changed 6 cells in all on extracted
parasitics, then was stopped at its detailed routing, so its result is not known. An earlier
trial of that stage which kept the old wires gave over two million router markers, which is why
the stage now removes every signal wire and routes again from the guides.
