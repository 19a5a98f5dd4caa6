include = ["signoff/dir_slice.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/dir_slice.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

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
from = ["register_port.req_level_reg"]
reason = "register request level into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["register_file.ack_level_reg"]
reason = "core acknowledge level into the register port's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["register_port.held_write_reg", "register_port.held_addr*", "register_port.held_wdata*", "register_file.rdata_held*"]
reason = "held command and read data, stable from before the request or acknowledge level rises until after the other side has seen it"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the asynchronous stages, so the reset pins drive the aligned stages as scan data"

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
