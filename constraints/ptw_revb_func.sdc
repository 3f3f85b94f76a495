# REVISION-A CONSTRAINTS
source constraints/ptw_func.sdc

# REVISION-B PORT BUDGETS
# Each delay below replaces revision A's on the same ports, clock and reference pin, since none is added
# with -add_delay.

# core response
set ports [get_ports -filter "direction == output" core*_rsp_*]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == input" core*_rsp_*]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports

# L2 request
set ports [get_ports -filter "direction == output" l2_req_*]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == input" l2_req_*]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports

# L2 response
set ports [get_ports -filter "direction == input" l2_rsp_*]
set_input_delay {*}$core_clock -max [expr {0.55 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == output" l2_rsp_*]
set_output_delay {*}$core_clock -max [expr {0.55 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports
