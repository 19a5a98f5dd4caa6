# Finishing: fill, supply connections, final checks, views and picture

source flow/liberty.tcl
open_routed_stage $::env(PNR_DIR)/5_2_route.odb

# Fill and supplies
fill_and_connect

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
# The SDC is read again with them in, so that the port budgets count from the mean clock arrival
# of the extracted tree.
extract_corners $::env(PNR_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)
set report $::env(PNR_DIR)/6_final_timing.rpt
tee -file $report {corner_summary "Extracted"}
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_checks -path_delay max -scenes SS -group_path_count 10 -format summary}
tee -append -file $report {report_checks -path_delay min -scenes FF -group_path_count 10 -format summary}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}

# Violations left for the ECO stage
set left [write_violations_left $::env(PNR_DIR)/5_2_route_drc.rpt $::env(PNR_DIR)/6_final_left.txt]
tee -append -file $report [list puts "Violations left: $left"]

# Picture of the routed block
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/6_final.png
