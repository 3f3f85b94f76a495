# THRESHOLD-VOLTAGE ECO ON THE ROUTED DESIGN
# Run by 'make eco' in the flow variant "eco" when ECO_VT_ONLY is 1: the routed database of the base
# variant is copied in as ECO_IN, and the round writes ECO_OUT (5_route.odb) and its SDC, from which
# the variant's final report and GDS follow.
#
# In the kit a cell's LVT, RVT and SLVT variants have one LEF but for the implant layer of their
# obstructions (LVTN and LVTP against RVTN and RVTP, for instance), so their pins and metal are the
# same. A change of variant in place therefore leaves every wire valid, clock nets and the router's
# patches included, and needs no route: this round changes nothing else, and stops if it finds any
# other change. On the sixth pass the routed base variant, repaired on global-route parasitics,
# missed setup by 4.4 ps at SS on five endpoints and hold by 2.1 ps at FF on three SRAM address pins
# (runs/route_sixth.rst), both within reach of such swaps.
#
# Setup: the repair's VT-swap move alone (repair_timing -sequence vt_swap), to ECO_VT_SETUP_MARGIN.
# Clock skew: clock buffers at the earliest and latest sinks, until the spread of the sinks' arrivals
# at SS is at most ECO_VT_SKEW_TARGET (CLOCK SKEW below).
# Hold: for each endpoint under ECO_VT_HOLD_MARGIN, the cells of its worst path, from the endpoint
# back to the launching register, each in turn to its next slower variant (SLVT to LVT to RVT); a
# swap stays only if the endpoint's hold slack rises and the worst setup slack stays at or above the
# lower of its value before the swap and ECO_VT_SETUP_MARGIN.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_IN ECO_OUT ECO_VT_SETUP_MARGIN ECO_VT_HOLD_MARGIN ECO_VT_SKEW_TARGET} {
    if {![info exists ::env($name)]} {
        error "eco_vt: $name is not set"
    }
}
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_design $eco_in.odb $eco_in.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Constraints as in the ECO round (flow/eco.tcl): port budgets from the registers' clock arrival,
# scan_en's setup left out, and the CSR inputs' shift-mode hold.
set ::clock_tree_built 1
source $::env(PTW_SDC)
set_false_path -setup -from [get_ports {scan_en test_mode}]
set shift_launch [at_mean_arrival clk_core]
set_input_delay {*}$shift_launch -min 0 -add_delay [get_ports -filter "direction == input" csr_*]
set_propagated_clock [all_clocks]

# Extraction in a session of its own, read for each corner (flow/eco_extract.tcl)
set ::spef $::env(RESULTS_DIR)/$eco_in.spef
exec env ODB=$::env(RESULTS_DIR)/$eco_in.odb SPEF=$::spef RCX_RULES=$::env(RCX_RULES) \
    openroad -no_splash -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement

# A swap gives the swapped cell's nets placement estimates in place of their extracted parasitics, and
# on a long net that hid a setup miss: on the seventh pass the round read +13.13 ps after its setup
# repair where the extraction of its result read -4.73 ps (runs/route_seventh.rst). Every judgement
# below therefore follows a fresh read of the extraction, which the swaps leave valid since no wire
# changes.
proc eco_vt_extracted {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::spef
    }
}
eco_vt_extracted

proc eco_vt_slack {label} {
    puts "eco_vt: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
eco_vt_slack "before the round, extracted parasitics"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every signal net's wire, by its number of records, so that the round can show that no wire changed
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    dict set wires_before [$net getName] [expr {$wire eq "NULL" ? -1 : [$wire length]}]
}

