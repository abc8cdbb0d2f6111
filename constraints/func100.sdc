# Tigress-PB 100G mode

# Define line clocks
create_clock -name clk_line_hi -period 941.176 [get_ports clk_line_hi]
create_clock -name clk_line_lo -period 1551.515 [get_ports clk_line_lo]
set_clock_uncertainty -setup 28.24 [get_clocks clk_line_hi]
set_clock_uncertainty -setup 46.55 [get_clocks clk_line_lo]

# Define APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]

# Set hold uncertainty
set_clock_uncertainty -hold 8 [all_clocks]

# Fix test controls
# Hold test_mode low, so the line branches own the core clock and the reset synchronizers work.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every scan flop and unit gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Block unused clock branches
# Hold scan_clk low, because test_mode closes both of its gates in this mode.
set_case_analysis 0 [get_ports scan_clk]
# Stop clk_line_hi at its gate's output, because the ASAP7 gate model passes no constant from its enable (Tigress-PB design review, R10).
set_case_analysis 0 [get_pins u_clock_switch.u_gate_hi.u_cell/GCLK]
# Disable the same pin, because check_setup traces clocks through a case analysis.
set_disable_timing [get_pins u_clock_switch.u_gate_hi.u_cell/GCLK]
# Stop scan_clk at the core OR for the same reason, so only clk_line_lo reaches the core.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_scan.u_cell/GCLK]
# Disable the same pin, because check_setup traces clocks through a case analysis.
set_disable_timing [get_pins u_clock_switch.u_gate_scan.u_cell/GCLK]
# Stop scan_clk at the APB test mux, so only apb_pclk reaches the APB registers.
set_case_analysis 0 [get_pins u_clock_switch.u_apb_gate_scan.u_cell/GCLK]
# Disable the same pin, because check_setup traces clocks through a case analysis.
set_disable_timing [get_pins u_clock_switch.u_apb_gate_scan.u_cell/GCLK]

# Apply derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Derate the macros by 10%, because they have only a typical view.
set macros {*/fakeram7_256x256 */fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}
set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macros]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells $macros]

# Drive inputs, load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_line_hi clk_line_lo apb_pclk scan_clk}]
set_load 10 [all_outputs]

# Find mean clock arrivals
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_line_lo]
set core_period [get_property [get_clocks clk_line_lo] period]
set apb_clock [at_mean_arrival apb_pclk]
set apb_period [get_property [get_clocks apb_pclk] period]

# Budget ingress stream
set ingress_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set ingress_out [get_ports {s_axis_tready s_axis_time*}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $ingress_in
set_input_delay {*}$core_clock -min 0 $ingress_in
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $ingress_out
set_output_delay {*}$core_clock -min 0 $ingress_out

# Budget egress stream
set egress_in [get_ports m_axis_tready]
set egress_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $egress_in
set_input_delay {*}$core_clock -min 0 $egress_in
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $egress_out
set_output_delay {*}$core_clock -min 0 $egress_out

# Budget staging channels
set staging_in [get_ports {stg_wr_ready stg_rq_ready stg_rd_valid stg_rd_data* stg_rd_last stg_rd_desc*}]
set staging_out [get_ports {stg_wr_valid stg_wr_data* stg_wr_last stg_wr_desc* stg_wr_epoch* stg_rq_valid stg_rq_epoch* stg_rd_ready}]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $staging_in
set_input_delay {*}$core_clock -min 0 $staging_in
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $staging_out
set_output_delay {*}$core_clock -min 0 $staging_out

# Budget rate acknowledge
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports rate_ack]
set_output_delay {*}$core_clock -min 0 [get_ports rate_ack]

# Budget scan ports
# Time the scan and test ports on the core clock, because outside shift their chains run on it.
# Chain 0 is the APB domain's (the stitch gives each clock domain its own chains, the APB domain first by name), so its two ports go on the APB clock below.
set scan_inputs {}
foreach port [get_ports {scan_in* scan_en test_mode}] {
  if {[get_name $port] ne "scan_in\[0\]"} {
    lappend scan_inputs $port
  }
}
set scan_outputs {}
foreach port [get_ports scan_out*] {
  if {[get_name $port] ne "scan_out\[0\]"} {
    lappend scan_outputs $port
  }
}
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
# Time the APB chain's ports on the APB clock, because its registers run on apb_pclk here.
# On the core clock, the core-to-APB bound of 941 ps left scan_in[0] 321 ps after the 620 ps input budget of 100G mode (R25: -202.7 ps); a false path there would drop the bound, which the constrained check rejects.
set_input_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]

# Budget APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max [expr {0.40 * $apb_period}] $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# Bound asynchronous inputs
# Bound each one below to 941 ps without a hold check, because it is synchronized where it lands.
set crossing_bound 941
# Give them a zero input delay only to name a clock, because every path from them is bounded below.
set_input_delay 0 -clock clk_line_lo [get_ports {rate_sel rate_peer core_rst_n}]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
# rate_sel lands on the select synchronizers of both line branches and of the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel] ;# asynchronous, so no hold check
# rate_peer lands on a core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rate_peer]
set_false_path -hold -from [get_ports rate_peer] ;# asynchronous, so no hold check
# core_rst_n is asserted asynchronously at the reset synchronizers and released through them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous, so no hold check
# apb_presetn is asserted asynchronously at the APB reset synchronizer and released through it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn] ;# asynchronous, so no hold check

# Bound core and APB crossings
# Bound these instead of grouping the clocks as asynchronous, which would drop the bound (SDC command set_clock_groups, section 1.1).
# Core to APB carries the handshake acknowledge, synchronized in the APB domain, and the status it qualifies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line_lo] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk_line_lo] -to [get_clocks apb_pclk] ;# asynchronous, so no hold check
# APB to core carries the handshake request and the APB reset, synchronized in the core, and the data they qualify.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_line_lo]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_line_lo] ;# asynchronous, so no hold check

# Bound line clock crossings
# The high branch's enable and status come back to the low branch and the core through synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line_hi] -to [get_clocks clk_line_lo]
set_false_path -hold -from [get_clocks clk_line_hi] -to [get_clocks clk_line_lo] ;# asynchronous, so no hold check
# The clock switch's cross-coupled enables and the core's select pass to the high branch through its own synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line_lo] -to [get_clocks clk_line_hi]
set_false_path -hold -from [get_clocks clk_line_lo] -to [get_clocks clk_line_hi] ;# asynchronous, so no hold check

