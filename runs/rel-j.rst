rel-j and rel-k: release 1.0.1 built on a second machine
========================================================

The machine of rel-h and rel-i was shut down while release-03 (``signoff run --release`` at
1656efd on rel-i's build folder) ran. That run left no result, and the build folders of rel-h
and rel-i went with the machine. The next machine of the same kind (15 cores, 47 GB; its CPU
reads AMD EPYC, family 23, model 1, with AVX2 and FMA; the first machine's CPU was not recorded)
started with /var/cache empty.

* rel-j is ``make signoff`` in a clean clone of 1656efd, ``build/`` a link to an empty folder,
  from a reduced environment (``env -i`` with ``HOME`` an empty folder, ``PATH``, ``FLOW_HOME``,
  ``PDK_ROOT``, ``PYTHON_EXE`` and ``LANG``), started at 01:11 on 2026-12-22. From 02:25 on it
  ran at the lowest priority (nice 19), so that rel-k came first.
* rel-k is the flow and the hand-off views (``make build/pnr/9_eco.odb build/pnr/9_eco.gds
  build/pnr/9_eco.def build/synth/dir_slice.v``, then ``make -j3 handoff``) in a clean clone of
  763e5e9, from the same kind of environment, started at 02:26, then ``signoff run
  signoff/dir_slice.toml --release`` there (release-04).

rel-j: the databases left rel-h's in global placement
------------------------------------------------------

rel-j's synthesized netlist (ff5188ed8eec631d) and power-grid database (3c1cf91cb2c7b2f9)
equalled rel-h's. Its 3_1_global.odb did not: e044d0ace5c3faa3, against 1b0cfaa3a085702a in
rel-f, rel-g, rel-h and rel-i. Runs on a scratch clone of 1656efd that took rel-j's power-grid
database (libm-01):

.. list-table::
   :header-rows: 1

   * - run
     - environment
     - 3_1_global.odb
     - 3_place.odb
   * - rel-j, under ``make signoff``
     - reduced
     - e044d0ace5c3faa3
     - 781765ed8311cd6c
   * - ``make build/pnr/3_1_global.odb`` again, at nice 5 beside rel-j's tree stage
     - reduced
     - e044d0ace5c3faa3
     - 
   * - the same, and ``make build/pnr/3_place.odb``
     - reduced, with ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX_Fast_Unaligned_Load``
     - 1b0cfaa3a085702a
     - a91037917e078f3b

So the machine repeats itself, and with glibc told not to use AVX2 and FMA, it gives the first
machine's databases, rel-h's 3_place.odb among them. glibc chooses among its libm routines (exp,
log, pow and others) by the CPU at run time, and takes variants built for FMA where FMA is
usable. A short C program that hashes exp, log and pow of one million fixed arguments printed
670f989fd0ffe961 on this machine and 2ab5bb54f2e969f5 with the setting above: the variants
differ in the last bits.

The DEFs written from rel-j's 3_place.odb and from the scratch run's equal one another byte for
byte: every one of the 62,649 instances stands at the same place in the same orientation with
the same cell. The two databases differ in 1,123 bytes (46 in 3_1_global.odb), in two-byte
groups 252 bytes apart, the low bytes of stored numbers; which fields they are was not found.
rel-j's clock tree stage then inserted 4,874 hold buffers and its global-route repair 975, with
setup +25.2 ps and hold +15.0 ps at SS and FF after repair, as in rel-h, while its 4_cts.odb
(a7157d5c248352f5) differs from rel-h's.

Commit 763e5e9 exports ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4`` in the Makefile,
so that every tool that make starts takes glibc's baseline routines; ``signoff`` runs without
it, as from the shell. FMA4 is absent on this CPU and is named for CPUs that have it.

From routing on, rel-j parted from rel-h in the layout too. Its global route gave the same
guides and timing report as rel-k's (below), and the same repair (975 hold buffers, 9 setup
cells; setup +25.2 ps, hold +15.0 ps at SS and FF), but its detailed route did not: the DEFs
written from rel-j's and rel-k's 5_2_route.odb hold the same 70,515 cells at the same places,
and 19,462 of their 64,153 nets are wired otherwise. rel-j's stages, at 1656efd:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (rel-h's in brackets where it differs)
   * - synthesis; floorplan, scan, power grid
     - 83 s; 142 s
     - netlist and power-grid database equal to rel-h's
   * - placement (three sessions)
     - 1,029 s, 50 s, 82 s
     - setup -70.74 ps at SS with ideal clocks; the same DEF as rel-h's placement (shown against
       the scratch run of the table above), other stored numbers
   * - clock tree
     - 957 s
     - 4,874 hold buffers
   * - routing
     - 3,677 s, at the lowest priority from 02:25 on
     - after repair as rel-h; detailed route 0 violations, 19,462 nets wired otherwise than in
       rel-k (and so in rel-h)
   * - finishing, clock-pin slew at TT
     - 543 s, 88 s
     - extracted: setup +2.8 ps (+3.6), hold -3.1 ps at SS and -9.6 ps at FF; worst register
       clock pin 57.0 ps at TT (56.2), none over the flow's 57 ps; 4 violations (1 hold, 3
       slew), as in rel-h
   * - ECO round 1, a timing round
     - 3,595 s at the lowest priority, and 76 s for the clock-pin slew
     - 12 slew buffers in 8 nets (11 in 7), 11 hold buffers (14); extracted: setup +10.8 ps
       (+20.3), hold +15.2 ps at SS (+15.9) and +6.9 ps at FF (+8.2), clock-pin slew 56.6 ps
       (56.3); 0 violations
   * - GDS, hand-off views
     - 27 s; 69 s, 8 s, 182 s and 221 s (SDC), 66 to 79 s a Liberty corner
     - GDS 9ed84110cc846287 and netlist 7b6e1f6faafe6f65, against rel-h's a5aa7ca0c5aabb5c and
       a2607385e3d714e4 (handoff/MANIFEST)