# WIRES OFF DURING THE SWAPS
# A swap marks the instance's nets for the global router, whose callback crashed (Signal 11 in
# GlobalRouter::addDirtyNet) with no incremental global route open. With one open, the marked nets
# lost their wires: the first final database of this round had the swapped cells' nets unrouted (a
# register's output at 2.54 fF of pins alone, against 10.25 fF routed), and a trial that never closed
# the incremental route still lost four nets' wires (the check at the end of this script). So every
# signal net's wire is detached from its net while the round swaps, and attached again after it; the
# timing reads the extracted parasitics, not the wires.
set detached {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_detach $wire
    lappend detached $net $wire
}
puts "eco_vt: [expr {[llength $detached] / 2}] wires detached for the swaps"
global_route -start_incremental

set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_VT_HOLD_MARGIN)

# SETUP
proc eco_vt_worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# The repair runs before any swap of this script's own: after swapMaster by the database, it stopped
# with EST-0104 (inconsistent parasitics state).
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp -verbose
eco_vt_extracted
set setup_rounds 1
while {[eco_vt_worst_setup] < $setup_margin && $setup_rounds < 4} {
    puts [format "eco_vt: worst setup %.2f ps on the extraction after setup round %d" [eco_vt_worst_setup] $setup_rounds]
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp -verbose
    eco_vt_extracted
    incr setup_rounds
}
eco_vt_slack "after the setup swaps"

# CLOCK SKEW
# The sixth pass's tree spread its sinks over 86.4 ps at SS (make check-clock, limit 80 ps): the
# line buffer's leaves and its tag SRAM came earliest (291 to 297 ps from the source), predictor 1's
# history SRAM latest (377 ps) on a leaf buffer of its own, ahead of the sequencer's and core port 0's
# leaves (368 to 372 ps). Every clock buffer of the tree is a BUFx12f in LVT, so a leaf can be made
# later (RVT) or earlier (SLVT) in place. In turn, the buffer nearest to the earliest sink that still has
# a slower variant, or to the latest sink that still has a faster one, is swapped; a swap stays if the
# spread falls and neither the worst setup nor the worst hold slack falls below the lower of its value
# before and its margin. The arrivals are read with the SDC's derates, which stretch every clock
# arrival by the same 5%, so the target of ECO_VT_SKEW_TARGET there is that figure over 1.05 nominal,
# as make check-clock reads it. Sinks as make check-clock takes them: register clock pins but clock
# gates', and every macro clock pin.
# A master's next slower variant, or "" for RVT and for cells without variants
proc eco_vt_slower {master} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt]} {
        return ""
    }
    set next [dict get {SL L L R R ""} $vt]
    if {$next eq ""} {
        return ""
    }
    set slower [[ord::get_db] findMaster "${base}_ASAP7_75t_$next"]
    return [expr {$slower eq "NULL" ? "" : $slower}]
}

proc eco_vt_faster {master} {
    if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base vt]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $vt]
    if {$next eq ""} {
        return ""
    }
    set faster [[ord::get_db] findMaster "${base}_ASAP7_75t_$next"]
    return [expr {$faster eq "NULL" ? "" : $faster}]
}
proc eco_vt_worst_hold {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
set ::skew_sinks {}
foreach pin [all_registers -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend ::skew_sinks $pin
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend ::skew_sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
# the spread of the sinks' arrivals, with the earliest and the latest sink
proc eco_vt_spread {} {
    set early inf
    set late -inf
    foreach pin $::skew_sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "eco_vt: no clock arrival at [get_full_name $pin]"
        }
        if {$arrival < $early} {
            set early $arrival
            set early_pin $pin
        }
        if {$arrival > $late} {
            set late $arrival
            set late_pin $pin
        }
    }
    return [list [expr {$late - $early}] $early_pin $late_pin]
}
# the clock buffers from a sink up to its clock gate or port, the sink's own leaf first
proc eco_vt_clock_chain {pin} {
    set chain {}
    set iterm [sta::sta_to_db_pin $pin]
    while 1 {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set iterm ""
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                set iterm $other
            }
        }
        if {$iterm eq ""} break
    }
    return $chain
}
set skew_target $::env(ECO_VT_SKEW_TARGET)
set skew_swaps 0
set skew_tried [dict create]
lassign [eco_vt_spread] spread early_pin late_pin
puts [format "eco_vt: clock spread %.2f ps with derates, earliest %s, latest %s" $spread \
    [get_full_name $early_pin] [get_full_name $late_pin]]
