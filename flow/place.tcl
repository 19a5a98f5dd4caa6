# Placement: global placement, scan stitching, electrical repair, detailed placement

set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(PNR_DIR)/2_3_pdn.odb

source $platform/liberty_suppressions.tcl
source flow/liberty.tcl
read_libraries SS
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_flow_dont_use

# Routing estimate for the placer
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Tie cells
# One tie cell for each load, placed next to it, so no constant net crosses the die.
foreach tie_pin [concat [get_lib_pins */TIELO*/L] [get_lib_pins */TIEHI*/H]] {
  repair_tie_fanout -separation 0 $tie_pin
}

global_placement -timing_driven -routability_driven -density 0.60

source flow/scan_stitch.tcl

buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(PNR_DIR)/3_place.odb

# First timing at SS, ideal clocks and placement parasitics
estimate_parasitics -placement
set report $::env(PNR_DIR)/3_place_timing.rpt
tee -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_checks -path_delay max -group_path_count 20 -format summary}
tee -append -file $report {report_checks -path_delay max -fields {slew cap input_pins fanout} -format full_clock_expanded}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Congestion estimate
# A global route of the placed cells, for its overflow table in the log; the database above is
# kept without it.
global_route -allow_congestion -verbose

# Picture of the placed block
save_image -resolution 0.2 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/3_place.png