rel-j's views against the committed ones of rel-h: the LEF, the pin order and the bank note
are equal. Both SDC files differ. In the functional one the port budgets' reference register is
``bank[3].directory.invalidation_queue.g_entry[1].stored[19]_reg`` against
``bank[4].directory.invalidation_queue.g_entry[0].stored[14]_reg`` (and ``reg_rdata[14]_reg``
against ``reg_rdata[0]_reg`` for the register clock), with every budget's value equal. In both
files the two macros' ``set_timing_derate`` lines stand in the other order, with equal values.
The three Liberty views differ in 1,738 to 1,753 lines each, and the MANIFEST in both digests.

rel-j's ``make signoff`` then ran sign-off with ``--record`` against rel-h's committed views,
at the lowest priority::

  SIGNOFF FAIL dir_slice (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record
  FAIL  rebuilt      3 of 9 items passed, 1 s
          fail handoff/dir_slice_func.sdc: differs from build/handoff/dir_slice_func.sdc
          fail handoff/dir_slice_shift.sdc: differs from build/handoff/dir_slice_shift.sdc
          fail handoff/dir_slice_FF.lib: 96 entries differ from build/handoff/dir_slice_FF.lib: dir_slice/ack0_valid/capacitance (0.6685 against 0.6917), ...
          fail handoff/dir_slice_SS.lib: 134 entries differ from build/handoff/dir_slice_SS.lib: dir_slice/ack0_valid/capacitance (0.5979 against 0.6211), ...
          fail handoff/dir_slice_TT.lib: 115 entries differ from build/handoff/dir_slice_TT.lib: dir_slice/ack0_valid/capacitance (0.6257 against 0.6489), ...
          fail handoff/MANIFEST: differs from build/handoff/MANIFEST

and ``make signoff`` put runs/signoff.csv back as it was. Every other check passed. Its figures
against signoff-07's (rel-h) show by how much a rebuild on a CPU with FMA, without 763e5e9,
gave another block:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-j (1656efd, second machine)
     - signoff-07 (rel-h)
   * - setup, func, SS / TT / FF
     - +10.8 / +184.5 / +220.4 ps
     - +20.3 / +183.4 / +219.1 ps
   * - hold, SS / TT / FF
     - +15.2 / +14.7 / +7.7 ps
     - +15.9 / +15.3 / +8.5 ps
   * - clock-pin slew at TT
     - 56.6 ps
     - 56.3 ps
   * - cell area; wire; vias
     - 9,988.7 um2; 577,949 um; 692,274
     - 9,988.8 um2; 577,947 um; 692,549
   * - power; IR drop VSS
     - 94.9 mW; 2.15%
     - 94.9 mW; 2.15%

The own checks and reports then ran on rel-j's block and passed (four-state, clock gating with
0 of 151 gates toggled idle, scan, Vt mix with SLVT 0.5%, latency 7 cycles in every bank,
abstract with 474 pins; 5,860 hold buffers in 4,833 trees, against rel-h's 5,863 in 4,835), and
``make signoff`` exited with status 2 after 4 h 6 min 23 s, at the lowest priority from its
routing on, with 17,847,340 kB in its largest process (``/usr/bin/time -v``).

rel-k: a clean build of 763e5e9
-------------------------------

rel-k ran the flow and the views of 763e5e9 in a clean clone on the second machine, from the
reduced environment, while rel-j ran at the lowest priority beside it. Every database compared
equals rel-h's, built on the first machine without the setting:

.. list-table::
   :header-rows: 1

   * - file
     - rel-k and rel-h (SHA-256, first 16 digits)
   * - synthesized netlist; 2_3_pdn.odb
     - ff5188ed8eec631d; 3c1cf91cb2c7b2f9
   * - 3_1_global.odb, 3_2_detail.odb, 3_place.odb
     - 1b0cfaa3a085702a, 86ead4f0e34b960d, a91037917e078f3b (rel-f's, and rel-h's 3_place.odb)
   * - 4_cts.odb
     - 34278f7c8de3a0bb
   * - 5_2_route.odb
     - d4f2caf1e9f5dac6
   * - 6_final.odb
     - 98c79e067a147a7e
   * - 7_eco_1.odb and its DEF
     - f0022ff75e12d351 and 4bebefb02084bb1b
   * - 9_eco.gds and netlist
     - a5aa7ca0c5aabb5c and a2607385e3d714e4, the digests in handoff/MANIFEST

rel-k's 5_1_grt.odb (8333be4393c3a264) differs from rel-f's (15bcd9fb834659f2); rel-h's was not
recorded, and 01b9321 and 763e5e9 differ in flow/liberty.tcl, which the routing stage reads.
The routed database after it is equal.

Stages of rel-k: synthesis 102 s; floorplan, scan and power grid 202 s; placement 1,135 s, 51
s and 99 s; clock tree 1,027 s (4,874 hold buffers); routing 3,229 s (975 hold buffers, 9
setup cells; detailed route 0 violations); finishing 531 s and 74 s (setup +3.6 ps, hold -3.1
ps at SS and -9.6 ps at FF, worst register clock pin 56.2 ps at TT, 4 violations); one ECO
round, a timing round, 2,550 s and 68 s (11 slew buffers in 7 nets, 14 hold buffers; setup
+20.3 ps, hold +15.9 ps at SS and +8.2 ps at FF, clock-pin slew 56.3 ps, 0 violations); GDS 29
s; views 65 s, 13 s, 197 s and 231 s (SDC), 79 to 81 s a Liberty corner. 2 h 38 min 6 s to the
views, 17,810,132 kB in the largest process, 3.1 GB of build folder. Every result in this
paragraph equals rel-h's; the times are rel-k's own.

rel-k's views equalled the committed ones of rel-h but for the two SDC files, where the twelve
``set_timing_derate`` lines of the two macros stood in another order, with equal values, as in
rel-j. write_sdc writes them in an order that followed the machine, not the block. Commit 613985a
puts each run of such lines in the order of the cell's name (a stable sort, so the last line
of a cell still wins); ordered so, rel-j's and rel-k's written shift constraints are equal. The
views of 613985a, made again on rel-k's build (``make -j3 handoff``, 4 min 29 s: both SDC files
and the three Liberty views, which read the functional SDC and came out equal), were committed
with ``make handoff-update`` at fe27f90: the two SDC files changed, nothing else.

