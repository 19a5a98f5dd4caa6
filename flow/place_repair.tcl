# Placement, second session: port buffers, electrical repair, detailed placement
# Port buffers are made in a session of their own. In the placer's session, buffer_ports created
# the ack0_flit input buffers in another order in each of three builds (runs rel-a, rel-b and
# full-04), so their object numbers differed and optimize_mirroring mirrored other cells.

set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(PNR_DIR)/3_1_global.odb

source $platform/liberty_suppressions.tcl
source flow/liberty.tcl
read_libraries SS
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_flow_dont_use

buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

write_db $::env(PNR_DIR)/3_2_detail.odb
