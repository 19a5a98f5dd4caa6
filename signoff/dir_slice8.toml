include = ["signoff/dir_slice8.limits.toml", "signoff/bumps_dir_slice8.toml"]
design = "design_dir_slice8.json"

[files]
synth = "build/dir_slice8/synth/dir_slice8.v"
odb = "build/dir_slice8/pnr/9_eco.odb"
gds = "build/dir_slice8/pnr/9_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dir_slice_func.sdc"]
vars = { TEST_CONTROLS = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["slice.register_port.req_level_reg"]
reason = "register request level into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["slice.register_file.ack_level_reg"]
reason = "core acknowledge level into the register port's two-flop synchronizer. A core reset can clear the level one to three core cycles after it rose, so the port ignores it while its core reset flag is set. core_rst_n sets the flag at once, and it clears once the pin is seen high and the synchronizer output is low."

[[crossing]]
scheme = "qualified"
from = ["slice.register_port.held_write_reg", "slice.register_port.held_addr*", "slice.register_port.held_wdata*", "slice.register_file.rdata_held*"]
reason = "held command and read data, stable from before the request or acknowledge level rises until after the other side has seen it"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the asynchronous stages, so the reset pins drive the aligned stages as scan data"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["slice.register_port.core_reset_flag_reg"]
modes = ["func"]
reason = "core_rst_n sets the register port's core reset flag asynchronously, so that an acknowledge already crossing is not taken. The flag is released on reg_clk only after the pin has passed that port's own two-flop reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain that uses them"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in placement"

# Power from the sustained workload's measured window
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# Reserved flit bits
[[allow]]
what = "constant_output"
names = ["rsp0_flit[54]", "rsp0_flit[55]", "rsp0_flit[56]", "rsp0_flit[57]", "rsp0_flit[58]",
         "rsp0_flit[59]", "rsp0_flit[60]", "rsp0_flit[61]", "rsp0_flit[62]", "rsp0_flit[63]",
         "rsp1_flit[54]", "rsp1_flit[55]", "rsp1_flit[56]", "rsp1_flit[57]", "rsp1_flit[58]",
         "rsp1_flit[59]", "rsp1_flit[60]", "rsp1_flit[61]", "rsp1_flit[62]", "rsp1_flit[63]"]
reason = "bits 63 to 54 of a response flit are reserved and always sent as 0"

[[allow]]
what = "unread_input"
names = ["req0_flit[53]", "req0_flit[54]", "req0_flit[55]", "req0_flit[56]", "req0_flit[57]",
         "req0_flit[58]", "req0_flit[59]", "req0_flit[60]", "req0_flit[61]", "req0_flit[62]",
         "req0_flit[63]", "req1_flit[53]", "req1_flit[54]", "req1_flit[55]", "req1_flit[56]",
         "req1_flit[57]", "req1_flit[58]", "req1_flit[59]", "req1_flit[60]", "req1_flit[61]",
         "req1_flit[62]", "req1_flit[63]"]
reason = "bits 63 to 53 of a request flit are reserved; the partner sends 0 and the block ignores them"

# Design review faults, each put back into a copy of the RTL
[[fault]]
patch = "tests/faults/r1_record_budget.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/r2_victim_while_busy.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/r3_count_from_live_mask.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/r4_busy_without_spare.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/r5_ack_epoch_ignored.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/s1_zero_target_never_completes.patch"
fails = "bench:run/test=directed"

[[fault]]
patch = "tests/faults/s3_credit_without_high_mask.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/s5_one_bit_epoch.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/w5_epoch_every_reset.patch"
fails = "bench:run/test=reset_traffic"

[[fault]]
patch = "tests/faults/x1_ack_across_core_reset.patch"
fails = "bench:run/test=reset_regport"

[[fault]]
patch = "tests/faults/x2_exclusive_repair_to_broadcast.patch"
fails = "bench:run/test=parity_exclusive"

# Hand-off views, committed in handoff/ and rebuilt from the signed-off block by make handoff
[[rebuilt]]
committed = "handoff/dir_slice8/*.lef"
built = "build/dir_slice8/handoff/*.lef"

[[rebuilt]]
committed = "handoff/dir_slice8/*.rst"
built = "build/dir_slice8/handoff/*.rst"

[[rebuilt]]
committed = "handoff/dir_slice8/*.sdc"
built = "build/dir_slice8/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/dir_slice8/*.lib"
built = "build/dir_slice8/handoff/*.lib"

[[rebuilt]]
committed = "handoff/dir_slice8/MANIFEST"
built = "build/dir_slice8/handoff/MANIFEST"