release-04
----------

``signoff run signoff/dir_slice.toml -j 12 --release --out build/release`` at fe27f90 in
rel-k's clone, from the reduced environment, with a clean work tree, after ``make -q
build/pnr/9_eco.odb build/pnr/9_eco.gds build/pnr/9_eco.def handoff build/synth/dir_slice.v``
had found nothing to rebuild (exit 0, and again after the run)::

  SIGNOFF PASS dir_slice: 31 passed; not applicable: frozen, antenna, levels

rebuilt 9 of 9 views equal, record 37 of 37 figures within 2% of runs/signoff.csv, faults 9 of
9; 33 min 44 s, 11,533,872 kB in the largest process (``/usr/bin/time -v``). ``signoff`` ran
without the libm setting, as from the shell. Each of the 35 figures that runs/signoff.csv
records came out within 0.01% of signoff-07's: setup +20.3 ps at
SS, +183.4 ps at TT, +219.1 ps at FF, shift +489.1 ps; hold +15.9 ps at SS, +15.3 ps at TT,
+8.5 ps at FF; clock-pin slew 56.3 ps at TT; cell area 9,988.8 um2; wire 577,947 um, 692,549
vias; power 94.9 mW (77.9 mW in the macros); IR drop 2.15%; 0.2788 lookups per bank and cycle.

After it, ``make checks tree-reports`` on rel-k's build (9_eco.odb) passed every own check
(four-state, Vt mix with SLVT 0.5%, scan, latency 7 cycles in every bank, clock gating with 0 of
151 gates toggled idle, abstract with 474 pins) and reported 5,863 hold buffers in 4,835 trees
and a mean register clock arrival of 359.3 ps at SS and 219.6 ps at FF, as rel-h (exit 0).
``make check-faults tree-reports-fault`` there then saw each check fail on its bad input
(four-state, Vt mix, scan, latency, clock gating, abstract, tree reports; 5 min 14 s, exit 0).
