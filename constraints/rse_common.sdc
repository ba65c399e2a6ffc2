# Margins, boundary and exceptions shared by both modes

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Register port crossings
# The request, acknowledge and interrupt levels, and the core's ready level and its echo, cross
# into two-flop synchronizers, and the four-phase handshake holds each bundle stable for at least
# two cycles of the side that reads it. We bound every path between the clocks to 8.333 ns, one
# core period at 120 MHz, so a bundle always settles before the request or acknowledge that it
# travels with is seen. The bound stays at 8.333 ns for the 140 MHz grade, since the handshake,
# not the period, sets it. It also keeps the echo, which rises at least one cfg_clk period after
# the request of a finished transfer falls, from reaching the core before that request does.
set crossing_bound 8.333
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold checks between the two unrelated clocks are dropped, since the bound above covers them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Resets
# Both resets are asserted asynchronously and released through their own synchronizer, or with
# test_mode straight from the pin. We bound the pin to every reset pin to 8.333 ns at either grade,
# which keeps the reset trees short.
set reset_bound 8.333
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n cfg_rst_n}]
# Removal from the pins is not checked, because the release is timed at the synchronizer.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
