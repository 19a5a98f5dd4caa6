# dir_slice functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Sign-off holds scan and the reset bypass off in this mode (TEST_CONTROLS=held). The flow leaves
# them free, so that placement and hold repair also see the scan paths.
set test_controls_held [expr {[info exists ::env(TEST_CONTROLS)] && $::env(TEST_CONTROLS) eq "held"}]
if {$test_controls_held} {
  # Scan shift and the clock gates' test enable are off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers are in use, not bypassed
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/dir_slice_common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Fabric request and response links, north edge
set north_in [get_ports {req0_valid req0_flit[*] req1_valid req1_flit[*] rsp0_credit rsp1_credit}]
set north_out [get_ports {req0_credit req1_credit rsp0_valid rsp0_flit[*] rsp1_valid rsp1_flit[*]}]
set_input_delay {*}$core -max 765 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 765 $north_out
set_output_delay {*}$core -min 0 $north_out

# Invalidation and acknowledge links, south edge
set south_in [get_ports {inv_credit ack0_valid ack0_flit[*] ack1_valid ack1_flit[*]}]
set south_out [get_ports {inv_valid inv_multicast inv_flit[*]}]
set_input_delay {*}$core -max 530 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 530 $south_out
set_output_delay {*}$core -min 0 $south_out

# Register port, west edge
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 5000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 5000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# Scan ports and test controls, west edge
set test_in [get_ports {scan_en test_mode}]
set scan_in_all [get_ports {scan_in[*]}]
set scan_out_all [get_ports {scan_out[*]}]
if {$test_controls_held} {
  set_input_delay {*}$core -max 588 $test_in
  set_input_delay {*}$core -min 0 $test_in

  # The chains are stitched in placement. Before that the scan data ports connect to nothing,
  # and the bounds below would match no path.
  set chains_stitched [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]] > 0}]
  if {$chains_stitched} {
    # With scan_en held at 0 no flop samples scan_in and scan_out carries nothing, so the scan
    # data pins are static here. One core period bounds them, as for any static pin.
    set_max_delay 1176 -ignore_clock_latency -from $scan_in_all
    # A static pin has no hold relation to the clock
    set_false_path -hold -from $scan_in_all
    # The last flop of each chain drives its scan_out as a static pin
    set_max_delay 1176 -ignore_clock_latency -to $scan_out_all
  }
} else {
  # scan_en and test_mode change only between shift and capture, on the tester's 10 ns clock.
  # Half a shift period bounds their trees, so that repair does not build them for the core clock.
  set_max_delay 5000 -ignore_clock_latency -from $test_in
  # They switch only with the clocks stopped, so they have no hold relation to the clock
  set_false_path -hold -from $test_in

  # The scan data ports are timed at half a core period each side, so that placement and hold
  # repair see the chain ends.
  set_input_delay {*}$core -max 588 $core_scan_in
  # A chain's first flop may be a gated one, clocked well after the mean arrival, and the wire
  # from the west edge is long. Extracted, one such path read 20 ps less hold slack than at
  # global route (scan_in[14], run signoff-01), so the flow gives these inputs 25 ps of margin.
  set_input_delay {*}$core -min -25 $core_scan_in
  set_output_delay {*}$core -max 588 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$reg -max 5000 $reg_scan_in
  set_input_delay {*}$reg -min 0 $reg_scan_in
  set_output_delay {*}$reg -max 5000 $reg_scan_out
  set_output_delay {*}$reg -min 0 $reg_scan_out
}

source constraints/dir_slice_exceptions.sdc
