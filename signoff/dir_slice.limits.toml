# dir_slice limits, from the specification

kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_64x64 = 1.5

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Fabric request and response links, north edge
[[timing.port]]
name = ["req0_*", "req1_*", "rsp0_*", "rsp1_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Invalidation and acknowledge links, south edge
[[timing.port]]
name = ["inv_*", "ack0_*", "ack1_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register port, west edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained lookup rate of the workload run
[[goal]]
figure = "bench_sustained_lookups_per_bank_cycle"
min = 0.225

# Fixed latency of an idle, non-busy line, worst bank
[[goal]]
figure = "bench_idle_latency_max_cycles"
max = 7

# Every bank at the same latency
[[goal]]
figure = "idle_latency_spread_cycles"
value = "bench_idle_latency_max_cycles - bench_idle_latency_min_cycles"
max = 0

# Outline fixed at RTL freeze: 205.362 um wide, 246.780 um tall (50,679.2 um2). Sign-off passes
# with the outline unchanged.
[[goal]]
figure = "die_area_um2"
min = 50679.0
max = 50679.5
