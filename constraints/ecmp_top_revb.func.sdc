# ==========================================================================
# ecmp_top_revb.func.sdc -- revision B port budgets, functional mode
# ==========================================================================

# Read after ecmp_top.func.sdc, whose budgets these replace. Times in ps.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Request, west edge
set request [get_ports {req_valid* req_group* req_profile* req_key*}]
set_input_delay {*}$core -max 520 $request

# Result, east half of the north edge
set_output_delay {*}$core -max 500 [get_ports res_*]
