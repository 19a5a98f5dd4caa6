# Placement, third session: cell mirroring, reports and picture

source flow/liberty.tcl
open_placed_stage $::env(PNR_DIR)/3_2_detail.odb

# Mirroring
# optimize_mirroring also runs on a freshly read database, where it gave the same result in
# every run (mirror-01).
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
# kept without it. Layers and adjustment are those that the placer used.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose

# Picture of the placed block
save_image -resolution 0.2 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/3_place.png
