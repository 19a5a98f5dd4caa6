bench-old-01, bench-new-01, mutants-03, faults-01 and faults-02: tests of the two mends
=======================================================================================

The register port now discards an acknowledge that may come from before a core reset
(f6e1c49), and the pointer-half repair keeps an exclusive entry E with count 0, whose next
access recalls the line with a broadcast round (86510bc, 05f67f3). The bench gained
``+test=reset_regport`` and ``+test=parity_exclusive`` for them (68d1b7a, 71686a0). We ran the
bench of 3d6f3e9 on the RTL from before the mends and on the mended RTL, then the mutants and
the design review faults on the mended RTL.

* bench-old-01: 3d6f3e9 with rtl/ taken from 8b9ac57 (before the mends) in a scratch
  worktree, ``signoff run signoff/NAME.toml -j 4 --only lock,design,bench`` for both blocks.
* bench-new-01: the same at 3d6f3e9 itself, ``-j 2``.
* mutants-03: ``signoff run signoff/dir_slice.toml -j 3 --only
  lock,design,bench,coverage,mutants`` at 3d6f3e9.
* faults-01: ``signoff run signoff/dir_slice.toml -j 2 --only lock,design,bench,faults`` at
  ec03a08, which adds the patches x1 and x2 that put each fault back.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - dir_slice bench
     - dir_slice8 bench
   * - bench-old-01
     - before the mends
     - 14 of 16: reset_regport and parity_exclusive fail
     - 14 of 16: the same two fail
   * - bench-new-01
     - mended
     - 16 of 16
     - 16 of 16

The failures of bench-old-01 are the two faults as found::

    fail run/test=reset_regport: BENCH FAIL: 28 errors, after: BENCH ERROR at cycle 981 (1153000):
      reset_regport: AGENT_MASK_LO write with the core reset 20.00 ns after the request,
      acknowledged 35.0 ns after the request and 297.4 ns before the sweep ends, then STATUS 0000
    fail run/test=parity_exclusive: BENCH FAIL: 55 errors, after: BENCH ERROR at cycle 717:
      GS granted to agent 8 while agent 7 may hold line 0200000058 exclusive

mutants-03 passed: lines 100% (982 of 982), branches 99.4% (338 of 340), mutants 26 of 30
(86.7%, at least 85) and control mutants 20 of 20 (at least 70). Four mutants survive. Two
are the clock-gate enables that only ``make check-gating`` sees. Two are in the mended code:
``raw[126]`` stuck at 1 in the par0 patch of a repaired entry (rtl/dir_bank_lookup.sv, line 54)
and ``core_first_n`` stuck at 1, which clears the register port's core reset flag one reg_clk
cycle early (rtl/reg_port.sv, line 53).

faults-01 caught x1 with reset_regport and x2 with parity_exclusive, and 8 of the 9 design
review faults with their named tests. It failed r1_record_budget: with only 16 records free,
the workload run of 3d6f3e9 still passed (0.2849 lookups per bank and cycle, 68 RTY), because
its rounds live 56 cycles on average and never need more than 16 records. The patch was caught
by ``+test=directed`` instead (an RDX retried though its bank started no round).

After that, ``+test=parity_exclusive`` was extended to every way of a set in every bank, with
the damaged entry's par0 at 0 and at 1 (7e22e61), and mut-m7-04 caught the par0 mutant with it:
27 of 30 and 20 of 20. The ``core_first_n`` mutant still survives, and the README gives the
argument why no input that the interface allows shows it. faults-02 (``--only
lock,design,bench,faults`` for dir_slice at e5a7ca9, where r1_record_budget names the directed
run) passed 11 of 11. bench-new-02 ran the bench of a2e69e6, which merges the extended test with
the workload run of e90e9c9, and passed 16 of 16 in both blocks (0.2849 and 0.2305 lookups per
bank and cycle).
