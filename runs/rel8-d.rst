rel8-d: dir_slice8 with the two-head request crossbar
=====================================================

rel8-d is ``make BLOCK=dir_slice8 handoff`` in /work's checkout at 53b94cd with an empty build
folder, beside dir_slice's rel-p on the same 15-core machine. Its RTL is that of e036d79. The
first ECO stage, with the flow of 53b94cd, was stopped in its second round and the stage was
run again from the finished block with the ECO change of 2d7465e (rel8-d2).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 71 s
     - 74,087 cells with the macros, 66,780 logic cells, 16,906 flops
   * - floorplan, scan, power grid
     - 8
     - 9 s, 2 s, 99 s
     - outline 234.468 x 281.340 um, 51% utilization
   * - placement (three sessions)
     - 8
     - 917 s, 29 s, 55 s
     - setup -5.2 ps at SS with ideal clocks
   * - clock tree
     - 8
     - 965 s
     - 8,952 hold buffers
   * - routing
     - 12
     - 2,787 s, beside rel-p's routing and ECO round
     - global route: overflow 0 on M2 to M7 (19.8% used); before repair setup -49.9 ps at SS
       and hold -66.6 ps at FF, after repair (806 hold buffers) setup +25.1 ps, hold +15.1 ps
       at SS and +9.8 ps at FF; detailed route: 0 violations
   * - finishing, clock-pin slew at TT
     - 8
     - 318 s, 45 s
     - extracted: setup -4.0 ps at SS, hold -0.5 ps at FF, 13 slew pins; 16,924 register clock
       pins at TT, worst 48.0 ps. 15 violations
   * - ECO round 1 (timing, flow of 53b94cd)
     - 12
     - 1,994 s, 55 s for the clock-pin slew
     - 29 cells to SLVT, 1 buffer to BUFx24; extracted: no setup or hold violation, 12 slew
       pins left, up to 21.5 ps over the 320 ps limit

The 13 slew pins of the finished block, and the 12 left after the first round, are all inputs
of buffers on one net, the root of bank 7's lookup clock below its clock gate:

::

    clock_split_124/A                     320.00  346.08  -26.08 (VIOLATED)
    clock_split_27/A                      320.00  345.00  -25.00 (VIOLATED)
    clkbuf_2_0_0_slice.bank[7].directory.lk_clk/A  320.00  340.62  -20.62 (VIOLATED)

The tree stage splits a leaf net by hanging a twin of its driver on the driver's own input net,
so the root net of bank 7's lookup clock had collected 32 twins (BUFx12f). The round's slew
step gave the root's driver BUFx24, the kit's strongest buffer, which took 5 ps off, and a
later round could do no more. Since 2d7465e a round splits such a net, a buffered clock net
with a pin over the slew limit on the round's own parasitics, and repairs no timing, as it does
for the nets that flow/clock_slew.tcl lists. A session on the finished block listed this one
net, and on dir_slice's finished block of rel-p none.

ECO2
