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
from = ["rate_sel", "core_rst_n", "apb_presetn", "u_clock_switch.enable_hi", "u_clock_switch.enable_lo", "u_rate_ctrl.core_select"]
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
from = ["u_rate_ctrl.core_select"]
reason = "The core's granted select, synchronized into each line branch"

[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["u_clock_switch.u_core_reset_sync.stage_copy[1].flop"]
reason = "The core's reset state, from the copy of the reset synchronizer's last stage that drives the core's reset status, synchronized into each line branch and into the APB domain"

# Scan output in function
[[crossing]]
scheme = "other"
modes = ["func400", "func100"]
from = ["u_apb_regs.apb_prdata[31]"]
to = ["scan_out"]
reason = "The last flop of an APB scan chain drives its scan_out port, which carries data only in shift mode; in function the port is not read, and its output budget against the core clock is that of every output"

# APB handshake
[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["u_apb_regs.request", "u_apb_regs.u_reset_sync.stage"]
reason = "Request level and APB reset state, synchronized into the core"

[[crossing]]
scheme = "synchroniser"
modes = ["func400", "func100"]
from = ["u_apb_regs.acknowledge", "u_apb_regs.need_config", "u_apb_regs.status_core"]
reason = "Acknowledge, reload request and status bits, synchronized into the APB domain; the status bits are independent levels"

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

# Netlist structure
[[allow]]
what = "constant_output"
names = ["stg_wr_desc[50]", "stg_wr_desc[51]", "stg_wr_desc[52]", "stg_wr_desc[53]", "stg_wr_desc[54]", "stg_wr_desc[55]", "stg_wr_desc[56]", "stg_wr_desc[57]", "stg_wr_desc[58]", "stg_wr_desc[59]", "stg_wr_desc[60]", "stg_wr_desc[61]", "stg_wr_desc[62]", "stg_wr_desc[63]"]
reason = "Bits 63:50 of the staging descriptor are zero (Tigress-PB interface, Staging write channel)"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a writable field in these bits of the write data, so byte strobe 3 has nothing to select (Tigress-PB interface, Registers)"

[[allow]]
what = "unread_input"
names = ["stg_rd_desc[50]", "stg_rd_desc[51]", "stg_rd_desc[52]", "stg_rd_desc[53]", "stg_rd_desc[54]", "stg_rd_desc[55]", "stg_rd_desc[56]", "stg_rd_desc[57]", "stg_rd_desc[58]", "stg_rd_desc[59]", "stg_rd_desc[60]", "stg_rd_desc[61]", "stg_rd_desc[62]", "stg_rd_desc[63]"]
reason = "Bits 63:50 of the staging descriptor are zero and not read back (Tigress-PB interface, Staging write channel)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "The last beat's byte count is the highest set keep bit plus one, and a beat with no bit set counts as one byte, so bit 0 never changes the count (Tigress-PB interface, Ingress stream)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# Supply bumps, generated by scripts/ir_bumps/bumps.tcl with scripts/ir_bumps/bumps.csv
[power]
sources.VDD = [
  ["M9", 6.128, 5.232],
  ["M9", 18.416, 5.232],
  ["M9", 55.280, 5.232],
  ["M9", 67.568, 5.232],
  ["M9", 116.720, 5.232],
  ["M9", 165.872, 5.232],
  ["M9", 215.024, 5.232],
  ["M9", 264.176, 5.232],
  ["M9", 6.128, 54.384],
  ["M9", 18.416, 54.384],
  ["M9", 55.280, 54.384],
  ["M9", 67.568, 54.384],
  ["M9", 116.720, 54.384],
  ["M9", 165.872, 54.384],
  ["M9", 215.024, 54.384],
  ["M9", 264.176, 54.384],
  ["M9", 6.128, 103.536],
  ["M9", 6.128, 115.824],
  ["M9", 18.416, 103.536],
  ["M9", 18.416, 115.824],
  ["M9", 55.280, 103.536],
  ["M9", 55.280, 115.824],
  ["M9", 67.568, 103.536],
  ["M9", 67.568, 115.824],
  ["M9", 116.720, 103.536],
  ["M9", 116.720, 115.824],
  ["M9", 165.872, 103.536],
  ["M9", 165.872, 115.824],
  ["M9", 215.024, 103.536],
  ["M9", 215.024, 115.824],
  ["M9", 264.176, 103.536],
  ["M9", 264.176, 115.824],
  ["M9", 6.128, 152.688],
  ["M9", 6.128, 164.976],
  ["M9", 18.416, 152.688],
  ["M9", 18.416, 164.976],
  ["M9", 55.280, 152.688],
  ["M9", 55.280, 164.976],
  ["M9", 67.568, 152.688],
  ["M9", 67.568, 164.976],
  ["M9", 116.720, 152.688],
  ["M9", 116.720, 164.976],
  ["M9", 165.872, 152.688],
  ["M9", 165.872, 164.976],
  ["M9", 215.024, 152.688],
  ["M9", 215.024, 164.976],
  ["M9", 264.176, 152.688],
  ["M9", 264.176, 164.976],
  ["M9", 6.128, 201.840],
  ["M9", 6.128, 214.128],
  ["M9", 18.416, 201.840],
  ["M9", 18.416, 214.128],
  ["M9", 55.280, 201.840],
  ["M9", 55.280, 214.128],
  ["M9", 67.568, 201.840],
  ["M9", 67.568, 214.128],
  ["M9", 116.720, 201.840],
  ["M9", 116.720, 214.128],
  ["M9", 165.872, 201.840],
  ["M9", 165.872, 214.128],
  ["M9", 215.024, 201.840],
  ["M9", 215.024, 214.128],
  ["M9", 264.176, 201.840],
  ["M9", 264.176, 214.128],
  ["M9", 6.128, 250.992],
  ["M9", 6.128, 263.280],
  ["M9", 18.416, 250.992],
  ["M9", 18.416, 263.280],
  ["M9", 55.280, 250.992],
  ["M9", 55.280, 263.280],
  ["M9", 67.568, 250.992],
  ["M9", 67.568, 263.280],
  ["M9", 116.720, 250.992],
  ["M9", 116.720, 263.280],
  ["M9", 165.872, 250.992],
  ["M9", 165.872, 263.280],
  ["M9", 215.024, 250.992],
  ["M9", 215.024, 263.280],
  ["M9", 264.176, 250.992],
  ["M9", 264.176, 263.280],
]
sources.VSS = [
  ["M9", 36.848, 35.952],
  ["M9", 86.000, 35.952],
  ["M9", 135.152, 35.952],
  ["M9", 184.304, 35.952],
  ["M9", 233.456, 35.952],
  ["M9", 245.744, 35.952],
  ["M9", 282.608, 35.952],
  ["M9", 294.896, 35.952],
  ["M9", 36.848, 85.104],
  ["M9", 86.000, 85.104],
  ["M9", 135.152, 85.104],
  ["M9", 184.304, 85.104],
  ["M9", 233.456, 85.104],
  ["M9", 245.744, 85.104],
  ["M9", 282.608, 85.104],
  ["M9", 294.896, 85.104],
  ["M9", 36.848, 134.256],
  ["M9", 86.000, 134.256],
  ["M9", 135.152, 134.256],
  ["M9", 184.304, 134.256],
  ["M9", 233.456, 134.256],
  ["M9", 245.744, 134.256],
  ["M9", 282.608, 134.256],
  ["M9", 294.896, 134.256],
  ["M9", 36.848, 183.408],
  ["M9", 86.000, 183.408],
  ["M9", 135.152, 183.408],
  ["M9", 184.304, 183.408],
  ["M9", 233.456, 183.408],
  ["M9", 245.744, 183.408],
  ["M9", 282.608, 183.408],
  ["M9", 294.896, 183.408],
  ["M9", 36.848, 232.560],
  ["M9", 86.000, 232.560],
  ["M9", 135.152, 232.560],
  ["M9", 184.304, 232.560],
  ["M9", 233.456, 232.560],
  ["M9", 245.744, 232.560],
  ["M9", 282.608, 232.560],
  ["M9", 294.896, 232.560],
  ["M9", 36.848, 281.712],
  ["M9", 86.000, 281.712],
  ["M9", 135.152, 281.712],
  ["M9", 184.304, 281.712],
  ["M9", 233.456, 281.712],
  ["M9", 245.744, 281.712],
  ["M9", 282.608, 281.712],
  ["M9", 294.896, 281.712],
]
