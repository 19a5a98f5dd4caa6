# dir_slice scan shift mode (ps, fF)

# Clocks
# The tester drives both clocks at 100 MHz. They stay asynchronous to each other, and every chain
# holds flops of one clock only.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Every scan flop shifts, and the clock gates pass the clock through their test enable
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the reset pins drive the aligned stages
set_case_analysis 1 [get_ports test_mode]

source constraints/dir_slice_common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Core clock ports
set core_in [get_ports {req0_valid req0_flit[*] req1_valid req1_flit[*] rsp0_credit rsp1_credit
                        inv_credit ack0_valid ack0_flit[*] ack1_valid ack1_flit[*] scan_en test_mode}]
set core_out [get_ports {req0_credit req1_credit rsp0_valid rsp0_flit[*] rsp1_valid rsp1_flit[*]
                         inv_valid inv_multicast inv_flit[*]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Register clock ports
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 5000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_input_delay {*}$reg -max 5000 $reg_scan_in
set_input_delay {*}$reg -min 0 $reg_scan_in
set_output_delay {*}$reg -max 5000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out
set_output_delay {*}$reg -max 5000 $reg_scan_out
set_output_delay {*}$reg -min 0 $reg_scan_out

source constraints/dir_slice_exceptions.sdc
