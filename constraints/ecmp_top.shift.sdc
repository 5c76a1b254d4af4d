# ==========================================================================
# ecmp_top.shift.sdc -- top level, scan shift mode
# ==========================================================================

# Times in ps, loads in fF.

# --------------------------------------------------------------- clocks

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# --------------------------------------------------------------- test controls

# The tester holds scan shift and test mode on while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------- derates

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# --------------------------------------------------------------- clock-domain crossings

# The clocks are asynchronous. Every path between them ends on the first
# stage of a two-flop synchronizer (Gray pointers and reset handshakes,
# one changing bit at a time) or samples a FIFO entry that was written a
# cycle before its Gray pointer moved. Each is bounded to one core_clk
# period, which keeps the pointer bits' skew under a cycle, and has no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The reset pins assert asynchronously and are released through the
# synchronizers, so they are bounded like a crossing, with no hold check.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# --------------------------------------------------------------- port budgets

# The functional ports keep their functional budgets while the tester shifts.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Request, west edge
set request [get_ports {req_valid* req_group* req_profile* req_key*}]
set_input_delay {*}$core -max 400 $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max 380 [get_ports req_hold]
set_output_delay {*}$core -min 0 [get_ports req_hold]

# Result, east edge
set result [get_ports res_*]
set_output_delay {*}$core -max 380 $result
set_output_delay {*}$core -min 0 $result

# Link events, north edge
set link_in [get_ports {link_valid link_up link_next_hop*}]
set_input_delay {*}$core -max 450 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 450 [get_ports link_ready]
set_output_delay {*}$core -min 0 [get_ports link_ready]

# Ring, south edge
set ring_in [get_ports ring_in*]
set_input_delay {*}$ring -max 1600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports ring_out*]
set_output_delay {*}$ring -max 1600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Chains, south edge: the tester's 3,000 ps on each side
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 3000 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
