# ==========================================================================
# ecmp_maint.shift.sdc -- maintenance partition, scan shift mode
# ==========================================================================

# Times in ps, loads in fF.

# --------------------------------------------------------------- core_clk

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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

# The SRAM views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# --------------------------------------------------------------- port budgets

# The chain ports take the tester's 3,000 ps and 1,000 ps of the top's
# transport. The other ports keep the functional share of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set chain_in [get_ports scan_in]
set_input_delay {*}$outside -max 4000 $chain_in
set_input_delay {*}$outside -min 0 $chain_in
set chain_out [get_ports scan_out]
set_output_delay {*}$outside -max 4000 $chain_out
set_output_delay {*}$outside -min 0 $chain_out
set inputs [get_ports {core_rst_n link_valid link_up link_next_hop* cmd_valid cmd_data* rsp_ready upd_slot}]
set_input_delay {*}$outside -max 5500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {link_ready cmd_ready rsp_valid rsp_data* upd_valid upd_first upd_data* init_done}]
set_output_delay {*}$outside -max 5500 $outputs
set_output_delay {*}$outside -min 0 $outputs
