# Functional mode: core at 120 MHz (or the 140 MHz grade), register port at 30 MHz

# Core period
# The specification's 8.333 ns unless CORE_PERIOD gives the grade's, 7.143 ns. The flow and the
# grade's sign-off configuration set it. Port budgets are in nanoseconds and stay as they are.
set core_period 8.333
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 33.333 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] rse_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival cfg_clk]
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set port_half [expr {0.5 * [get_property [get_clocks cfg_clk] period]}]

# Pixel stream
set_input_delay {*}$core_outside -max 4.2 [get_ports pix_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_*]

# Source window and record streams
set stream_inputs [get_ports {tile_valid tile_data* rec_in_valid rec_in_data* rec_out_ready}]
set stream_outputs [get_ports {tile_ready rec_in_ready rec_out_valid rec_out_data*}]
set_input_delay {*}$core_outside -max 2.9 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# Register port
set port_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set port_outputs [get_ports {cfg_ack cfg_rdata* cfg_irq}]
set_input_delay {*}$port_outside -max $port_half $port_inputs
set_input_delay {*}$port_outside -min 0.0 $port_inputs
set_output_delay {*}$port_outside -max $port_half $port_outputs
set_output_delay {*}$port_outside -min 0.0 $port_outputs

# Test ports
# Chains 0 to 7 shift in clk and chain 8 in cfg_clk. The enables reach both domains and are
# timed against the core clock, whose half period is the tighter budget.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_half $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$port_outside -max $port_half [get_ports {scan_in[8]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_outside -max $port_half [get_ports {scan_out[8]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[8]}]

# Test controls held low
# scan_en and test_mode are static in functional use, so this mode holds them at 0 (and the shift
# mode at 1), in the flow as in sign-off. Their trees are built and repaired against the shift
# constraints (flow/detail_place.tcl, flow/cts.tcl, flow/eco.tcl).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
