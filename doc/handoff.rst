=====================
dir_slice hand-off
=====================

The fabric die places eight copies of dir_slice as a hard block, each with its
north edge towards a mesh stop and its south edge towards the multicast engine.
The views below are written from the database that sign-off passed (the last ECO
round, ``ECO_ODB`` in flow/route.mk) and from the GDS that sign-off read, so the
die sees exactly the block that was signed off. The committed views come from run
rel-p, ``make handoff`` of commit 53b94cd, whose block signoff-09 passed
(runs/rel-p.rst). That block holds the register port's core reset flag, the
repair of an exclusive entry and the request crossbar that takes both link heads
into one bank queue, and its ports, pins and outline are release 1.0.1's.

Views
=====

``make handoff`` writes every view to build/handoff/. Each OpenROAD session runs
on one thread and logs to build/handoff-work/. ``make signoff`` builds the views
before it runs sign-off, whose rebuilt check compares the committed files with
the built ones. The text views and the manifest are committed in handoff/, and
``make handoff-update`` copies a new build there. The bank note takes its latency
from the bench's own run in build/signoff-bench (``make bench``).

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - File
     - View
     - How it is made
   * - ``dir_slice.gds``
     - layout
     - copy of the GDS that sign-off read (built only)
   * - ``dir_slice.v``
     - netlist
     - ``write_verilog`` of the signed-off database, without taps and fillers
       (built only)
   * - ``dir_slice.spef``
     - parasitics
     - the flow's extraction (OpenRCX with the kit's rules) of the same database
       (built only)
   * - ``MANIFEST``
     - digests
     - size in bytes and SHA-256 of the GDS and the netlist
   * - ``dir_slice.lef``
     - abstract
     - outline, signal pins, supply pins and obstructions, written by
       scripts/handoff_views.tcl
   * - ``dir_slice_pins.rst``
     - pin order
     - one table for each edge, pins in order along it, with layer and centre
   * - ``dir_slice_func.sdc``, ``dir_slice_shift.sdc``
     - constraints
     - sign-off's constraints of each mode, written flat by ``write_sdc``
   * - ``dir_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models
     - ``write_timing_model`` in functional mode, one corner a session
   * - ``dir_slice_banks.rst``
     - bank note
     - macro names, origins and orientations, and the bench's idle latency per
       bank

Each text view names its generator in its first line and holds no date or
absolute path, so a rebuild from the same database gives the same file. The GDS
is streamed without timestamps (flow/gds.py), so its digest in the manifest
repeats as well. The SPEF is not in the manifest, because its header carries the
date of the extraction.

Views that depend on the build
==============================

The LEF abstract, the pin order and the bank note follow from the floorplan
script, the RTL's ports and the bench, so every build of a commit gives the same
files. The other views follow from the placed, tree-built and routed database:

* The SDC of each mode names one register as ``-reference_pin`` of the port
  budgets, the one whose clock arrival lies nearest the mean. It moves with the
  clock tree.
* Every arc of the three Liberty views is timed on the routed block, so a change
  of a few picoseconds anywhere in a port's path changes its entries.
* The MANIFEST gives the digests of the GDS and the netlist, which change with
  any cell or wire.

Two builds of one commit give the same views when the flow repeats. Routing
repeats from one clock-tree database, step by step (repeat-02). Global
placement's own repair does not repeat from its inputs alone: the order of the
object slots that it frees changed with the session's environment, and later
objects took those slots under other numbers (repeat-03). Since commit 01b9321
the placement puts those slots in one order. Two clean builds of 906d77f from
two environments, rel-h and rel-i, then gave the same bytes in every database
compared, in the GDS and netlist, and in every hand-off view but the SPEF, whose
header carries its date (runs/rel-h.rst).

