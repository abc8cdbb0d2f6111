# Tigress-PB sign-off

include = "signoff/tigress_pb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tigress_pb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tigress_pb/base/6_final.odb"
gds = "build/flow/results/asap7/tigress_pb/base/6_final.gds"

# Modes
[[mode]]
name = "func400"
sdc = ["constraints/func400.sdc"]

[[mode]]
name = "func100"
sdc = ["constraints/func100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
# Shift mode first: scan muxes feed every synchronizer stage and test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rate_sel", "rate_peer", "core_rst_n", "apb_presetn", "u_clock_switch.enable_hi", "u_clock_switch.enable_lo", "u_clock_switch.u_core_reset_sync.stage", "u_rate_ctrl.core_select"]
reason = "In shift every scan flop takes its scan input through a plain mux and test_mode holds each reset synchronizer's output inactive, so the crossings are only exercised functionally; the scan shift simulation covers the chains"

# Asynchronous pins
[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["rate_sel", "rate_peer"]
reason = "Outside pins, each taken through a two-stage synchronizer in every domain that reads it (both line branches and the core)"

# Clock switch
[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["u_clock_switch.enable_hi", "u_clock_switch.enable_lo"]
reason = "Cross-coupled branch enables, synchronized into the other line domain, and branch status, synchronized into the core by the running-status synchronizers"

[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["u_rate_ctrl.core_select", "u_clock_switch.u_core_reset_sync.stage"]
reason = "The core's granted select and its reset state, synchronized into each line branch"

# APB handshake
[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["u_apb_regs.request", "u_apb_regs.u_reset_sync.stage"]
reason = "Request level and APB reset state, synchronized into the core"

[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["u_apb_regs.acknowledge", "u_apb_regs.need_config", "u_apb_regs.status_core", "u_clock_switch.u_core_reset_sync.stage"]
reason = "Acknowledge, reload request, status bits and core reset state, synchronized into the APB domain; the status bits are independent levels"

[[crossing]]
scheme = "qualified"
modes = ["func400", "func100"]
from = ["u_apb_regs.request_kind", "u_apb_regs.request_address", "u_apb_regs.request_data"]
reason = "Request words held while the request is raised and taken only after its synchronized level"

[[crossing]]
scheme = "qualified"
modes = ["func400", "func100"]
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "Response words held while the acknowledge is raised and read only after its synchronized level"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func400", "func100"]
from = ["core_rst_n", "apb_presetn"]
reason = "Asserted asynchronously at the reset synchronizers of each domain and released synchronously through them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"
