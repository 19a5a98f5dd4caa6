# Placement, second session: port buffers, electrical repair, detailed placement
# Port buffers are made in a session of their own. In the placer's session, buffer_ports created
# the ack0_flit input buffers in another order in runs rel-a and rel-b, so their object numbers
# differed and optimize_mirroring then mirrored other cells.

source flow/liberty.tcl
open_placed_stage $::env(PNR_DIR)/3_1_global.odb

buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

write_db $::env(PNR_DIR)/3_2_detail.odb
