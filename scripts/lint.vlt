`verilator_config

// Kit cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// Scan inputs
// The scan chains are stitched after placement, so the RTL leaves scan_in unread.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tigress_pb.sv" -match "*scan_in*"
