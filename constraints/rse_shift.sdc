# Scan shift: both clocks at 25 MHz

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# scan_en selects the scan inputs of every flop and opens every clock gate, and test_mode hands
# the resets to the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rse_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival cfg_clk]
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set port_half [expr {0.5 * [get_property [get_clocks cfg_clk] period]}]

# Core domain ports and chains 0 to 7
set core_inputs [get_ports {pix_* tile_valid tile_data* rec_in_valid rec_in_data* rec_out_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {tile_ready rec_in_ready rec_out_valid rec_out_data*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_half $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register port and chain 8
set port_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[8]}]
set port_outputs [get_ports {cfg_ack cfg_rdata* cfg_irq scan_out[8]}]
set_input_delay {*}$port_outside -max $port_half $port_inputs
set_input_delay {*}$port_outside -min 0.0 $port_inputs
set_output_delay {*}$port_outside -max $port_half $port_outputs
set_output_delay {*}$port_outside -min 0.0 $port_outputs