On a second machine, whose CPU has FMA, a clean build of 1656efd (rel-j) gave
the same placement with other stored numbers, and from detailed routing on
another layout: glibc picks its libm routines by the CPU at run time, and its
routines for FMA differ from the others in the last bits. Since 763e5e9 every
tool that make starts leaves them out, and rel-k, a clean build of 763e5e9 on
that machine, gave rel-h's bytes in every database, the GDS and the netlist.
write_sdc gave the macros' ``set_timing_derate`` lines in another order there,
with equal values; scripts/handoff_sdc.tcl puts them in the order of the cell's
name since 613985a (runs/rel-j.rst).

Views of two builds that did not repeat differ as follows. Release 1.0's views
came from full-04, before the placement's fix; clean-01 was a clean build of
release 1.0 on a second machine of the same kind, and rel-h is the build of the
changed flow; rel-j is the build of 1656efd on the second machine, without
763e5e9, compared with rel-h:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - View
     - full-04
     - clean-01
     - rel-h
     - rel-j
   * - functional SDC, ``-reference_pin`` of the core clock's port budgets
     - ``bank[3].directory.rd_op[38]_reg``
     - ``bank[1].directory.rd_op[20]_reg``
     - ``bank[4].directory.invalidation_queue.g_entry[0].stored[14]_reg``
     - ``bank[3].directory.invalidation_queue.g_entry[1].stored[19]_reg``
   * - Liberty, entries that differ
     - 
     - 1,094 to 1,203 in each of the three files, from full-04's
     - 1,202 at SS, 958 at TT, 981 at FF, from full-04's
     - 134 at SS, 115 at TT, 96 at FF, from rel-h's
   * - Liberty, ``ack0_valid``
     - setup at SS 195.4 ps
     - setup at SS 184.7 ps
     - setup at SS 191.0 ps; capacitance 0.5979 at SS
     - capacitance 0.6211 at SS
   * - GDS and netlist digests
     - release 1.0's
     - both differ
     - both differ
     - both differ from rel-h's

The LEF abstract, the pin order and the bank note were equal in all four. The
port budgets' values were equal in rel-h and rel-j; only their reference
register moved.

The fabric die must take the views together, from one build: the netlist,
SPEF, GDS, SDC and Liberty of one build describe one block, and views of two
builds mixed together describe none. The committed views always come from the
build that the release run judged, and sign-off's rebuilt check holds every new
build to them. The views in handoff/ are rel-p's (committed at d62c1fe).
Release 1.1's came from rel-n (ae069f7), release 1.0.1's from rel-k (fe27f90)
and release 1.0's from full-04 (0439b22), and each describes another block.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``core_clk``
     - 1.176 ns
     - 10 ns
     - west edge at the middle strip, with a trunk east along that strip
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - west edge, to the register port flops only, asynchronous to ``core_clk``

In ``func`` the constraints hold ``scan_en`` and ``test_mode`` at 0, and in
``shift`` at 1. Setup uncertainty is 35 ps and hold uncertainty 8 ps, with 5%
on-chip variation on cells and nets and 10% on the two macros, whose views are
typical only. Crossings between the clocks and both reset inputs are bounded by
``set_max_delay -ignore_clock_latency`` of one core period with no hold check,
and the reason for each exception is written in constraints/. The header of each
SDC lists its clocks, its case analysis and its port budgets.

Port budgets
============

Each budget is the delay outside the block, counted from the mean clock arrival
at the block's registers rather than from the clock pin. The SDC names the
register whose clock pin stands for that mean. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 46 20 22

   * - Edge
     - Ports
     - ``func``, in and out
     - ``shift``
   * - north
     - ``req0_``, ``req1_``, ``rsp0_``, ``rsp1_``
     - 765 ps on ``core_clk``
     - 5 ns
   * - south
     - ``inv_``, ``ack0_``, ``ack1_``
     - 530 ps on ``core_clk``
     - 5 ns
   * - west
     - ``reg_`` handshake, address and data
     - 5 ns on ``reg_clk``
     - 5 ns
   * - west
     - ``scan_en``, ``test_mode``
     - 588 ps on ``core_clk``, held at 0 in use
     - 5 ns
   * - west
     - ``scan_in``, ``scan_out``
     - one core period, static
     - 5 ns on the chain's clock
   * - west
     - ``core_rst_n``, ``reg_rst_n``
     - one core period, asynchronous
     - one core period, asynchronous

