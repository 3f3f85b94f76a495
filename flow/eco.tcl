# ECO ROUND ON THE ROUTED DESIGN
# Repairs the setup and hold misses that extracted parasitics show on the routed design, then routes
# the changed nets again. Run by 'make eco' in the flow variant "eco": the routed database of the base
# variant is copied in as 5_2_route_pre_eco.odb, and the round writes 5_route.odb and 5_route.sdc,
# from which the variant's fill, final report and GDS follow. ECO_IN names the database and SDC that
# a round reads (without their suffixes), ECO_OUT those that it writes, and ECO_ROUND its number,
# which picks its setup margin from ECO_SETUP_MARGINS, so that a further round can start from a
# round's result.
#
# A second round on the first's result (setup margin 30 ps) was tried at 03c6cea: its repair met
# EST-0104 (below) and then took about 30 s a move, against about 1 s in the first round, and was
# stopped after 240 moves (runs/route_fifth.rst). The stage runs one round.
#
# Parasitics: the platform's extraction rules for every net, and placement estimates for the nets that
# the repair adds or changes. Only changed nets are routed again: every other net, the clock nets above
# all, keeps its wires.
#
# This session ends with the first held route, written as 5_3_eco_route_0.odb; the router's check and
# the routes of what it finds, and the end of the round, follow in sessions of their own
# (flow/eco_step.tcl, the Makefile's eco_route_loop), since the router reads the design only once in a
# session. The SDC that the round's database carries is written here, before the route.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_IN ECO_OUT ECO_ROUND ECO_SETUP_MARGINS ECO_HOLD_MARGIN RUN_LOG_NAME_STEM} {
    if {![info exists ::env($name)]} {
        error "eco: $name is not set"
    }
}
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_round $::env(ECO_ROUND)
if {$eco_round < 1 || $eco_round > [llength $::env(ECO_SETUP_MARGINS)]} {
    error "eco: ECO_SETUP_MARGINS ($::env(ECO_SETUP_MARGINS)) has no margin for round $eco_round"
}
puts "eco: round $eco_round, from $eco_in to $eco_out"
load_design $eco_in.odb $eco_in.sdc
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
# One extraction, in a session of its own (flow/eco_extract.tcl), so that the wires of this database
# stay as the router wrote them; read for each corner.
set spef $::env(RESULTS_DIR)/$eco_in.spef
exec env ODB=$::env(RESULTS_DIR)/$eco_in.odb SPEF=$spef RCX_RULES=$::env(RCX_RULES) \
    openroad -no_splash -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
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

# SCAN INPUT BUFFERS
# The chains are stitched to the scan_in ports after the flow has buffered its ports
# (flow/scan_stitch.tcl), so a scan input whose first flip-flop the hold repair left alone drives
# that flip-flop's scan input straight from the port: scan_in[3] and scan_in[4] on the fifth pass.
# Each such port gets its buffer here.
foreach port [get_ports scan_in*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name "[regsub -all {[][]} [get_full_name $port] _]buffer"
    puts "eco: [get_full_name $port] gets its port buffer"
}

# Slew first: on the routed second pass, sign-off found 49 to 59 pins over the SDC's 320 ps (worst
# 366 ps, the walk table's clock-gate enable), on nets whose routed load exceeds placement's estimate.
# The repair works with a slew margin of 15%, that is to 272 ps. With none, the round of 207a187 fixed
# the 10 nets over 320 ps in its own view, and sign-off then found 12 pins over at SS and 16 at FF on
# the round's result, all on net13156 (45 loads), which the round had not changed: its slew was 310 ps
# in the round's view and 328 ps (SS) and 336 ps (FF) on the routed result, where the nets around it
# and its driver's input had changed. A probe on the same input with a margin of 15% left no pin over 320 ps in the
# round's view (24 nets buffered or resized); runs/route_fifth.rst.
# On a database that an earlier round wrote, repair_design stopped at once with EST-0104
# ("inconsistent parasitics state") after the incremental global route had started; with the
# placement estimate made and the extracted parasitics read again it ran (a probe on the first
# round's result of 207a187). The first round, whose scan-input buffers go in first, never met it.
set slew_margin 15
if {[catch {repair_design -verbose -slew_margin $slew_margin} message]} {
    if {![string match "*EST-0104*" $message]} {
        error $message
    }
    puts "eco: repair_design stopped with EST-0104; placement estimates and extracted parasitics read again"
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    repair_design -verbose -slew_margin $slew_margin
}

set setup_margin [lindex $::env(ECO_SETUP_MARGINS) [expr {$eco_round - 1}]]
puts "eco: setup margin $setup_margin ps, hold margin $::env(ECO_HOLD_MARGIN) ps"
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

source flow/eco_route.tcl
set changed_nets [dict create]
set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    lappend changed_insts $inst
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
    if {[$net getWire] ne "NULL"} {
        incr unwired
    }
    eco_unwire $net
}
puts "eco: $changed instances new, resized or moved; $rewired more nets with other pins"
puts "eco: $unwired of the [dict size $changed_nets] changed nets lose their wires, $clock_nets of them clock nets"
unwire_over_cells $changed_insts

global_route -end_incremental

# SIGNAL NETS ROUTED AGAIN
# Held as special wires, kept nets hide corner spacing from the router, so a held route leaves
# corner-spacing violations against them that only a check with every net a signal net finds: the
# fifth pass's round left 954 (sign-off: 956), and routing their nets again against the same holds
# left 950 (runs/route_fifth.rst). Held as obstructions, which the router sees, they took the router
# past the machine's 47 GB. With ECO_ROUTE_SIGNALS=1 every signal net other than the clock nets
# loses its wires too and keeps its guides from the route that laid them (the changed nets have new
# ones from the incremental global route above), so the router routes every signal net against every
# other, as in the routed base variant, which sign-off passed. Only the clock nets are held, so the
# tree keeps its wires (make check-eco-clock); corner spacing between a signal net and a clock wire
# stays out of the router's view.
set ::eco_route_signals [expr {[info exists ::env(ECO_ROUTE_SIGNALS)] && $::env(ECO_ROUTE_SIGNALS)}]
if {$::eco_route_signals} {
    set released 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr released
    }
    puts "eco: $released more signal nets lose their wires and keep their guides; only clock nets keep their wires"
}

# ROUTING
# The router takes the changed nets from the incremental global route; every other net is held with
# its wires (flow/eco_route.tcl). scripts/compare_clock_wires.tcl (make check-eco-clock) compares the clock nets'
# wires with those of the routed database that the round started from.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_pre_route_$eco_round.odb
set_propagated_clock [all_clocks]
source flow/sdc_out.tcl
write_sdc_unreferenced $::env(RESULTS_DIR)/$eco_out.sdc
eco_detailed_route $::env(REPORTS_DIR)/5_route_drc_eco_$eco_round.rpt 5_3_eco_route_0
