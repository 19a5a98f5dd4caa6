full-04: the closure run
========================

full-04 is ``make signoff`` in a clean clone of commit b1da13d with an empty build folder of
its own, with no step by hand. The Makefile fixes the threads: eight for the OpenROAD stages,
twelve for routing and the ECO rounds. It changed, against full-03, the clock-net split (never
the trunk, never a buffer fed from the clock port), the macros' clock lead, the ECO stage
(rounds only while violations remain, reading the previous SPEF) and the finishing stage's
count of violations.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 1
     - 73 s
     - 55,746 cells with the macros, 50,401 logic cells, 13,471 flops
   * - floorplan, scan, power grid
     - 8
     - 123 s
     - outline 205.362 x 246.780 um
   * - placement
     - 8
     - 872 s
     - 53% utilization, setup -70.7 ps at SS with ideal clocks
   * - clock tree
     - 8
     - 649 s
     - 4,571 hold buffers, setup +0.1 ps and hold +14.9 / +14.6 ps (SS / FF) on estimates
   * - routing
     - 12
     - 1,980 s
     - global route: overflow 0, setup +24.3 ps, hold +14.7 / +13.1 ps after repair (627 hold
       buffers); detailed route: 0 violations
   * - finishing
     - 8
     - 343 s
     - extracted: setup +11.7 ps, hold +7.3 ps at SS and -3.4 ps at FF (3 endpoints), 12 slew
       pins, 10 clock nets over 60 ps at SS that a split can mend
   * - ECO round 1
     - 12
     - 1,570 s
     - 10 clock nets split, 46 hold buffers, 12 slew buffers; setup +12.3 ps, hold +15.6 ps at
       SS and -1.6 ps at FF on 11 port inputs of ``ingress1``, 3 clock nets over 60 ps
   * - ECO round 2
     - 12
     - about 1,560 s
     - 3 more clock nets split, 96 hold buffers; hold -22.8 ps at SS (TNS -806 ps, 113
       endpoints) and -2.6 ps at FF, in bank 5's RD to LK paths
   * - ECO round 3
     - 12
     - 2,201 s (beside a second router for part of it)
     - 1 clock net split, 185 hold buffers; flow extraction clean: setup +9.9 ps, hold +13.7 ps
       at SS and +7.4 ps at FF, no slew, capacitance, clock-slew or routing violation
   * - sign-off (signoff-06)
     - 12 jobs
     - about 1,100 s
     - SIGNOFF PASS, 29 checks passed, signoff/pending empty
   * - hand-off views, own checks, reports
     - 1 to 8
     - about 12 min
     - every own check passes

The whole ``make signoff`` took 3 h 10 min 34 s of wall time, with at most 17.6 GB resident in
one process (the ECO router), and the build folder holds 13 GB.

The ECO stage ran three rounds because each round routes the whole block again. The first
round's splits and hold buffers left 11 port inputs of ``ingress1`` at up to -1.6 ps of hold at
FF. The second round split three more clock nets, and once routed they cost 22.8 ps of hold at SS
in bank 5's RD to LK paths (113 endpoints), the failure that full-03's second round showed as a
setup loss. The third round repaired it and ended clean. A change that splits in the first round
only was written afterwards and reverted without a completed run, so that the signed-off flow is
the final one. That version ran as eco-05 on a copy of the finished block, beside the third
round, and was stopped by hand in its first round once the third round ended clean.

Estimate against extraction
---------------------------

The comparison of rc-01 was repeated on this run (scripts/parasitics_paths.tcl and
scripts/parasitics_compare.py, 5_1_grt.odb against 6_final.odb with its SPEF). The change is
extracted slack less estimated slack.

.. list-table::
   :header-rows: 1

   * - figure
     - full-03 (rc-01)
     - full-04
   * - worst FF hold, global route / extracted
     - +12.6 / -11.3 ps
     - +13.1 / -3.4 ps
   * - mean change on the 20 worst FF hold endpoints
     - -23.9 ps
     - -11.2 ps
   * - FF hold endpoints under 30 ps: mean, spread, 1st percentile
     - -1.7, 4.0, -18.5 ps
     - -0.9, 1.9, -8.3 ps
   * - FF hold endpoints under 15 ps: mean, 1st percentile
     - -9.5, -25.6 ps
     - -3.6, -16.9 ps
   * - SS setup endpoints under 100 ps: mean, 1st percentile
     - +14.2, -23.4 ps
     - +8.2, -19.9 ps

