mutants-02: the two surviving clock-gate mutants
================================================

Every mutants run since signoff-01 catches 28 of 30 in the draw over all modules and 20 of 20 in
control logic. The two survivors are the same each time::

  survivor 1 (all): rtl/clock_gate.sv:9: bank[2].directory.lk_gate.enable stuck at 1 at pin ENA
  survivor 4 (all): rtl/dir_bank.sv:198: bank[0].directory.completion_queue.rst inverted in
                    'issue || rst', in the logic of bank[4].directory.rd_gate.enable

Sign-off's proof of equivalence left both undecided in its time limit.

mutants-gating. A trial extra bench bound a watch into every clock-gating cell and required all
151 gated clocks to stay still while the block was idle. With it, ``signoff run --only
lock,design,bench,coverage,mutants`` caught 30 of 30 and 20 of 20, both survivors failing its
idle window (``clock gate bank[2].directory.lk_gate toggled 200 times in 200 idle cycles``).
A bench may not reach inside the design under test, so it was not registered as an extra
bench. It stays as our own check, ``make check-gating``, with a fault target.

mutants-ports. With the design's own bench the result is 28 of 30 again. Both mutants were then
built into scratch copies of the RTL, bank 2 and bank 4 alone. A scratch copy of the bench
printed every output port at every core clock edge, for all nine runs and for a reset sweep of
84 core resets at every offset after a request to each bank. All port traces were identical to
the unmutated design's. The reason, read in dir_bank.sv: the RD, LK and DC valid bits run on the
ungated clock and reset with ``rst``, every reader of the gated data checks them, and the gated
data registers have no reset term, so neither an always-open LK gate nor a closed RD gate during
reset is visible at the ports. No test at the ports can catch these two mutants.

The sweep also showed a gap in the bench's reference model: after a core reset with traffic in
flight, the model's epoch was one behind the design's in 2 of the 84 resets, since the model
commits a round only when it sees its output. No bench run resets the core with traffic in
flight.
