# ECO ROUND ON THE ROUTED DESIGN
# Repairs the setup and hold misses that extracted parasitics show on the routed design, then routes
# the changed nets again. Run by 'make eco' in the flow variant "eco": the routed database of the base
# variant is copied in as 5_2_route_pre_eco.odb, and this writes 5_route.odb and 5_route.sdc, from
# which the variant's fill, final report and GDS follow.
#
# Parasitics: the platform's extraction rules for every net, and placement estimates for the nets that
# the repair adds or changes. Only changed nets are routed again: every other net, the clock nets above
# all, keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_2_route_pre_eco.sdc
set_propagated_clock [all_clocks]

# load_design leaves the platform's dont-use list unapplied. Without it, the round's repair on the
# second pass put three HB1xp67 on the walk table's clock-gate enable.
set_dont_use $::env(DONT_USE_CELLS)

# The port budgets count from the registers' clock arrival, as after the tree (flow/post_cts.tcl), and
# scan_en's setup is left out as there.
set ::clock_tree_built 1
source $::env(PTW_SDC)
set_false_path -setup -from [get_ports {scan_en test_mode}]

# SHIFT-MODE HOLD AT THE CSR INPUTS
# The shift mode times every input against clk_core's mean arrival, which comes earlier than the clock
# of the CSR registers behind the divider's gate; the functional SDC times the CSR inputs against
# clk_csr. Sign-off found csr_bready and csr_rready 15 ps short of hold in shift on the routed second
# pass, so the repair also sees the CSR inputs launched at clk_core's mean arrival, for hold only.
set shift_launch [at_mean_arrival clk_core]
set_input_delay {*}$shift_launch -min 0 -add_delay [get_ports -filter "direction == input" csr_*]

proc eco_slack {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# EXTRACTION
# One extraction, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
write_spef $spef
# The repair estimates the nets that it adds or changes from placement, so the estimate is made first
# and the extracted parasitics read over it. Without an estimate it judged new nets by wire-load
# models (EST-0027), that is with no wire at all.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
eco_slack "before the round, extracted parasitics"

# CHANGES
# Every instance's master and place before the repair; afterwards the nets of every instance that is
# new, resized or moved lose their wires, so that the router takes them again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A net's pins, so that one whose pins the repair swapped, moved to another net or removed is found too
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Slew first: on the routed second pass, sign-off found 49 to 59 pins over the SDC's 320 ps (worst
# 366 ps, the walk table's clock-gate enable), on nets whose routed load exceeds placement's estimate.
repair_design -verbose

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
# Only new and resized cells may move: legalising with every cell free moved 10,450 instances by up
# to 20 um on a trial. Unchanged cells are locked around the legaliser and freed after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_slack "after the repair: extracted parasitics, and the repair's estimates for what it changed"

set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed_nets [$net getName] $net
    }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed_nets $name]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
        incr rewired
    }
}
set unwired 0
set clock_nets 0
dict for {name net} $changed_nets {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: $changed instances new, resized or moved; $rewired more nets with other pins"
puts "eco: $unwired of the [dict size $changed_nets] changed nets lose their wires, $clock_nets of them clock nets"

global_route -end_incremental

# ROUTING
# The router takes the changed nets from the incremental global route and keeps every other wire
# where it can. scripts/compare_clock_wires.tcl (make check-eco-clock) compares the clock nets'
# wires with those of the routed database that the round started from.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_pre_route.odb
set_propagated_clock [all_clocks]
source flow/eco_route.tcl
eco_detailed_route $::env(REPORTS_DIR)/5_route_drc_eco.rpt $::env(LOG_DIR)/5_4_eco.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source flow/sdc_out.tcl
write_sdc_unreferenced $::env(RESULTS_DIR)/5_route.sdc
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