The root's twin on the port net is gone, and with it the bimodal clock error. The trunk nets now
read a little faster once extracted (``clock_root_net`` and ``clock_center_net`` have less R and
C than estimated), which moves launch and capture alike. The aim of about 5 ps on the worst
endpoints is not met: the worst FF hold endpoint moved 16.5 ps, on a path that differs between
the two views.

Hold buffers and clock tree
---------------------------

After the tree stage (``make tree-reports`` on 4_cts.odb) the classes are exactly those of
cts-01: 4,571 hold buffers. On the signed-off block, with the routing and ECO repairs and the
flow's extraction (``make tree-reports`` on 9_eco.odb, as ``make signoff`` runs it)::

  Hold buffers in build/pnr/9_eco.odb: 5525 in 4463 trees
  Mean register clock arrival: 355.8 ps (SS), 216.8 ps (FF)
  
  class                           buffers  share   trees    skew FF     FF 90%     FF max    skew SS
  scan hop, across clock gates        254   4.6%     223        6.2       18.4       66.6        9.5
  scan hop, one clock gate           2053  37.2%    2034        0.7        2.7       25.7        1.0
  functional, flop to flop           2277  41.2%    1681       64.6      123.4      128.6      115.2
  macro inputs                        195   3.5%     143        3.2       45.3       83.9        0.9
  ports                               743  13.4%     379      -28.8       16.3       17.6      -56.1
  reset and test controls               3   0.1%       3        0.8        0.6        1.9        3.2
  unclassified                          0   0.0%       0                                            
  

Clock latency of the signed-off block at SS and FF, by bank and level::

  Clock latency of the core_clk registers in build/pnr/9_eco.odb, ps
  Levels at SS are means over the group's registers. An ungated register counts its whole builder tree above the gates.
  
  group                  regs  gated stages   trunk   above    gate   below  SS min SS mean  SS max FF mean
  acknowledge_ingress     176     0%    8.2   182.1   131.8     0.0     0.0   299.2   313.8   335.6   196.8
  bank 0                 1695    96%   10.4   168.8   101.2    35.0    69.6   267.8   374.5   418.6   228.1
  bank 1                 1695    96%   10.4   161.0   100.3    39.4    74.6   240.1   375.3   422.1   225.2
  bank 2                 1695    96%   10.1   165.8    87.0    36.2    71.2   235.8   360.2   406.1   218.4
  bank 3                 1695    96%   10.0   169.4    84.3    33.2    67.8   242.5   354.6   419.6   217.1
  bank 4                 1695    96%   10.0   166.7    88.1    34.6    70.3   240.6   359.7   448.1   219.1
  bank 5                 1695    96%   10.2   163.3    88.7    39.2    74.9   241.2   366.2   442.6   219.9
  core_reset                4     0%    8.0   170.6   116.3     0.0     0.0   285.9   286.8   289.3   177.9
  ingress0                503    84%    9.9   182.6    94.1    30.0    45.1   286.0   351.8   378.4   221.0
  ingress1                503    84%    9.9   182.6    96.7    29.4    44.9   287.6   353.6   364.7   222.3
  link_egress              16     0%    8.1   174.4   108.0     0.0     0.0   264.4   282.4   344.6   174.3
  reg_reset_core            4     0%    7.8   172.1   109.7     0.0     0.0   261.0   281.8   288.7   176.0
  register_file           422    72%    9.4   170.7   100.0    24.5    34.3   257.4   329.4   348.6   202.1
  request_crossbar          1     0%    8.0   182.6   108.0     0.0     0.0   290.7   290.7   290.7   185.7
  result_crossbar         512    54%    9.1   163.3   103.1    18.9    34.1   239.1   319.6   391.8   194.3
  top level               178    97%    9.4   176.3    63.3    32.9    59.8   326.3   332.3   363.6   206.4
  transaction_table       905     8%    8.1   170.2   124.0     3.0     5.3   258.0   302.5   371.2   187.2
  all                   13394    85%    9.9   167.8    95.0    31.9    61.1   235.8   355.8   448.1   216.8
  

Sign-off's own figures (signoff-06) give the mean core_clk arrival at the port registers as 330.7
ps at SS, 248.3 ps at TT and 202.3 ps at FF, and the port register skew as 27.6, 18.9 and 16.9 ps.

Worst paths
-----------

From ``make report`` on the signed-off block (flow extraction, SDC read after the parasitics),
the ten worst core_clk setup endpoints at SS::

                                       Required  Actual
  Endpoint                               Delay   Delay   Slack
  ------------------------------------------------------------
  result_crossbar.link0_flit[8]_reg/D (SDFHx1_ASAP7_75t_L) 1403.21 1393.34    9.87 (MET)
  bank[2].directory.rd_gate.gate/ENA (ICGx3_ASAP7_75t_R) 1296.18 1275.42   20.77 (MET)
  bank[4].directory.sram_east.macro/addr_in[4] (fakeram_256x128) 1307.60 1285.76   21.84 (MET)
  result_crossbar.link0_flit[10]_reg/D (SDFHx1_ASAP7_75t_L) 1405.28 1383.09   22.19 (MET)
  bank[0].directory.g_word[1].word_gate.gate/ENA (ICGx3_ASAP7_75t_R) 1332.83 1309.64   23.18 (MET)
  bank[4].directory.sram_east.macro/addr_in[0] (fakeram_256x128) 1307.60 1282.51   25.08 (MET)
  bank[5].directory.write_word[254]_reg/D (SDFHx1_ASAP7_75t_L) 1436.48 1411.03   25.45 (MET)
  bank[4].directory.sram_west.macro/addr_in[4] (fakeram_256x128) 1308.99 1282.64   26.35 (MET)
  bank[4].directory.sram_east.macro/addr_in[1] (fakeram_256x128) 1307.60 1280.70   26.90 (MET)
  bank[4].directory.sram_west.macro/addr_in[0] (fakeram_256x128) 1308.99 1279.21   29.79 (MET)

and the ten worst core_clk hold endpoints at FF::

                                       Required  Actual
  Endpoint                               Delay   Delay   Slack
  ------------------------------------------------------------
  bank[5].directory.lk_entry[99]_reg/SI (SDFHx1_ASAP7_75t_L)  245.34  252.76    7.42 (MET)
  bank[5].directory.lk_repair[1]_reg/SI (SDFHx1_ASAP7_75t_L)  245.33  252.86    7.54 (MET)
  result_crossbar.decided_enabled[61]_reg/SI (SDFHx1_ASAP7_75t_L)  172.19  179.99    7.80 (MET)
  bank[2].directory.sram_west.macro/addr_in[5] (fakeram_256x128)  205.84  213.99    8.16 (MET)
  bank[5].directory.sram_east.macro/ce_in (fakeram_256x128)  208.04  216.33    8.28 (MET)
  ingress1.in_slot[4]_reg/SI (SDFHx1_ASAP7_75t_L)  236.03  244.40    8.37 (MET)
  bank[0].directory.sram_east.macro/addr_in[4] (fakeram_256x128)  232.44  240.93    8.50 (MET)
  bank[0].directory.write_word[235]_reg/SI (SDFHx1_ASAP7_75t_L)  248.11  256.66    8.55 (MET)
  ingress1.in_slot[7]_reg/D (SDFHx1_ASAP7_75t_L)  247.50  256.12    8.61 (MET)
  bank[0].directory.sram_west.macro/we_in (fakeram_256x128)  233.85  242.64    8.79 (MET)

The layout picture (runs/full-04-routed.png) shows the macros, the cells and the clock nets.

Not run
-------

Only this run of the final flow exists. The stages before ECO were not built twice; repeat-01
showed identical databases to placement for an earlier commit. The three ECO rounds' own
timing reports are in the build folder and are summarized above.
