rc-01: global-route estimate against extraction
================================================

In full-02 and full-03 hold read about 20 to 24 ps worse once extracted than at global route.
This run compares the two views of full-03 endpoint by endpoint and net by net:
5_1_grt.odb with ``estimate_parasitics -global_routing`` and the platform's wire RC, against
6_final.odb with its extraction (6_final.spef). The SDC is read after the parasitics in both, with
scan left free as in the flow. The scripts are scripts/parasitics_paths.tcl (one session for each
view) and scripts/parasitics_compare.py. The extracted view gives -11.3 ps of hold at FF, the
same figure as signoff-02.

Extraction rules
----------------

The flow and sign-off extract with the kit's only rules file. Fitted over 42,900 routed nets, the
wire resistance comes from the rules (M2 29.7, M3 31.3, M4 18.0, M5 19.0, M6 11.9 and M7 12.5
ohm/um) and the via resistance from the database, which the platform's setRC.tcl writes. The
capacitance per layer, coupling included, is close to the platform's figures. ``set_wire_rc``
has no effect on ``estimate_parasitics -global_routing``: two very different settings wrote
identical SPEF files. It matters only to placement and the clock tree.

Findings
--------

Over all 66,074 nets the estimate has 12% more capacitance and 22% more resistance than
extraction, almost all on nets under 5 um. The estimator draws an M2 stub from each pin to its
grid point and counts each pin via twice. Lengths per layer agree within a few percent.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean change (ps)
     - spread (ps)
     - 1st percentile (ps)
   * - hold at FF, extracted slack under 30 ps
     - 15,283
     - -1.7
     - 4.0
     - -18.5
   * - setup at SS, extracted slack under 100 ps
     - 698
     - +14.2
     - 14.1
     - -23.4

The change is extracted slack less estimated slack. The 20 worst hold endpoints at FF lose 23.9 ps
on average: 5.6 in the launch clock, 6.2 in the capture clock, 8.9 in data cells, 2.7 in data
wires and 0.5 in the library.

The tail comes from the clock tree. The tree stage's split had copied the root buffer onto the
``core_clk`` port net (``clock_split_32``), which then ran 215 um unbuffered (M6 148 um, M5 66
um, 38 fF) to half the tree. Its total R and C agree between the views, but the extracted coupling
sits towards the far end: the arrival at the twin's input is 56 ps estimated and 68 ps extracted.
Registers under that half come out 4 to 10 ps later once extracted, the rest 4 to 6 ps earlier.

.. list-table::
   :header-rows: 1

   * - capture under
     - hold endpoints under 30 ps
     - mean change (ps)
     - 1st percentile (ps)
     - extracted misses
   * - main tree
     - 10,916
     - -0.7
     - -7.3
     - 0
   * - the root's twin
     - 4,281
     - -4.3
     - -22.2
     - 78 of 80

Layer RC settings tried
-----------------------

No wire RC setting closed the gap, because the wires are not its cause:

.. list-table::
   :header-rows: 1

   * - setting
     - 20 worst hold, mean gap (ps)
     - setup under 100 ps, mean and 1st percentile (ps)
   * - platform (kept)
     - -23.9
     - +14.2, -23.4
   * - rules' R and C fitted to global-route length
     - -24.1
     - +10.6, -44.0
   * - same, via R scaled to the detailed route's via counts
     - -23.7
     - +15.0, -23.4
   * - rules' R, M2 C lowered to 0.122 fF/um for the stubs
     - -23.2
     - -13.1, -74.4
   * - every R and C scaled to the net totals
     - -30.1
     - -12.1, -62.4

Fix and what is left
--------------------

The platform's wire RC stays, with the reason in flow/liberty.tcl. The clock-net split no longer
copies a buffer fed from the clock port, nor any trunk buffer, so the root stays whole at the
port. Setup stays about 14 ps pessimistic at global route, and about 4 ps of spread from coupling
remains on single endpoints. The gap on the closure run is given in its own record.