set failures 0
while {$spread > $skew_target && $failures < 12} {
    set candidate ""
    foreach {side pin} [list slower $early_pin faster $late_pin] {
        foreach inst [eco_vt_clock_chain $pin] {
            if {[dict exists $skew_tried "$side [$inst getName]"]} continue
            set other [expr {$side eq "slower" ? [eco_vt_slower [$inst getMaster]] : [eco_vt_faster [$inst getMaster]]}]
            if {$other eq ""} continue
            set candidate [list $side $inst $other]
            break
        }
        if {$candidate ne ""} break
    }
    if {$candidate eq ""} {
        puts "eco_vt: no clock buffer left to swap at either end"
        break
    }
    lassign $candidate side inst other
    dict set skew_tried "$side [$inst getName]" 1
    set master [$inst getMaster]
    set setup_before [eco_vt_worst_setup]
    set hold_before [eco_vt_worst_hold]
    $inst swapMaster $other
    eco_vt_extracted
    lassign [eco_vt_spread] new_spread new_early new_late
    set setup_after [eco_vt_worst_setup]
    set hold_after [eco_vt_worst_hold]
    set line [format "%s %s -> %s: spread %.2f -> %.2f ps, worst setup %.2f -> %.2f ps, worst hold %.2f -> %.2f ps" \
        [$inst getName] [$master getName] [$other getName] $spread $new_spread $setup_before $setup_after \
        $hold_before $hold_after]
    if {$new_spread < $spread - 0.05 && $setup_after >= min($setup_before, $setup_margin)
        && $hold_after >= min($hold_before, $hold_margin)} {
        puts "eco_vt: $line"
        set spread $new_spread
        set early_pin $new_early
        set late_pin $new_late
        incr skew_swaps
        set failures 0
    } else {
        puts "eco_vt: not kept: $line"
        $inst swapMaster $master
        eco_vt_extracted
        incr failures
    }
}
puts [format "eco_vt: %d clock buffer swaps, spread %.2f ps with derates (target %.2f), earliest %s, latest %s" \
    $skew_swaps $spread $skew_target [get_full_name $early_pin] [get_full_name $late_pin]]
eco_vt_slack "after the clock swaps"

# SETUP BY THE CLOCK
# On the eighth pass five endpoints stayed under zero after the setup rounds, on paths already in SLVT,
# with the capture clock 67 ps ahead of the launch (u_walk_sequencer.d_descriptor[49] to
# u_walk_table.waiter_valid[5][0], -4.47 ps). For each endpoint under the setup margin, worst first,
# the capture register's clock buffers, its own leaf first, are made slower in turn, and then the launch
# register's faster, as far as ECO_VT_CLOCK_DEPTH buffers up each chain. A swap stays only if the
# endpoint gains, the worst setup and hold slack stay at or above the lower of their value before and
# the margin, and the sinks' spread stays within the larger of its value before and the skew target.
proc eco_vt_setup_path {endpoint} {
    return [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
}
proc eco_vt_setup_slack {endpoint} {
    set path [eco_vt_setup_path $endpoint]
    if {$path eq ""} {
        return inf
    }
    return [get_property $path slack]
}
proc eco_vt_clock_pin {pin} {
    foreach other [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "direction == input"] {
        if {[sta::is_clock $other]} {
            return $other
        }
    }
    return ""
}
set clock_depth $::env(ECO_VT_CLOCK_DEPTH)
set setup_clock_swaps 0
set setup_clock_tried [dict create]
set setup_clock_done [dict create]
while 1 {
    set endpoint ""
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $setup_clock_done $name]} {
            set endpoint $name
            break
        }
    }
    if {$endpoint eq ""} break
    dict set setup_clock_done $endpoint 1
    set path [eco_vt_setup_path $endpoint]
    set slack [get_property $path slack]
    set start $slack
    set capture [eco_vt_clock_pin [get_pins $endpoint]]
    set launch ""
    set start_pin [get_property $path startpoint]
    if {[get_cells -quiet -of_objects $start_pin] ne ""} {
        set launch [eco_vt_clock_pin $start_pin]
    }
    set candidates {}
    foreach {side pin} [list slower $capture faster $launch] {
        if {$pin eq ""} continue
        foreach inst [lrange [eco_vt_clock_chain $pin] 0 [expr {$clock_depth - 1}]] {
            lappend candidates $side $inst
        }
    }
    foreach {side inst} $candidates {
        if {$slack >= $setup_margin} break
        if {[dict exists $setup_clock_tried "$side [$inst getName]"]} continue
        dict set setup_clock_tried "$side [$inst getName]" 1
        set master [$inst getMaster]
        set other [expr {$side eq "slower" ? [eco_vt_slower $master] : [eco_vt_faster $master]}]
        if {$other eq ""} continue
        set setup_before [eco_vt_worst_setup]
        set hold_before [eco_vt_worst_hold]
        lassign [eco_vt_spread] spread_before
        $inst swapMaster $other
        eco_vt_extracted
        set new_slack [eco_vt_setup_slack $endpoint]
        set setup_after [eco_vt_worst_setup]
        set hold_after [eco_vt_worst_hold]
        lassign [eco_vt_spread] spread_after
        set line [format "%s %s -> %s: setup at %s %.2f -> %.2f ps, worst setup %.2f -> %.2f ps, worst hold %.2f -> %.2f ps, spread %.2f -> %.2f ps" \
            [$inst getName] [$master getName] [$other getName] $endpoint $slack $new_slack \
            $setup_before $setup_after $hold_before $hold_after $spread_before $spread_after]
        if {$new_slack > $slack && $setup_after >= min($setup_before, $setup_margin)
            && $hold_after >= min($hold_before, $hold_margin)
            && $spread_after <= max($spread_before, $skew_target)} {
            puts "eco_vt: $line"
            set slack $new_slack
            incr setup_clock_swaps
        } else {
            puts "eco_vt: not kept: $line"
            $inst swapMaster $master
            eco_vt_extracted
        }
    }
    puts [format "eco_vt: %s setup %.2f -> %.2f ps" $endpoint $start $slack]
}
lassign [eco_vt_spread] spread early_pin late_pin
puts [format "eco_vt: %d clock buffer swaps for setup, spread %.2f ps with derates" $setup_clock_swaps $spread]
eco_vt_slack "after the clock swaps for setup"

# PORT REFERENCES FOR HOLD
# Sign-off times each corner alone, so its input budgets at FF start from the register nearest the
# fast corner's mean clock arrival. With both corners loaded and the test inputs free, the SDC here
# chooses another register, 7.7 ps later at FF on the seventh pass, and the round read +5.62 ps of
# hold at scan_in[2] where sign-off read -2.09 ps (runs/route_seventh.rst). For the hold swaps the
# inputs therefore take the fast corner's register, and the SDC's own choice afterwards. OpenSTA keeps
# one reference pin for a port's delays of one clock, so the maximum delays follow it meanwhile.
proc eco_vt_fast_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set corner [lindex $::env(CORNERS) end]
    if {![dict exists $means $corner]} {
        error "eco_vt: no mean arrival of $clock at corner $corner"
    }
    set mean [dict get $means $corner]
    set best ""
    dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set off [expr {abs([dict get $corners $corner] - $mean)}]
        if {$best eq "" || $off < $best_off} {
            set best $pin
            set best_off $off
        }
    }
    if {$best eq ""} {
        error "eco_vt: no register of $clock at corner $corner"
    }
    return [list -clock $name -reference_pin $best]
}
proc eco_vt_input_references {core csr} {
    set core_inputs {}
    set csr_inputs {}
    foreach port [get_ports -filter "direction == input" *] {
        set name [get_full_name $port]
        if {$name in {clk rst_core_n rst_csr_n}} continue
        if {[string match csr_* $name]} {
            lappend csr_inputs $port
        } else {
            lappend core_inputs $port
        }
    }
    set_input_delay {*}$core -min 0 -add_delay $core_inputs
    set_input_delay {*}$csr -min 0 -add_delay $csr_inputs
    set_input_delay {*}$core -min 0 -add_delay $csr_inputs
}
set sdc_core [at_mean_arrival clk_core]
set sdc_csr [at_mean_arrival clk_csr]
set fast_core [eco_vt_fast_reference clk_core]
set fast_csr [eco_vt_fast_reference clk_csr]
puts "eco_vt: input references for hold [get_full_name [lindex $fast_core 3]] and [get_full_name [lindex $fast_csr 3]],\
    the SDC's [get_full_name [lindex $sdc_core 3]] and [get_full_name [lindex $sdc_csr 3]]"
eco_vt_input_references $fast_core $fast_csr
eco_vt_slack "with the fast corner's input references"

# HOLD
proc eco_vt_hold_slack {endpoint} {
    set path [find_timing_paths -to $endpoint -path_delay min -group_path_count 1]
    if {![llength $path]} {
        return inf
    }
    # the path's slack is in the user's unit (ps in this kit); worst_slack_cmd gives seconds
    return [get_property [lindex $path 0] slack]
}

# Instances of the data path of an endpoint's worst hold path, the endpoint's own cell left out,
# nearest to the endpoint first
proc eco_vt_path_insts {endpoint} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] 0]
    set end_cell [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
    set names {}
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {$name eq $end_cell || [lsearch -exact $names $name] >= 0} continue
        lappend names $name
        lappend insts [sta::sta_to_db_inst $cell]
    }
    return [lreverse $insts]
}

set hold_swaps 0
set hold_paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
set endpoints {}
foreach path $hold_paths {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "eco_vt: [llength $endpoints] endpoints under the hold margin of $hold_margin ps"
foreach endpoint $endpoints {
    set slack [eco_vt_hold_slack $endpoint]
    set start $slack
    foreach inst [eco_vt_path_insts $endpoint] {
        if {$slack >= $hold_margin} break
        if {$inst eq "NULL" || $inst eq ""} {
            error "eco_vt: a cell on the hold path to $endpoint has no instance in the database"
        }
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} continue
        while {$slack < $hold_margin} {
            set master [$inst getMaster]
            set slower [eco_vt_slower $master]
            if {$slower eq ""} break
            set setup_before [eco_vt_worst_setup]
            $inst swapMaster $slower
            eco_vt_extracted
            set new_slack [eco_vt_hold_slack $endpoint]
            set setup_after [eco_vt_worst_setup]
            if {$new_slack > $slack && $setup_after >= min($setup_before, $setup_margin)} {
                puts [format "eco_vt: %s %s -> %s: hold at %s %.2f -> %.2f ps, worst setup %.2f ps" $name \
                    [$master getName] [$slower getName] $endpoint $slack $new_slack $setup_after]
                set slack $new_slack
                incr hold_swaps
            } else {
                puts [format "eco_vt: %s %s -> %s not kept: hold at %s %.2f -> %.2f ps, worst setup %.2f ps" $name \
                    [$master getName] [$slower getName] $endpoint $slack $new_slack $setup_after]
                $inst swapMaster $master
                eco_vt_extracted
                break
            }
        }
    }
    # A path with no slower cell left: the capture register's clock buffers, its own leaf first, each in
    # turn to the next faster variant, kept only if the endpoint gains, the worst setup and hold slack
    # stay at or above the lower of their value before and the margin, and the sinks' spread stays
    # within the larger of its value before and the skew target.
    if {$slack < $hold_margin} {
        set clock_pin ""
        foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                set clock_pin $pin
            }
        }
        if {$clock_pin ne ""} {
            foreach inst [eco_vt_clock_chain $clock_pin] {
                if {$slack >= $hold_margin} break
                set master [$inst getMaster]
                set faster [eco_vt_faster $master]
                if {$faster eq ""} continue
                set setup_before [eco_vt_worst_setup]
                set hold_before [eco_vt_worst_hold]
                lassign [eco_vt_spread] spread_before
                $inst swapMaster $faster
                eco_vt_extracted
                set new_slack [eco_vt_hold_slack $endpoint]
                set setup_after [eco_vt_worst_setup]
                set hold_after [eco_vt_worst_hold]
                lassign [eco_vt_spread] spread_after
                set line [format "%s %s -> %s: hold at %s %.2f -> %.2f ps, worst hold %.2f -> %.2f ps, worst setup %.2f ps, spread %.2f -> %.2f ps" \
                    [$inst getName] [$master getName] [$faster getName] $endpoint $slack $new_slack \
                    $hold_before $hold_after $setup_after $spread_before $spread_after]
                if {$new_slack > $slack && $setup_after >= min($setup_before, $setup_margin)
                    && $hold_after >= min($hold_before, $hold_margin)
                    && $spread_after <= max($spread_before, $skew_target)} {
                    puts "eco_vt: $line"
                    set slack $new_slack
                    incr hold_swaps
                } else {
                    puts "eco_vt: not kept: $line"
                    $inst swapMaster $master
                    eco_vt_extracted
                }
            }
        }
    }
    puts [format "eco_vt: %s hold %.2f -> %.2f ps" $endpoint $start $slack]
}
puts "eco_vt: $hold_swaps hold swaps"
eco_vt_input_references $sdc_core $sdc_csr
foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        error "eco_vt: [$net getName] got a wire of its own during the swaps"
    }
    odb::dbWire_attach $wire $net
}
puts "eco_vt: [expr {[llength $detached] / 2}] wires attached again"
eco_vt_slack "after the hold swaps"

# Nothing but variants may have changed: no instance new, removed or moved, and each changed master
# the same cell in another threshold voltage.
set swapped 0
set other 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
        puts "eco_vt: FAIL new instance $name ([lindex $now 0])"
        incr other
        continue
    }
    set was [dict get $before $name]
    dict unset before $name
    if {$was eq $now} continue
    if {[lrange $was 1 end] ne [lrange $now 1 end]
        || ![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [lindex $was 0] -> base_was]
        || ![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} [lindex $now 0] -> base_now] || $base_was ne $base_now} {
        puts "eco_vt: FAIL $name changed from $was to $now"
        incr other
        continue
    }
    incr swapped
}
foreach name [dict keys $before] {
    puts "eco_vt: FAIL instance $name removed"
    incr other
}
set nets_checked 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? -1 : [$wire length]}]
    if {![dict exists $wires_before $name]} {
        puts "eco_vt: FAIL new net $name"
        incr other
        continue
    }
    if {[dict get $wires_before $name] != $now} {
        puts "eco_vt: FAIL $name: its wire had [dict get $wires_before $name] records and has $now"
        incr other
    }
    dict unset wires_before $name
    incr nets_checked
}
foreach name [dict keys $wires_before] {
    puts "eco_vt: FAIL net $name removed"
    incr other
}
puts "eco_vt: $nets_checked signal nets' wires compared"
if {$other} {
    error "eco_vt: $other changes other than a threshold-voltage variant"
}
puts "eco_vt: $swapped instances changed to another threshold-voltage variant, no other instance and no wire changed"

orfs_write_db $::env(RESULTS_DIR)/$eco_out.odb
source flow/sdc_out.tcl
write_sdc_unreferenced $::env(RESULTS_DIR)/$eco_out.sdc
