full-03 and signoff-02: the misses of signoff-01 taken into the flow
=====================================================================

signoff-01 left five kinds of miss on full-02. Each was traced in its reports, and the fixes went
into one run, full-03, from the power grid on:

.. list-table::
   :header-rows: 1

   * - miss in signoff-01
     - cause read from the reports
     - fix (commit)
   * - VSS drop 3.106% (21.7 mV)
     - the two record macros' own VSS pins read 21.7 mV against 7.3 mV in the cells beside them;
       each 8.36 um macro draws about 6 mW and the core grid crossed its M4 bars with one or two
       M5 straps (38 M4-M5 vias on VSS over a macro)
     - a grid of their own with M5 straps at 1.08 um, 228 vias on VSS over a macro (cfa57de)
   * - port register skew, 108 ps at SS
     - the 323 port registers are ungated and hung on shallow branches, while the mean is set by
       the gated majority; ``ingress1.in_slot[9]_reg`` came at 223 ps against a mean of 331
     - each leaf net's port registers move onto a short chain of BUFx4f stages until they arrive
       within 30 ps of the mean at SS (cb044c2)
   * - hold, func FF -8.4 ps
     - the same early ``in_slot`` registers launching into gated queue entries
     - the same chains
   * - hold, shift SS -4.8 ps
     - ``scan_in[14]`` into a gated chain head read +14.8 ps at global route and -4.8 extracted
     - the flow's own SDC branch takes scan inputs with -25 ps of minimum delay (4d03cdd)
   * - clock-pin slew, 79 ps at TT on 84 pins
     - leaf nets of up to 19 registers over 25 um, or 6 over 97 um, behind BUFx12f drivers; a
       clock gate's net reached 137 ps at SS on the way to its subtree root
     - clock gates sized from ICGx1 to ICGx3, each clock net over 55 ps at SS on estimates split
       in two (up to three rounds), BUFx12f clock buffers at the macros (cb044c2)
   * - cell slew, 4 pins over 320 ps
     - one net's driver at 337 ps once extracted, which met the limit at global route
     - ``repair_design -slew_margin 15 -cap_margin 10`` at global route (4d03cdd)

full-03 ran placement with ``make place NUM_THREADS=4`` and the later stages with
``make gds NUM_THREADS=8`` (commit cb044c2 for the flow scripts). From the logs:

