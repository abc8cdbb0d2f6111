# Tigress-PB sign-off

include = "signoff/tigress_pb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tigress_pb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tigress_pb/base/6_final.odb"
gds = "build/flow/results/asap7/tigress_pb/base/6_final.gds"

# Hand-off views, which make views rebuilds before each whole run
[[rebuilt]]
committed = "views/lef/tigress_pb.lef"
built = "build/views/lef/tigress_pb.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/views/lib/*.lib"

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
from = ["u_clock_switch.u_core_reset_sync.stage[3]"]
reason = "The core's reset state, from the last stage of the core reset synchronizer, synchronized into each line branch and into the APB domain"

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
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "The block decodes a register from address bits 11:2, and an access to any byte address of a word acts on that word (Tigress-PB interface, APB)"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "The last beat's byte count is the highest set keep bit plus one, and a beat with no bit set counts as one byte, so bit 0 never changes the count (Tigress-PB interface, Ingress stream)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and chains stitched after placement; the RTL ties scan_out low"

# Supply bumps, generated by scripts/bumps/bumps.tcl with scripts/bumps/bumps.csv
[power]
sources.VDD = [
  ["M9", 18.416, 5.664],
  ["M9", 18.416, 7.664],
  ["M9", 18.416, 9.664],
  ["M9", 18.416, 11.664],
  ["M9", 18.416, 13.664],
  ["M9", 18.416, 15.664],
  ["M9", 18.416, 17.664],
  ["M9", 18.416, 19.664],
  ["M9", 67.568, 24.096],
  ["M9", 67.568, 26.096],
  ["M9", 67.568, 28.096],
  ["M9", 67.568, 30.096],
  ["M9", 67.568, 32.096],
  ["M9", 67.568, 34.096],
  ["M9", 67.568, 36.096],
  ["M9", 67.568, 38.096],
  ["M9", 116.720, 5.664],
  ["M9", 116.720, 7.664],
  ["M9", 116.720, 9.664],
  ["M9", 116.720, 11.664],
  ["M9", 116.720, 13.664],
  ["M9", 116.720, 15.664],
  ["M9", 116.720, 17.664],
  ["M9", 116.720, 19.664],
  ["M9", 165.872, 24.096],
  ["M9", 165.872, 26.096],
  ["M9", 165.872, 28.096],
  ["M9", 165.872, 30.096],
  ["M9", 165.872, 32.096],
  ["M9", 165.872, 34.096],
  ["M9", 165.872, 36.096],
  ["M9", 165.872, 38.096],
  ["M9", 215.024, 5.664],
  ["M9", 215.024, 7.664],
  ["M9", 215.024, 9.664],
  ["M9", 215.024, 11.664],
  ["M9", 215.024, 13.664],
  ["M9", 215.024, 15.664],
  ["M9", 215.024, 17.664],
  ["M9", 215.024, 19.664],
  ["M9", 264.176, 24.096],
  ["M9", 264.176, 26.096],
  ["M9", 264.176, 28.096],
  ["M9", 264.176, 30.096],
  ["M9", 264.176, 32.096],
  ["M9", 264.176, 34.096],
  ["M9", 264.176, 36.096],
  ["M9", 264.176, 38.096],
  ["M9", 18.416, 55.664],
  ["M9", 18.416, 57.664],
  ["M9", 18.416, 59.664],
  ["M9", 18.416, 61.664],
  ["M9", 18.416, 63.664],
  ["M9", 18.416, 65.664],
  ["M9", 18.416, 67.664],
  ["M9", 18.416, 69.664],
  ["M9", 67.568, 74.096],
  ["M9", 67.568, 76.096],
  ["M9", 67.568, 78.096],
  ["M9", 67.568, 80.096],
  ["M9", 67.568, 82.096],
  ["M9", 67.568, 84.096],
  ["M9", 67.568, 86.096],
  ["M9", 67.568, 88.096],
  ["M9", 116.720, 55.664],
  ["M9", 116.720, 57.664],
  ["M9", 116.720, 59.664],
  ["M9", 116.720, 61.664],
  ["M9", 116.720, 63.664],
  ["M9", 116.720, 65.664],
  ["M9", 116.720, 67.664],
  ["M9", 116.720, 69.664],
  ["M9", 165.872, 74.096],
  ["M9", 165.872, 76.096],
  ["M9", 165.872, 78.096],
  ["M9", 165.872, 80.096],
  ["M9", 165.872, 82.096],
  ["M9", 165.872, 84.096],
  ["M9", 165.872, 86.096],
  ["M9", 165.872, 88.096],
  ["M9", 215.024, 55.664],
  ["M9", 215.024, 57.664],
  ["M9", 215.024, 59.664],
  ["M9", 215.024, 61.664],
  ["M9", 215.024, 63.664],
  ["M9", 215.024, 65.664],
  ["M9", 215.024, 67.664],
  ["M9", 215.024, 69.664],
  ["M9", 264.176, 74.096],
  ["M9", 264.176, 76.096],
  ["M9", 264.176, 78.096],
  ["M9", 264.176, 80.096],
  ["M9", 264.176, 82.096],
  ["M9", 264.176, 84.096],
  ["M9", 264.176, 86.096],
  ["M9", 264.176, 88.096],
  ["M9", 18.416, 105.664],
  ["M9", 18.416, 107.664],
  ["M9", 18.416, 109.664],
  ["M9", 18.416, 111.664],
  ["M9", 18.416, 113.664],
  ["M9", 18.416, 115.664],
  ["M9", 18.416, 117.664],
  ["M9", 18.416, 119.664],
  ["M9", 67.568, 124.096],
  ["M9", 67.568, 126.096],
  ["M9", 67.568, 128.096],
  ["M9", 67.568, 130.096],
  ["M9", 67.568, 132.096],
  ["M9", 67.568, 134.096],
  ["M9", 67.568, 136.096],
  ["M9", 67.568, 138.096],
  ["M9", 116.720, 105.664],
  ["M9", 116.720, 107.664],
  ["M9", 116.720, 109.664],
  ["M9", 116.720, 111.664],
  ["M9", 116.720, 113.664],
  ["M9", 116.720, 115.664],
  ["M9", 116.720, 117.664],
  ["M9", 116.720, 119.664],
  ["M9", 165.872, 124.096],
  ["M9", 165.872, 126.096],
  ["M9", 165.872, 128.096],
  ["M9", 165.872, 130.096],
  ["M9", 165.872, 132.096],
  ["M9", 165.872, 134.096],
  ["M9", 165.872, 136.096],
  ["M9", 165.872, 138.096],
  ["M9", 215.024, 105.664],
  ["M9", 215.024, 107.664],
  ["M9", 215.024, 109.664],
  ["M9", 215.024, 111.664],
  ["M9", 215.024, 113.664],
  ["M9", 215.024, 115.664],
  ["M9", 215.024, 117.664],
  ["M9", 215.024, 119.664],
  ["M9", 264.176, 124.096],
  ["M9", 264.176, 126.096],
  ["M9", 264.176, 128.096],
  ["M9", 264.176, 130.096],
  ["M9", 264.176, 132.096],
  ["M9", 264.176, 134.096],
  ["M9", 264.176, 136.096],
  ["M9", 264.176, 138.096],
  ["M9", 18.416, 155.664],
  ["M9", 18.416, 157.664],
  ["M9", 18.416, 159.664],
  ["M9", 18.416, 161.664],
  ["M9", 18.416, 163.664],
  ["M9", 18.416, 165.664],
  ["M9", 18.416, 167.664],
  ["M9", 18.416, 169.664],
  ["M9", 67.568, 174.096],
  ["M9", 67.568, 176.096],
  ["M9", 67.568, 178.096],
  ["M9", 67.568, 180.096],
  ["M9", 67.568, 182.096],
  ["M9", 67.568, 184.096],
  ["M9", 67.568, 186.096],
  ["M9", 67.568, 188.096],
  ["M9", 116.720, 155.664],
  ["M9", 116.720, 157.664],
  ["M9", 116.720, 159.664],
  ["M9", 116.720, 161.664],
  ["M9", 116.720, 163.664],
  ["M9", 116.720, 165.664],
  ["M9", 116.720, 167.664],
  ["M9", 116.720, 169.664],
  ["M9", 165.872, 174.096],
  ["M9", 165.872, 176.096],
  ["M9", 165.872, 178.096],
  ["M9", 165.872, 180.096],
  ["M9", 165.872, 182.096],
  ["M9", 165.872, 184.096],
  ["M9", 165.872, 186.096],
  ["M9", 165.872, 188.096],
  ["M9", 215.024, 155.664],
  ["M9", 215.024, 157.664],
  ["M9", 215.024, 159.664],
  ["M9", 215.024, 161.664],
  ["M9", 215.024, 163.664],
  ["M9", 215.024, 165.664],
  ["M9", 215.024, 167.664],
  ["M9", 215.024, 169.664],
  ["M9", 264.176, 174.096],
  ["M9", 264.176, 176.096],
  ["M9", 264.176, 178.096],
  ["M9", 264.176, 180.096],
  ["M9", 264.176, 182.096],
  ["M9", 264.176, 184.096],
  ["M9", 264.176, 186.096],
  ["M9", 264.176, 188.096],
  ["M9", 18.416, 205.664],
  ["M9", 18.416, 207.664],
  ["M9", 18.416, 209.664],
  ["M9", 18.416, 211.664],
  ["M9", 18.416, 213.664],
  ["M9", 18.416, 215.664],
  ["M9", 18.416, 217.664],
  ["M9", 18.416, 219.664],
  ["M9", 67.568, 224.096],
  ["M9", 67.568, 226.096],
  ["M9", 67.568, 228.096],
  ["M9", 67.568, 230.096],
  ["M9", 67.568, 232.096],
  ["M9", 67.568, 234.096],
  ["M9", 67.568, 236.096],
  ["M9", 67.568, 238.096],
  ["M9", 116.720, 205.664],
  ["M9", 116.720, 207.664],
  ["M9", 116.720, 209.664],
  ["M9", 116.720, 211.664],
  ["M9", 116.720, 213.664],
  ["M9", 116.720, 215.664],
  ["M9", 116.720, 217.664],
  ["M9", 116.720, 219.664],
  ["M9", 165.872, 224.096],
  ["M9", 165.872, 226.096],
  ["M9", 165.872, 228.096],
  ["M9", 165.872, 230.096],
  ["M9", 165.872, 232.096],
  ["M9", 165.872, 234.096],
  ["M9", 165.872, 236.096],
  ["M9", 165.872, 238.096],
  ["M9", 215.024, 205.664],
  ["M9", 215.024, 207.664],
  ["M9", 215.024, 209.664],
  ["M9", 215.024, 211.664],
  ["M9", 215.024, 213.664],
  ["M9", 215.024, 215.664],
  ["M9", 215.024, 217.664],
  ["M9", 215.024, 219.664],
  ["M9", 264.176, 224.096],
  ["M9", 264.176, 226.096],
  ["M9", 264.176, 228.096],
  ["M9", 264.176, 230.096],
  ["M9", 264.176, 232.096],
  ["M9", 264.176, 234.096],
  ["M9", 264.176, 236.096],
  ["M9", 264.176, 238.096],
  ["M9", 18.416, 255.664],
  ["M9", 18.416, 257.664],
  ["M9", 18.416, 259.664],
  ["M9", 18.416, 261.664],
  ["M9", 18.416, 263.664],
  ["M9", 18.416, 265.664],
  ["M9", 18.416, 267.664],
  ["M9", 18.416, 269.664],
  ["M9", 67.568, 274.096],
  ["M9", 67.568, 276.096],
  ["M9", 67.568, 278.096],
  ["M9", 67.568, 280.096],
  ["M9", 67.568, 282.096],
  ["M9", 67.568, 284.096],
  ["M9", 67.568, 286.096],
  ["M9", 67.568, 288.096],
  ["M9", 116.720, 255.664],
  ["M9", 116.720, 257.664],
  ["M9", 116.720, 259.664],
  ["M9", 116.720, 261.664],
  ["M9", 116.720, 263.664],
  ["M9", 116.720, 265.664],
  ["M9", 116.720, 267.664],
  ["M9", 116.720, 269.664],
  ["M9", 165.872, 274.096],
  ["M9", 165.872, 276.096],
  ["M9", 165.872, 278.096],
  ["M9", 165.872, 280.096],
  ["M9", 165.872, 282.096],
  ["M9", 165.872, 284.096],
  ["M9", 165.872, 286.096],
  ["M9", 165.872, 288.096],
  ["M9", 215.024, 255.664],
  ["M9", 215.024, 257.664],
  ["M9", 215.024, 259.664],
  ["M9", 215.024, 261.664],
  ["M9", 215.024, 263.664],
  ["M9", 215.024, 265.664],
  ["M9", 215.024, 267.664],
  ["M9", 215.024, 269.664],
  ["M9", 264.176, 274.096],
  ["M9", 264.176, 276.096],
  ["M9", 264.176, 278.096],
  ["M9", 264.176, 280.096],
  ["M9", 264.176, 282.096],
  ["M9", 264.176, 284.096],
  ["M9", 264.176, 286.096],
  ["M9", 264.176, 288.096],
]
sources.VSS = [
  ["M9", 36.848, 24.096],
  ["M9", 36.848, 26.096],
  ["M9", 36.848, 28.096],
  ["M9", 36.848, 30.096],
  ["M9", 36.848, 32.096],
  ["M9", 36.848, 34.096],
  ["M9", 36.848, 36.096],
  ["M9", 36.848, 38.096],
  ["M9", 86.000, 5.664],
  ["M9", 86.000, 7.664],
  ["M9", 86.000, 9.664],
  ["M9", 86.000, 11.664],
  ["M9", 86.000, 13.664],
  ["M9", 86.000, 15.664],
  ["M9", 86.000, 17.664],
  ["M9", 86.000, 19.664],
  ["M9", 135.152, 24.096],
  ["M9", 135.152, 26.096],
  ["M9", 135.152, 28.096],
  ["M9", 135.152, 30.096],
  ["M9", 135.152, 32.096],
  ["M9", 135.152, 34.096],
  ["M9", 135.152, 36.096],
  ["M9", 135.152, 38.096],
  ["M9", 184.304, 5.664],
  ["M9", 184.304, 7.664],
  ["M9", 184.304, 9.664],
  ["M9", 184.304, 11.664],
  ["M9", 184.304, 13.664],
  ["M9", 184.304, 15.664],
  ["M9", 184.304, 17.664],
  ["M9", 184.304, 19.664],
  ["M9", 233.456, 24.096],
  ["M9", 233.456, 26.096],
  ["M9", 233.456, 28.096],
  ["M9", 233.456, 30.096],
  ["M9", 233.456, 32.096],
  ["M9", 233.456, 34.096],
  ["M9", 233.456, 36.096],
  ["M9", 233.456, 38.096],
  ["M9", 282.608, 5.664],
  ["M9", 282.608, 7.664],
  ["M9", 282.608, 9.664],
  ["M9", 282.608, 11.664],
  ["M9", 282.608, 13.664],
  ["M9", 282.608, 15.664],
  ["M9", 282.608, 17.664],
  ["M9", 282.608, 19.664],
  ["M9", 36.848, 74.096],
  ["M9", 36.848, 76.096],
  ["M9", 36.848, 78.096],
  ["M9", 36.848, 80.096],
  ["M9", 36.848, 82.096],
  ["M9", 36.848, 84.096],
  ["M9", 36.848, 86.096],
  ["M9", 36.848, 88.096],
  ["M9", 86.000, 55.664],
  ["M9", 86.000, 57.664],
  ["M9", 86.000, 59.664],
  ["M9", 86.000, 61.664],
  ["M9", 86.000, 63.664],
  ["M9", 86.000, 65.664],
  ["M9", 86.000, 67.664],
  ["M9", 86.000, 69.664],
  ["M9", 135.152, 74.096],
  ["M9", 135.152, 76.096],
  ["M9", 135.152, 78.096],
  ["M9", 135.152, 80.096],
  ["M9", 135.152, 82.096],
  ["M9", 135.152, 84.096],
  ["M9", 135.152, 86.096],
  ["M9", 135.152, 88.096],
  ["M9", 184.304, 55.664],
  ["M9", 184.304, 57.664],
  ["M9", 184.304, 59.664],
  ["M9", 184.304, 61.664],
  ["M9", 184.304, 63.664],
  ["M9", 184.304, 65.664],
  ["M9", 184.304, 67.664],
  ["M9", 184.304, 69.664],
  ["M9", 233.456, 74.096],
  ["M9", 233.456, 76.096],
  ["M9", 233.456, 78.096],
  ["M9", 233.456, 80.096],
  ["M9", 233.456, 82.096],
  ["M9", 233.456, 84.096],
  ["M9", 233.456, 86.096],
  ["M9", 233.456, 88.096],
  ["M9", 282.608, 55.664],
  ["M9", 282.608, 57.664],
  ["M9", 282.608, 59.664],
  ["M9", 282.608, 61.664],
  ["M9", 282.608, 63.664],
  ["M9", 282.608, 65.664],
  ["M9", 282.608, 67.664],
  ["M9", 282.608, 69.664],
  ["M9", 36.848, 124.096],
  ["M9", 36.848, 126.096],
  ["M9", 36.848, 128.096],
  ["M9", 36.848, 130.096],
  ["M9", 36.848, 132.096],
  ["M9", 36.848, 134.096],
  ["M9", 36.848, 136.096],
  ["M9", 36.848, 138.096],
  ["M9", 86.000, 105.664],
  ["M9", 86.000, 107.664],
  ["M9", 86.000, 109.664],
  ["M9", 86.000, 111.664],
  ["M9", 86.000, 113.664],
  ["M9", 86.000, 115.664],
  ["M9", 86.000, 117.664],
  ["M9", 86.000, 119.664],
  ["M9", 135.152, 124.096],
  ["M9", 135.152, 126.096],
  ["M9", 135.152, 128.096],
  ["M9", 135.152, 130.096],
  ["M9", 135.152, 132.096],
  ["M9", 135.152, 134.096],
  ["M9", 135.152, 136.096],
  ["M9", 135.152, 138.096],
  ["M9", 184.304, 105.664],
  ["M9", 184.304, 107.664],
  ["M9", 184.304, 109.664],
  ["M9", 184.304, 111.664],
  ["M9", 184.304, 113.664],
  ["M9", 184.304, 115.664],
  ["M9", 184.304, 117.664],
  ["M9", 184.304, 119.664],
  ["M9", 233.456, 124.096],
  ["M9", 233.456, 126.096],
  ["M9", 233.456, 128.096],
  ["M9", 233.456, 130.096],
  ["M9", 233.456, 132.096],
  ["M9", 233.456, 134.096],
  ["M9", 233.456, 136.096],
  ["M9", 233.456, 138.096],
  ["M9", 282.608, 105.664],
  ["M9", 282.608, 107.664],
  ["M9", 282.608, 109.664],
  ["M9", 282.608, 111.664],
  ["M9", 282.608, 113.664],
  ["M9", 282.608, 115.664],
  ["M9", 282.608, 117.664],
  ["M9", 282.608, 119.664],
  ["M9", 36.848, 174.096],
  ["M9", 36.848, 176.096],
  ["M9", 36.848, 178.096],
  ["M9", 36.848, 180.096],
  ["M9", 36.848, 182.096],
  ["M9", 36.848, 184.096],
  ["M9", 36.848, 186.096],
  ["M9", 36.848, 188.096],
  ["M9", 86.000, 155.664],
  ["M9", 86.000, 157.664],
  ["M9", 86.000, 159.664],
  ["M9", 86.000, 161.664],
  ["M9", 86.000, 163.664],
  ["M9", 86.000, 165.664],
  ["M9", 86.000, 167.664],
  ["M9", 86.000, 169.664],
  ["M9", 135.152, 174.096],
  ["M9", 135.152, 176.096],
  ["M9", 135.152, 178.096],
  ["M9", 135.152, 180.096],
  ["M9", 135.152, 182.096],
  ["M9", 135.152, 184.096],
  ["M9", 135.152, 186.096],
  ["M9", 135.152, 188.096],
  ["M9", 184.304, 155.664],
  ["M9", 184.304, 157.664],
  ["M9", 184.304, 159.664],
  ["M9", 184.304, 161.664],
  ["M9", 184.304, 163.664],
  ["M9", 184.304, 165.664],
  ["M9", 184.304, 167.664],
  ["M9", 184.304, 169.664],
  ["M9", 233.456, 174.096],
  ["M9", 233.456, 176.096],
  ["M9", 233.456, 178.096],
  ["M9", 233.456, 180.096],
  ["M9", 233.456, 182.096],
  ["M9", 233.456, 184.096],
  ["M9", 233.456, 186.096],
  ["M9", 233.456, 188.096],
  ["M9", 282.608, 155.664],
  ["M9", 282.608, 157.664],
  ["M9", 282.608, 159.664],
  ["M9", 282.608, 161.664],
  ["M9", 282.608, 163.664],
  ["M9", 282.608, 165.664],
  ["M9", 282.608, 167.664],
  ["M9", 282.608, 169.664],
  ["M9", 36.848, 224.096],
  ["M9", 36.848, 226.096],
  ["M9", 36.848, 228.096],
  ["M9", 36.848, 230.096],
  ["M9", 36.848, 232.096],
  ["M9", 36.848, 234.096],
  ["M9", 36.848, 236.096],
  ["M9", 36.848, 238.096],
  ["M9", 86.000, 205.664],
  ["M9", 86.000, 207.664],
  ["M9", 86.000, 209.664],
  ["M9", 86.000, 211.664],
  ["M9", 86.000, 213.664],
  ["M9", 86.000, 215.664],
  ["M9", 86.000, 217.664],
  ["M9", 86.000, 219.664],
  ["M9", 135.152, 224.096],
  ["M9", 135.152, 226.096],
  ["M9", 135.152, 228.096],
  ["M9", 135.152, 230.096],
  ["M9", 135.152, 232.096],
  ["M9", 135.152, 234.096],
  ["M9", 135.152, 236.096],
  ["M9", 135.152, 238.096],
  ["M9", 184.304, 205.664],
  ["M9", 184.304, 207.664],
  ["M9", 184.304, 209.664],
  ["M9", 184.304, 211.664],
  ["M9", 184.304, 213.664],
  ["M9", 184.304, 215.664],
  ["M9", 184.304, 217.664],
  ["M9", 184.304, 219.664],
  ["M9", 233.456, 224.096],
  ["M9", 233.456, 226.096],
  ["M9", 233.456, 228.096],
  ["M9", 233.456, 230.096],
  ["M9", 233.456, 232.096],
  ["M9", 233.456, 234.096],
  ["M9", 233.456, 236.096],
  ["M9", 233.456, 238.096],
  ["M9", 282.608, 205.664],
  ["M9", 282.608, 207.664],
  ["M9", 282.608, 209.664],
  ["M9", 282.608, 211.664],
  ["M9", 282.608, 213.664],
  ["M9", 282.608, 215.664],
  ["M9", 282.608, 217.664],
  ["M9", 282.608, 219.664],
  ["M9", 36.848, 274.096],
  ["M9", 36.848, 276.096],
  ["M9", 36.848, 278.096],
  ["M9", 36.848, 280.096],
  ["M9", 36.848, 282.096],
  ["M9", 36.848, 284.096],
  ["M9", 36.848, 286.096],
  ["M9", 36.848, 288.096],
  ["M9", 86.000, 255.664],
  ["M9", 86.000, 257.664],
  ["M9", 86.000, 259.664],
  ["M9", 86.000, 261.664],
  ["M9", 86.000, 263.664],
  ["M9", 86.000, 265.664],
  ["M9", 86.000, 267.664],
  ["M9", 86.000, 269.664],
  ["M9", 135.152, 274.096],
  ["M9", 135.152, 276.096],
  ["M9", 135.152, 278.096],
  ["M9", 135.152, 280.096],
  ["M9", 135.152, 282.096],
  ["M9", 135.152, 284.096],
  ["M9", 135.152, 286.096],
  ["M9", 135.152, 288.096],
  ["M9", 184.304, 255.664],
  ["M9", 184.304, 257.664],
  ["M9", 184.304, 259.664],
  ["M9", 184.304, 261.664],
  ["M9", 184.304, 263.664],
  ["M9", 184.304, 265.664],
  ["M9", 184.304, 267.664],
  ["M9", 184.304, 269.664],
  ["M9", 233.456, 274.096],
  ["M9", 233.456, 276.096],
  ["M9", 233.456, 278.096],
  ["M9", 233.456, 280.096],
  ["M9", 233.456, 282.096],
  ["M9", 233.456, 284.096],
  ["M9", 233.456, 286.096],
  ["M9", 233.456, 288.096],
  ["M9", 282.608, 255.664],
  ["M9", 282.608, 257.664],
  ["M9", 282.608, 259.664],
  ["M9", 282.608, 261.664],
  ["M9", 282.608, 263.664],
  ["M9", 282.608, 265.664],
  ["M9", 282.608, 267.664],
  ["M9", 282.608, 269.664],
]