The north links leave 1.176 - 0.765 = 0.411 ns inside the block, so their input
and output flops sit at the pins with no logic between.

Timing models
=============

The models are written at SS (0.63 V, 100 C), TT and FF in functional mode, from
the flow's extraction, each in an OpenROAD session with only that corner loaded.
With several corners loaded, ``write_timing_model`` gives every view the slow
corner's clock-to-output. The SDC that the models are written from is the
functional one without the driving cells of ``core_clk`` and ``reg_clk``, since a
driving cell on a clock port is added to every arc (about 25 ps). The arcs hold
the block's own 5% on-chip variation and the macros' 10%, so a derate on the block
instance at the die counts the variation a second time. Paths through the macros
rest on their typical views and are estimates at every corner.

Abstract and pins
=================

The outline is 205.362 um wide and 246.780 um tall and was fixed at RTL freeze.
The LEF gives no symmetry, so the block is placed in R0 only, with each edge
facing its own partner.

.. list-table::
   :header-rows: 1
   :widths: 14 52 14 20

   * - Edge
     - Pins
     - Layer
     - Count
   * - north
     - ``req0_``, ``req1_``, ``rsp0_``, ``rsp1_``, buses in bit order
     - M5
     - 264
   * - south
     - ``inv_``, ``ack0_``, ``ack1_``, buses in bit order
     - M5
     - 101
   * - west
     - clocks, resets, ``reg_``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode``
     - M4
     - 109
   * - east
     - none
     -
     - 0

Each pin is a 0.024 um wide shape, 0.2 um deep from the outline. Signals use M1
to M7 only. The obstructions cover M1 to M7 across the whole block, except next
to the pins. On a pin's layer, the band along its edge is one track pitch deeper
than the pins and is obstructed only between them, so each pin keeps one pitch of
room on either side and beyond its inner end, and the die's router reaches it
from outside. M8 and M9 carry no signal. The supply pins VDD and VSS are the
block's own M8 and M9 straps, 1.6 um wide, with one strap of each net every
10 um. The M9 straps run north to south, with their left edges at x = 1.7 um
(VSS) and 6.7 um (VDD) plus multiples of 10 um. The M8 straps run west to east,
with their lower edges at y = 1.97 um (VSS) and 6.97 um (VDD) plus multiples of
10 um. The die's mesh meets the block on these straps, so its M8 and M9 must
run on the same tracks over the block.

``make check-abstract`` reads the LEF and checks that its signal pins are exactly
the bits of the RTL top's ports, with their directions, that each pin touches
the outline on the edge that interface.rst gives, that no signal pin lies above
M7, that the supply pins lie on M8 and M9 only, that the obstructions cover M1 to
M7, and that the outline is the fixed one. ``make check-abstract-fault`` moves
``req0_valid`` to the south edge in a copy of the LEF and passes only if the
check fails on it.

Bank placement and latency
==========================

Banks 0 to 2 form the north row and banks 3 to 5 the south row, west to east.
Each bank's two ``fakeram_256x128`` face each other across a 20 um channel. The
origin is the point where the macro's own origin lies after its orientation, as
the database gives it, in micrometres.

.. list-table::
   :header-rows: 1
   :widths: 8 10 20 12 20 12 18

   * - Bank
     - Row
     - West macro origin
     - Orientation
     - East macro origin
     - Orientation
     - Idle latency
   * - 0
     - north
     - 39.238, 223.224
     - R180
     - 59.258, 223.224
     - MX
     - 7 cycles
   * - 1
     - north
     - 92.698, 223.224
     - R180
     - 112.664, 223.224
     - MX
     - 7 cycles
   * - 2
     - north
     - 146.104, 223.224
     - R180
     - 166.124, 223.224
     - MX
     - 7 cycles
   * - 3
     - south
     - 39.238, 15.792
     - MY
     - 59.258, 15.792
     - R0
     - 7 cycles
   * - 4
     - south
     - 92.698, 15.792
     - MY
     - 112.664, 15.792
     - R0
     - 7 cycles
   * - 5
     - south
     - 146.104, 15.792
     - MY
     - 166.124, 15.792
     - R0
     - 7 cycles

The macros of bank N are ``bank[N].directory.sram_west.macro`` and
``bank[N].directory.sram_east.macro``. The two ``fakeregfile_64x64`` of the
transaction table sit in the middle strip. The latency is the bench's
measurement of a request to an idle, non-busy line, from its input flop to the
output flop of its response or invalidation header, in its latency run
(``make bench`` in run bench-u2). handoff/dir_slice_banks.rst records the same table as built
from the signed-off database of run rel-p and that latency run.

Bring-up
========

The first reset after power-up is a cold reset: both ``core_rst_n`` and
``reg_rst_n`` low together for at least four ``reg_clk`` cycles while both
clocks run. After a core reset the block sweeps its directory for 256 cycles and
returns no request credit. Software then follows this order on the register port:

1. Wait until every agent has written back and dropped every line of this slice
   (obligation 10 of interface.rst).
2. Write AGENT_MASK_LO (address 2) and AGENT_MASK_HI (address 3) with the enabled
   agents. Both writes are needed, whatever their value.
3. Write 1 to CONTROL.ENABLE (address 0).

STATUS (address 1) shows the sweep done in bit 0, the two mask words written in
bits 2 and 3, and the block accepting in bit 1. Once it accepts, the block returns
its 8 credits on each request link within a few cycles. A register access issued
during the sweep, or still open when a core reset alone begins, waits and
completes after the sweep. A core reset
alone repeats steps 1 to 3, and a register-port reset alone leaves every core
register as it was.

Obligations of the die
======================

interface.rst states the rules that the block's correctness rests on. In short:

* Link partners send only with a credit, keep reserved bits at 0, put the
  requester's own number in the agent field and reset their credit counters with
  the block's core reset. The partners of the response links have 1 to 15
  buffer entries, and the partner of the invalidation link 2 to 15.
* The fabric never sends a bank field of 6 or 7, and its choice of slice does not
  use the low three bits of the line address that this slice sees.
* An agent has at most one request open per line, drops a line only by an
  eviction notice, and after an eviction notice waits for its EACK.
* Every target acks every invalidation exactly once within 100 us, echoing record
  and epoch, also when its own eviction notice is in flight or it no longer holds
  the line. An invalidation for a line with the agent's own RDS, RDX or UPG open
  is held until that response has been taken.
* Agents take every response and invalidation without waiting for anything.
* Software sets an agent's enable bit before the agent sends to the slice, clears
  it only after the agent has dropped every line of the slice, and uses a cold
  reset only when the agents and the multicast engine are reset too.
* The register requester follows the four-phase handshake and returns to idle at
  ``reg_rst_n``.

Known limits
============

* The macros have typical views only. Timing through them is derated by 10% at
  every corner, and their power is an estimate. The kit has no layout for
  ``fakeram_256x128`` or ``fakeregfile_64x64``, so the GDS holds their 14 cells
  empty, and the die's own merge must fill them.
* The slice has six banks, not the eight of the die's budget. The first synthesis
  gave 69,061 cells at eight banks, 62,502 at seven and 55,098 at six, against an
  estimate of about 50,000, and the specification accepts six to eight. The slice
  therefore holds 12 directory macros instead of 16, or 6,144 entries, and its
  bank field takes only the values 0 to 5.
* The timing models cover the functional mode. Scan shift at the die is timed
  from dir_slice_shift.sdc on the netlist and SPEF.
* The LEF carries no antenna data.
