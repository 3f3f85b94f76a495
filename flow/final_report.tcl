# PORT BUDGETS
# The SDC that the ECO rounds wrote has no reference pins (flow/sdc_out.tcl), so the project's SDC of
# the revision is sourced again: its port budgets count from the registers' clock arrival.
set ::clock_tree_built 1
if {[info exists ::env(PTW_REVB_SDC)]} {
    source $::env(PTW_REVB_SDC)
} else {
    source $::env(PTW_SDC)
}
set_propagated_clock [all_clocks]

# SLACK AT EACH CORNER
# The stock report reads the SPEF once, for the first corner only, which leaves fast-corner hold off.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
    puts "final: corner $corner"
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -endpoint_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
