# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh

set_thread_count $::env(NUM_THREADS)
read_db $::env(PNR_DIR)/2_2_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The M5 straps run over the macros as well, where they land on the macros' M4 supply pins.
# floorplan.tcl keeps the north and south pins clear of these M5 straps, so the two must change together.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair sits one pitch in from the west edge. At 0.3 um its via stacks met the west
# pins on M4, and the router needed three extra iterations to clear 13 spacing markers there in
# run full-02.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches above M6
# The default arrays stand closer than the rule deck allows, so V6 and V8 get wider cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Record macros
# Each fakeregfile_64x64 draws about 6 mW in the workload on an 8.36 um wide block, whose M4
# supply bars the core grid crosses with only one or two M5 straps. In run signoff-01 its VSS pin
# read 21.7 mV against 7.3 mV beside it. Their own grid crosses the bars with M5 straps at a
# fifth of the core pitch, joined to the core's M6.
define_pdn_grid -name records -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid records -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid records -layers {M4 M5}
add_pdn_connect -grid records -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(PNR_DIR)/2_3_pdn.odb
