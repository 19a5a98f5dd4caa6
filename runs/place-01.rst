place-01 and place-02: first placements
=======================================

place-01 (commit b18e7fb, six banks) reported a worst setup slack of -1,319 ps at SS.
Every failing endpoint was a scan flop's SE pin::

  bank[5].directory.lk_entry[200]_reg/SE (SDFHx1_ASAP7_75t_L) 1081.81 2400.94 -1319.14 (VIOLATED)

The flow's SDC left ``scan_en`` free with a core-clock input budget, so repair built
a 2.4 ns buffer chain to 13,300 SE pins and the timer held it to 1.176 ns. Since
``scan_en`` only changes between shift and capture with the clocks stopped, the
flow's SDC now bounds it (and ``test_mode``) at half a shift period with
``set_max_delay 5000 -ignore_clock_latency`` and no hold check; the sign-off modes
still hold it by case analysis. Read again with that SDC, place-01 had -149 ps on
the result crossbar::

  bank[5].directory.invalidation_queue.read_ptr_reg -> result_crossbar.link1_flit[8]_reg  -149.16

The crossbar was restructured (commit 925210c): each bank computes its round's
target count and unicast target in its WR cycle, and the crossbar forms each bank's
candidate before the round robin.

place-02 (commit 925210c) gave WNS -84.2 ps and TNS -2,875 ps at SS with ideal
clocks and placement parasitics. All 72 failing endpoints were one family, the ack
update loop::

  transaction_table.epoch[3]_reg -> transaction_table.pending[49]_reg

The ack ingress now compares the epoch and decodes the record one cycle early
(commit 7e0604b); the epoch is constant outside the first cycle of a core reset,
when acks are ignored, so the result is the same. place-03 measures it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - utilization
   * - place-01
     - b18e7fb
     - -149 (functional paths)
     - not recorded
     - not recorded
     - 53%
   * - place-02
     - 925210c
     - -84.2
     - -2,875
     - 72
     - 52.8%
