# Finishing: fill, supply connections, final checks, views and picture

set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(PNR_DIR)/5_2_route.odb

# Corners
source $platform/liberty_suppressions.tcl
source flow/liberty.tcl
read_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Fill
# Only the plain fillers go in after routing. The decap cells carry M1 obstructions that could
# meet the router's M1 wires. Each gap is filled in the threshold flavour of its neighbours, so
# all three flavours are offered.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# Supplies
# Every cell that the tree, repair and fill added takes VDD and VSS from the rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Final checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def
write_logic_netlist $::env(PNR_DIR)/6_final.v

# Timing on extracted parasitics
extract_corners $::env(PNR_DIR)/6_final.spef
set report $::env(PNR_DIR)/6_final_timing.rpt
tee -file $report {corner_summary "Extracted"}
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_checks -path_delay max -scenes SS -group_path_count 10 -format summary}
tee -append -file $report {report_checks -path_delay min -scenes FF -group_path_count 10 -format summary}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}

# Picture of the routed block
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/6_final.png
