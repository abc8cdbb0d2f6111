# Tigress-PB scan shift mode

# Define scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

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
# Hold test_mode high, so scan_clk owns the core and APB clocks and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every scan flop takes its scan input and every unit gate is open.
set_case_analysis 1 [get_ports scan_en]

# Block unused clock branches
# Stop clk_line_hi at its gate's output, because the ASAP7 gate model passes no constant from its enable (Tigress-PB design review, R10).
set_case_analysis 0 [get_pins u_clock_switch.u_gate_hi.u_cell/GCLK]
# Disable the same pin, because check_setup traces clocks through a case analysis.
set_disable_timing [get_pins u_clock_switch.u_gate_hi.u_cell/GCLK]
# Stop clk_line_lo at the core OR for the same reason, so only scan_clk reaches the core.
set_case_analysis 0 [get_pins u_clock_switch.u_gate_lo.u_cell/GCLK]
# Disable the same pin, because check_setup traces clocks through a case analysis.
set_disable_timing [get_pins u_clock_switch.u_gate_lo.u_cell/GCLK]
# Stop apb_pclk at the APB test mux, so only scan_clk reaches the APB registers.
set_case_analysis 0 [get_pins u_clock_switch.u_apb_gate_func.u_cell/GCLK]
# Disable the same pin, because check_setup traces clocks through a case analysis.
set_disable_timing [get_pins u_clock_switch.u_apb_gate_func.u_cell/GCLK]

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

# Find mean clock arrival
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
set scan_period [get_property [get_clocks scan_clk] period]

# Budget every synchronous port
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port name] ni {rate_sel rate_peer core_rst_n apb_presetn}} {
    lappend port_inputs $port
  }
}
set_input_delay {*}$scan_clock -max [expr {0.40 * $scan_period}] $port_inputs
set_input_delay {*}$scan_clock -min 0 $port_inputs
set_output_delay {*}$scan_clock -max [expr {0.40 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# Bound asynchronous inputs
# Bound each one below to 941 ps without a hold check, because it is synchronized where it lands.
set crossing_bound 941
# Give them a zero input delay only to name a clock, because every path from them is bounded below.
set_input_delay 0 -clock scan_clk [get_ports {rate_sel rate_peer core_rst_n}]
set_input_delay 0 -clock scan_clk [get_ports apb_presetn]
# rate_sel lands on the select synchronizers of both line branches and of the core.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel] ;# asynchronous, so no hold check
# rate_peer lands on a core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rate_peer]
set_false_path -hold -from [get_ports rate_peer] ;# asynchronous, so no hold check
# core_rst_n is asserted asynchronously at the line branches' reset synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous, so no hold check
# apb_presetn is asserted asynchronously at the APB reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn] ;# asynchronous, so no hold check

# Bound core and line clock crossings
# Bound these instead of grouping the clocks as asynchronous, which would drop the bound (SDC command set_clock_groups, section 1.1).
# The core's select passes to both line branches through the clock switch's synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_line_hi]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_line_hi] ;# asynchronous, so no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_line_lo] ;# same select, low branch
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_line_lo] ;# asynchronous, so no hold check
# The branches' status comes back to the core through a core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line_hi] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks clk_line_hi] -to [get_clocks scan_clk] ;# asynchronous, so no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line_lo] -to [get_clocks scan_clk] ;# same status, low branch
set_false_path -hold -from [get_clocks clk_line_lo] -to [get_clocks scan_clk] ;# asynchronous, so no hold check

# Bound line clock crossings
# The clock switch's cross-coupled enables pass between the line domains through its own synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line_hi] -to [get_clocks clk_line_lo]
set_false_path -hold -from [get_clocks clk_line_hi] -to [get_clocks clk_line_lo] ;# asynchronous, so no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_line_lo] -to [get_clocks clk_line_hi] ;# same enables, other way
set_false_path -hold -from [get_clocks clk_line_lo] -to [get_clocks clk_line_hi] ;# asynchronous, so no hold check
