# CLOCKS
set clk_period 1111
set csr_period [expr {2 * $clk_period}]
create_clock -name clk_core -period $clk_period [get_ports clk]

# clk_csr is clk through the divider's clock gate at the clock root, which passes every second rising edge.
create_generated_clock -name clk_csr -source [get_ports clk] -master_clock clk_core -edges {1 2 5} \
    [get_pins u_clock_root.u_divider_gate.u_cell/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST INPUTS
# The flow (PTW_FLOW set) leaves both test inputs free, so that shift paths get hold repair in the same run.
if {![info exists ::env(PTW_FLOW)]} {
    # functional mode: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan flip-flops take D
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/ptw_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set csr_clock [at_mean_arrival clk_csr]

# core request
set ports [get_ports -filter "direction == input" core*_req_*]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == output" core*_req_*]
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports

# core response
set ports [get_ports -filter "direction == output" core*_rsp_*]
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == input" core*_rsp_*]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports

# L2 request
set ports [get_ports -filter "direction == output" l2_req_*]
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == input" l2_req_*]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports

# L2 response
set ports [get_ports -filter "direction == input" l2_rsp_*]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == output" l2_rsp_*]
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports

# invalidation
set ports [get_ports -filter "direction == input" inv_*]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports
set ports [get_ports -filter "direction == output" inv_*]
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports

# AXI4-Lite, on clk_csr
set ports [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$csr_clock -max [expr {0.40 * $csr_period}] $ports
set_input_delay {*}$csr_clock -min 0 $ports
set ports [get_ports -filter "direction == output && name != csr_phase" csr_*]
set_output_delay {*}$csr_clock -max [expr {0.40 * $csr_period}] $ports
set_output_delay {*}$csr_clock -min 0 $ports

# csr_phase is a register on clk that marks the clk_csr edge
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] [get_ports csr_phase]
set_output_delay {*}$core_clock -min 0 [get_ports csr_phase]

# scan and test
set ports [get_ports {scan_en scan_in* test_mode}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_input_delay {*}$core_clock -min 0 $ports
set ports [get_ports scan_out*]
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $ports
set_output_delay {*}$core_clock -min 0 $ports

# RESETS
# Both resets are asynchronous and enter plain two-flop synchronisers on clk. The bound keeps each raw reset
# within one core cycle of its first stage; a hold check has no meaning for an asynchronous input.
# A zero arrival at clk's edge gives each reset path a start; the bound below replaces its clock check.
set_input_delay {*}$core_clock 0 [get_ports {rst_core_n rst_csr_n}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_core_n rst_csr_n}]
# asynchronous resets, no hold relation to clk
set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]