.. list-table::
   :header-rows: 1

   * - stage
     - full-02 (6751cc1)
     - full-03 (cb044c2)
   * - placement, SS, ideal clocks
     - WNS +11.0 ps
     - WNS -70.7 ps, TNS -469 ps (the popcount of the staged mask in the result crossbar)
   * - clock tree
     - register latency mean 359 ps at SS, 6,814 hold buffers
     - mean 421 ps at SS, 41 nets split, 85 port-register stages, 7,152 hold buffers
   * - port registers at SS (flow estimate)
     - 223 ps and up, mean 331 (sign-off)
     - 389.0 to 409.3 ps, mean 419.6
   * - global route after repair
     - setup +22.4 ps, hold +14.8 / +12.5 ps, 457 hold buffers
     - setup +2.2 ps, hold +15.3 / +12.6 ps, 722 hold buffers, overflow 0
   * - detailed route
     - 0 violations, 3,259 s on six threads
     - 0 violations, 2,635 s on eight threads (route stage)
   * - extracted in the flow
     - setup +15.1 ps, hold -10.8 (SS) / -8.4 (FF) ps
     - setup -1.0 ps, hold -16.1 (SS, with the flow's 25 ps on scan inputs) / -13.2 (FF) ps
   * - cell area
     - 27,612 um2 with macros (55%)
     - 27,680 um2 with macros (55%)

The mean latency rose by 62 ps, most of it from the larger clock gates' input load on the
branches above them.

signoff-02
----------

``signoff run signoff/dir_slice.toml -j 12 --record`` on full-03 at commit 6993292, about 20
minutes. Verdict: SIGNOFF FAIL, 24 checks passed. ir, slack and clocks failed, where some rows of
signoff/pending no longer matched a miss, and electrical stayed open under its rows.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-01 (full-02)
     - signoff-02 (full-03)
   * - IR drop, VSS / VDD
     - 3.106% / 2.61%
     - 2.15% (15.0 mV) / 1.44% (10.1 mV), both at the record macros
   * - port register skew, func SS / TT / FF
     - 108 / 77 / 60.0 ps
     - within 58.8 ps at every corner
   * - hold, shift SS and TT
     - -4.8 / -0.6 ps
     - met
   * - hold, func and shift FF
     - -8.4 ps on 12 endpoints
     - -11.3 ps on 80 endpoints, 198 ps in all, worst ``ingress0.entry[5].entry_data[26]_reg``
       into the scan input of ``rsp0_flit[20]_reg``
   * - setup, func SS
     - +15.1 ps
     - -0.95 ps on one endpoint, ``bank[4].directory.completion_queue.read_ptr[1]_reg`` to a
       macro address pin
   * - clock-pin slew at TT
     - 79 ps on 84 pins
     - 73.6 ps on 26 pins, all on three leaf nets of bank 5's completion queue
   * - cell slew at SS
     - 4 pins, worst 340 ps
     - 3 pins, worst 379 ps at a chain head's scan input
   * - power on the workload window
     - 94.5 mW
     - 94.8 mW

Hold at FF read about 24 ps worse extracted than at global route, in full-02 as well, so the
remaining misses are taken by the ECO stage on extracted parasitics rather than by a larger
margin for the whole block.

ECO rounds and signoff-03
-------------------------

The ECO stage (flow/eco.tcl) repairs on the flow's own extraction of the routed block. A first
version removed only the wires of the 1,048 nets around the 537 cells it had added, resized or
moved (eco-01). Detailed routing then took every net of the incremental guides as new::

  Error: net5282 28 pin not visited #guides = 223
  ...
  Segmentation fault

with 9,563 such nets, after 15 minutes. A trial of the same version on full-02 (eco-trial) had
grown to 17.6 GB in its first routing pass beside the full-03 route and was stopped by hand. The
stage now removes every signal wire and routes the block again from the guides.

eco-02 (commit 9d73451, eight threads, 34 minutes) on full-03:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted, before
     - setup -1.0 ps (SS), hold -16.1 ps (SS, with the flow's 25 ps on scan inputs) and
       -13.2 ps (FF), 214 ps of FF hold misses in all
   * - clock nets over 60 ps at SS
     - 16, of which 10 split (the other six have no buffer driver or one sink)
   * - repair
     - 13 slew buffers and one resize, 503 hold buffers; legalization moved 537 cells, at most
       19.3 um
   * - detailed route
     - 0 violations after the seventh pass
   * - extracted, after
     - setup +4.4 ps (SS), hold +25.0 ps (SS) and -12.7 ps (FF, one scan hop)

signoff-03 (``signoff run -j 12 --record`` on eco-02, commit 6e26778, 21 minutes): SIGNOFF FAIL,
24 checks passed. ir, clocks and electrical failed only on signoff/pending rows that no longer
matched a miss, and slack failed on one real endpoint:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-03
   * - setup, func SS
     - +4.4 ps
   * - hold, func and shift FF
     - -12.7 ps on one endpoint, the scan hop from ``bank[1].directory.write_word[124]_reg`` into
       ``bank[2].directory.write_word[1]_reg``; TT +7.3 ps, SS +25.0 ps
   * - port register skew, SS / TT / FF
     - 39.0 / 31.1 / 26.5 ps against 58.8 ps
   * - clock-pin slew at TT
     - 51.5 ps, no pin over 60
   * - cell slew, worst at SS
     - 270 ps, no pin over 320
   * - IR drop, VSS / VDD
     - 2.15% / 1.44%
   * - power
     - 94.9 mW
   * - cell area
     - 10,158 um2 of cells (55,732 synthesized cells)

Hold repair in eco-02 ended with every endpoint at +8.0 ps or better in its own view, and the
scan hop read -12.7 ps once routed and extracted. Neither flop of the hop is on a net that the
round split, and the cause of the 20 ps was not found. A second round (eco-03) repairs on
eco-02's extraction.

A first start of the second round read the SDC before extraction and saw setup at -15.3 ps
where signoff-03 had +4.4 ps, then stopped with a Tcl error in the clock split, since its split
buffers took the first round's names. Each round now names them after its stage. A second
start was stopped by hand within seconds so that the SDC could be read again after extraction.

eco-03 (commit 5e4c5cd's script, eight threads, 34 minutes) repaired on eco-02's extraction,
with the SDC read again after it (setup +4.4 ps and hold -12.7 ps at FF before, as in
signoff-03). It split 4 of 10 clock nets over 60 ps at SS, inserted 224 hold buffers, moved or
added 233 cells and routed again with 0 violations. The script file was edited on disk while
the session ran (the SDC read after the final extraction was added then), and the session
stopped in its closing report with a Tcl error after writing its views and its figures after
the ECO: setup -15.2 ps and hold -2.5 ps at SS, hold +4.7 ps at FF. signoff-04 later read the
same figures.

The second round named its split buffers after its stage (``8_eco_clock_split_1`` and so on),
and write_verilog leaves such names unescaped: our scan check could not compile the netlist of
eco-03. The four buffers and their nets were renamed in the eco-03 database to
``clock_split_8_eco_N``, the pattern that flow/eco.tcl now uses, in a short OpenROAD session
(``dbInst rename``, ``dbNet rename``, then ``write_db``, ``write_def`` and the netlist), and
the GDS was streamed again from the new DEF. That session is not part of the flow, since the
committed script no longer makes such names.

signoff-04 (on eco-03, commit cbffbf8, 21 minutes): SIGNOFF FAIL, 27 checks passed, with
signoff/pending empty. Hold at FF was met, and every clock, electrical and IR item passed.
Slack failed on bank 5 alone: setup -15.2 ps at SS on four endpoints (worst
``bank[5].directory.lk_op[27]_reg`` to ``rd_op[46]_reg``) and hold -2.5 ps at SS on seven
(a macro's read data into ``lk_entry``). eco-03 had split the net above
``clkbuf_2_3_0_bank[5].directory.lk_clk``, an upper level of bank 5's lookup clock tree, and its
own report after routing had shown the same two figures. The ECO now splits clock nets in its
first round only, and a third round (eco-04, 9_eco) repairs on eco-03's extraction; its start
read -15.2 ps and -2.5 ps, the figures of signoff-04.

eco-04 (third round, commit 228b937, eight threads, 36 minutes) on eco-03's extraction, with no
clock-net split: one slew buffer, repair of six setup endpoints, 55 hold buffers, 80 cells
added, resized or moved, routed again with 0 violations. Its extraction after the ECO reads
setup +7.6 ps at SS and hold +7.0 ps (SS) and +6.6 ps (FF).

signoff-05 (``signoff run -j 12 --record`` on eco-04, at commit 228b937 with signoff/pending
emptied in the working tree, 21 minutes): **SIGNOFF PASS**, 28 checks passed; frozen, antenna,
rebuilt, levels, faults and record do not apply. runs/signoff.csv is the figure file that this
run wrote.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-05
   * - setup, func SS / TT / FF
     - +7.6 / +159.6 / +223.3 ps (worst at SS in bank 5's lookup stage)
   * - hold, SS / TT / FF (func and shift)
     - +7.0 / +15.8 / +6.6 ps
   * - setup, shift SS
     - +493.7 ps
   * - port register skew, SS / TT / FF
     - 35.9 / 29.1 / 25.1 ps against 58.8 ps
   * - clock-pin slew at TT
     - 52.3 ps against 60 ps
   * - cell slew, worst at SS
     - 273 ps against 320 ps
   * - IR drop, VDD / VSS
     - 1.44% (10.1 mV) / 2.15% (15.0 mV)
   * - power on the workload window
     - 94.9 mW, 38.9 mW of it in the 14 macros
   * - cells
     - 55,732 synthesized, 50,387 logic cells; 10,179 um2 of cells and 17,322 um2 of macros
       in a core of 50,568 um2
   * - DRC, LVS, routing
     - clean; 0 opens and 0 shorts on 66,644 nets

Our own checks on the same block: ``tests/scan/run.sh`` shifted a pattern back out of all 16
chains of eco-04's netlist (SCAN PASS), the SLVT share is 0.5%, and the bank latency note gives
7 cycles for every bank (runs/full-03-bank-latency.rst).
