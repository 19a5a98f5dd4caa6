# Placement, first session: tie cells, global placement, scan stitching

source flow/liberty.tcl
open_placed_stage $::env(PNR_DIR)/2_3_pdn.odb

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

write_db $::env(PNR_DIR)/3_1_global.odb
