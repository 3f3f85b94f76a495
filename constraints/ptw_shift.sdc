# CLOCKS
# In shift every clock gate is open, so clk reaches every flip-flop at the shift rate and clk_csr is not divided.
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST INPUTS
# shift mode: test_mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flip-flops take SI
set_case_analysis 1 [get_ports scan_en]

source constraints/ptw_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_core]

set ports [get_ports -filter "direction == input && name != clk && name != rst_core_n && name != rst_csr_n" *]
set_input_delay {*}$shift_clock -max [expr {0.40 * $shift_period}] $ports
set_input_delay {*}$shift_clock -min 0 $ports
set ports [all_outputs]
set_output_delay {*}$shift_clock -max [expr {0.40 * $shift_period}] $ports
set_output_delay {*}$shift_clock -min 0 $ports

# RESETS
# Both resets are asynchronous and enter plain two-flop synchronisers on clk. They are held inactive while
# shifting; the bound keeps the same one-cycle limit on the wire to the first stage, with no hold check.
# A zero arrival at clk's edge gives each reset path a start; the bound below replaces its clock check.
set_input_delay {*}$shift_clock 0 [get_ports {rst_core_n rst_csr_n}]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_core_n rst_csr_n}]
# asynchronous resets, no hold relation to clk
set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]
