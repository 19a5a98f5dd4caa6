# Routing: global route with repair, then detailed route

source flow/liberty.tcl
open_routed_stage $::env(PNR_DIR)/4_cts.odb
set_flow_dont_use

# Layers
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry the die's power mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity reserved for the detailed router
# M2 and M3 carry the pin escapes of the dense rows and the bank channels, so they keep more room.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Global route
# global_route stops with an error if overflow remains, so no congested database is written.
set congestion_report $::env(PNR_DIR)/5_1_congestion.rpt
pin_access
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
set report $::env(PNR_DIR)/5_1_grt_timing.rpt
tee -file $report {corner_summary "Global route, before repair"}

# Repair on global-route parasitics
# Cells that repair adds or moves are legalized and their nets routed again incrementally.
# Slew and capacitance are repaired with margins: in run signoff-01 four pins that met the limit
# here read up to 340 ps of slew against Liberty's 320 once extracted.
repair_design -slew_margin 15 -cap_margin 10
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -setup_margin 25 -repair_tns 100
set cells_after_setup [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 15
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_after_setup}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
tee -append -file $report {corner_summary "Global route, after repair"}
set added "Cells added by setup repair: [expr {$cells_after_setup - $cells_before}], hold buffers: $hold_buffers"
tee -append -file $report [list puts $added]
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_checks -path_delay max -scenes SS -group_path_count 10 -format summary}
tee -append -file $report {report_checks -path_delay min -scenes FF -group_path_count 10 -format summary}
tee -append -file $report {report_checks -path_delay max -scenes SS -fields {slew cap fanout} -format full_clock_expanded}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_guides $::env(PNR_DIR)/5_1_route.guide
write_db $::env(PNR_DIR)/5_1_grt.odb

# Detailed route
# The router takes its layers from set_routing_layers above, so M8 and M9 stay free of signals.
set drc_report $::env(PNR_DIR)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# Antennas
# The kit's technology LEF states no antenna rules, so check_antennas has nothing to find and no
# diodes are inserted.
check_antennas

# Violations left by the router
# The database is kept either way, so that the markers can be inspected and sign-off judges the
# routing. The count is printed for the run record.
write_db $::env(PNR_DIR)/5_2_route.odb
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "Detailed route violations: $violations"
