# dir_slice resets and clock-domain crossings (ps)

# Resets
# Both resets are asserted asynchronously and released through a reset synchronizer in each
# domain (reg_rst_n also in the core, for the cold reset). One core period bounds the release
# into the synchronizers; a hold check means nothing for an asynchronous pin.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port into the core
# The request level enters a two-flop synchronizer in the core. The held write flag, address and
# data are loaded before the request rises and stay until the core's ack returns, so they are
# qualified by the synchronized request. One core period bounds the lot.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Core into the register port
# The ack level enters a two-flop synchronizer on reg_clk, and the held read data stays unchanged
# while the ack is high, so the read data flops load it only after the synchronized ack rises.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
