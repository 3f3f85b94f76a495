# REVISION-B ECO ON REVISION A'S ROUTED DESIGN
# Moves the L2 port to the east half of the north edge, repairs the port paths that the move and the
# tighter budgets need, and routes only the nets that it changed. Run by 'make revb' in the flow
# variant "revb": revision A's final database and SDC are copied in as 5_2_route_reva.*, and this
# writes 5_route.sdc and the first held route, 5_3_revb_route_0.odb; the steps of flow/eco_step.tcl
# then write 5_route.odb, from which the variant's final report and GDS follow.
# With REVB_SKIP_ROUTE set it stops before the detailed route and writes 5_2_route_revb_unrouted.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_reva.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS
# Revision B's SDC alone, read after the tree as sign-off reads it, and scan_en's setup left out as
# in the flow. It is written out here, before the repair adds its own exceptions.
set ::clock_tree_built 1
source $::env(PTW_REVB_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
source flow/sdc_out.tcl
write_sdc_unreferenced $::env(RESULTS_DIR)/5_route.sdc

# FROZEN CLOCK TREE
# Every clock net, and every cell on one that is not a sink: buffers, gates, delay cells and dummy loads.
set clock_nets {}
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            dict set clock_cells [$inst getName] $inst
        }
    }
}
puts "revb: [llength $clock_nets] clock nets and [dict size $clock_cells] clock cells held"

# STARTING POINT
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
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

# port slack with revision A's pins, on placement estimates
estimate_parasitics -placement
set eco_ports [get_ports {l2_* core*_rsp_*}]
proc port_slack {label} {
    foreach {group pattern} {"L2" l2_* "core response" core*_rsp_*} {
        set figures {}
        foreach {side direction} {max from max to min from min to} {
            set paths [find_timing_paths -path_delay $side -$direction [get_ports $pattern] -group_path_count 1]
            lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        }
        puts [format "revb: %-32s %-13s setup in %7s  setup out %7s  hold in %7s  hold out %7s" \
            $label $group {*}$figures]
    }
}
port_slack "revision A pins, B budgets"

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# PIN MOVE
# The L2 pins go to the north edge in the order they had on the east edge, its north end at the east
# corner, over M3, M5 and M7 in turn, each on its own layer's tracks. The span starts at the west end
# of the row band that the floorplan keeps free along the north edge, and ends 2 um short of the corner.
set die [$block getDieArea]
set core [$block getCoreArea]
set band_left ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [$core yMax] && [$box xMax] == [$core xMax]} {
        set band_left [$box xMin]
    }
}
if {$band_left eq ""} {
    error "revb: no row band on the north edge of the core"
}
set span_right [expr {[$die xMax] - [ord::microns_to_dbu 2.0]}]

set l2_pins {}
foreach bterm [$block getBTerms] {
    if {![string match l2_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend l2_pins [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set l2_pins [lsort -integer -decreasing -index 1 $l2_pins]

# Supply wires that reach the north edge on the pin layers, which a pin must clear.
set north_straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box yMax] < [$core yMax]} continue
            lappend north_straps [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
        }
    }
}

set layers {M3 M5 M7}
set step [expr {double($span_right - $band_left) / [llength $l2_pins]}]
set index 0
set shifted 0
foreach item $l2_pins {
    set bterm [lindex $item 0]
    set layer [$tech findLayer [lindex $layers [expr {$index % 3}]]]
    set width [$layer getWidth]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
    set track [expr {round(($span_right - $index * $step - $origin) / double($pitch))}]
    # A pin that would touch a strap of its layer steps west a track at a time.
    while 1 {
        set x [expr {$origin + $track * $pitch}]
        set clear 1
        foreach strap $north_straps {
            lassign $strap name left right
            if {$name eq [$layer getName] && $x + $width + $pitch > $left && $x - $width - $pitch < $right} {
                set clear 0
            }
        }
        if {$clear} break
        incr track -1
        incr shifted
    }
    place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$die yMax]]] \
        -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {4 * $width}]]] \
        -force_to_die_boundary -placed_status
    incr index
}
puts [format "revb: %d L2 pins on the north edge from x = %.3f to %.3f um, %d track steps to clear straps" \
    [llength $l2_pins] [ord::dbu_to_microns $band_left] [ord::dbu_to_microns $span_right] $shifted]

# PARASITICS
# Placement estimates, as far as the repair is concerned. With revision A's SPEF read over the estimate,
# every net that the SPEF leaves out, the nets of the moved pins among them, lost its wire: a trial
# timed the moved L2 pins as if they had not moved. Sign-off extracts the routed result itself.
estimate_parasitics -placement
set moved_nets [dict create]
foreach bterm [$block getBTerms] {
    if {[string match l2_* [$bterm getName]]} {
        dict set moved_nets [[$bterm getNet] getName] [$bterm getNet]
    }
}

port_slack "pins moved"

# REPAIR
# Only the paths of the moved and re-budgeted ports are repaired. While the repair runs, every other
# port and endpoint is a false path, every clock cell, clock sink and clock net is dont_touch, and
# repair_design finds every net outside the ports' cones dont_touch as well. The repair can buffer
# those cones and resize the cells in them. The dont_touch marks are lifted again after it.
proc is_register {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# nets from a port through buffers and logic, some levels deep, to the first registers or macros
proc port_cone {net direction levels} {
    set cone [dict create [$net getName] 1]
    set front [list $net]
    for {set level 0} {$level < $levels && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[is_register $inst]} {
                    if {$direction eq "input"} {
                        # odb escapes the brackets that STA prints plain
                        set name [string map {\\[ [ \\] ]} [$inst getName]]
                        dict set ::scope_endpoints "$name/[[$iterm getMTerm] getName]" 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set found [$other getNet]
                    if {$found eq "NULL" || [$found isSpecial] || [dict exists $cone [$found getName]]} continue
                    if {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        dict set cone [$found getName] 1
                        lappend next $found
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $cone]
}
set scope_endpoints [dict create]
set repair_nets [dict create]
foreach bterm [$block getBTerms] {
    if {![string match l2_* [$bterm getName]] && ![string match core*_rsp_* [$bterm getName]]} continue
    foreach name [port_cone [$bterm getNet] [string tolower [$bterm getIoType]] 12] {
        dict set repair_nets $name 1
    }
}

set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" || ![dict exists $repair_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
}
puts "revb: [dict size $repair_nets] nets open to the repair, [llength $held_nets] held, [llength $held_cells] clock cells and sinks held"

# every endpoint inside the block but the registers that the ports' inputs reach
set other_endpoints {}
set kept 0
foreach pin [concat [all_registers -data_pins] \
        [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name != CLK"] \
        [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]] {
    if {[dict exists $scope_endpoints [get_full_name $pin]]} {
        incr kept
    } else {
        lappend other_endpoints $pin
    }
}
set other_inputs [get_ports -filter "direction == input" *]
set other_outputs [get_ports -filter "direction == output" *]
foreach port $eco_ports {
    set other_inputs [lsearch -all -inline -not -exact $other_inputs $port]
    set other_outputs [lsearch -all -inline -not -exact $other_outputs $port]
}
puts "revb: [dict size $scope_endpoints] register inputs behind the ports, $kept of them found; [llength $other_endpoints] other endpoints"
# ECO scope: every path that does not touch the moved or re-budgeted ports. The exceptions stay in this
# session only: unset_path_exceptions -from a port would also lift the SDC's own exceptions there.
set_false_path -to $other_endpoints
set_false_path -from $other_inputs
set_false_path -to $other_outputs

repair_design -verbose

# repair_timing stops with ODB-0373 where it would connect to a dont_touch net, so it sees only the
# clock nets held; the false paths keep it on the ports' paths.
foreach net $held_nets {
    if {[$net getSigType] ne "CLOCK"} {
        $net setDoNotTouch 0
    }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning -verbose
# The hold repair puts a buffer in front of a register's input and resizes nothing, but it leaves a
# dont_touch load out: on the sixth pass it stopped with RSZ-3009 (insert_buffer failed, no loads) at
# a register input of the core response. So the registers and macros on the clock nets are released
# for it; the clock buffers and gates stay held, and the round stops below if any of them changed.
set sinks_released 0
foreach inst $held_cells {
    if {![dict exists $clock_cells [$inst getName]]} {
        $inst setDoNotTouch 0
        incr sinks_released
    }
}
puts "revb: $sinks_released clock sinks released for the hold repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_buffer_removal -verbose

foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# LEGALISATION
# Only new and resized cells may move: unchanged cells are locked around the legaliser.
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
port_slack "after the repair"
report_checks -path_delay max -from [get_ports {l2_rsp_* l2_req_ready}] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -to [get_ports {l2_req_* l2_rsp_ready}] -format full_clock_expanded -fields {slew cap fanout}

# CHANGED NETS
# The nets of every new, resized or moved instance, every net whose pins changed and every net of a
# moved pin lose their wires. Every other net keeps its wires.
source flow/eco_route.tcl
set changed_nets $moved_nets
set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[dict exists $clock_cells $name]} {
        error "revb: clock cell $name changed"
    }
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
dict for {name net} $changed_nets {
    if {[$net getSigType] eq "CLOCK"} {
        error "revb: clock net $name changed"
    }
    if {[$net getWire] ne "NULL"} {
        incr unwired
    }
    eco_unwire $net
}
puts "revb: $changed instances new, resized or moved, $rewired more nets with other pins"
puts "revb: [dict size $changed_nets] changed nets to route, $unwired of them lose their wires"
unwire_over_cells $changed_insts

global_route -end_incremental

if {[info exists ::env(REVB_SKIP_ROUTE)] && $::env(REVB_SKIP_ROUTE)} {
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "revb: REVB_SKIP_ROUTE set, stopping before the detailed route; $unrouted signal nets have no wire"
    write_db $::env(RESULTS_DIR)/5_2_route_revb_unrouted.odb
    exit 0
}

# ROUTING
# The router takes the changed nets; every other net, each clock net among them, is held with its
# wires (flow/eco_route.tcl). make check-revb compares the clock cells, wires and insertion with
# revision A's.
write_db $::env(RESULTS_DIR)/5_3_revb_pre_route.odb
# The router's check and the routes of what it finds, and fill, follow in sessions of their own
# (flow/eco_step.tcl, scripts/revb_route_loop.sh), since the router reads the design only once in a
# session.
eco_detailed_route $::env(REPORTS_DIR)/5_route_drc_revb.rpt 5_3_revb_route_0
