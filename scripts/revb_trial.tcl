set source build/ptw/results/asap7/ptw/base/3_place.odb
if {[info exists ::env(ODB)]} {
    set source $::env(ODB)
}
set out build/revb
if {[info exists ::env(OUT)]} {
    set out $::env(OUT)
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set limit_pct 3.0
set clk_period 1111
foreach file [list $source constraints/ptw_func.sdc /opt/signoff/sdc.tcl $platform/setRC.tcl] {
    if {![file readable $file]} {
        puts "FAIL setup: no $file"
        exit 1
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# SETUP
# Slow corner, func mode, clocks ideal: the placed database has no tree yet.
source $platform/liberty_suppressions.tcl
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] \
        [glob $platform/lib/NLDM/fake*_{256x64,128x64,64x256,64x21}.lib $platform/lib/NLDM/fakeregfile_64x64.lib]] {
    read_liberty $lib
}
read_db $source
read_sdc constraints/ptw_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set die [$block getDieArea]

# instance name -> master, location and orientation; physical-only cells apart
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL"} {
                    incr signals
                }
            }
            if {!$signals} continue
        }
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# added, removed, resized and moved instances between two snapshots
proc compare {before after} {
    set added {}
    set removed {}
    set resized {}
    set moved {}
    dict for {name now} $after {
        if {![dict exists $before $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $before $name] master location orient
        if {[lindex $now 0] ne $master} {
            lappend resized $name
        } elseif {[lindex $now 1] ne $location || [lindex $now 2] ne $orient} {
            lappend moved $name
        }
    }
    dict for {name was} $before {
        if {![dict exists $after $name]} {
            lappend removed $name
        }
    }
    return [list $added $removed $resized $moved]
}

# worst setup and hold slack of paths that start or end at the L2 port
proc l2_slack {} {
    set figures {}
    foreach {side direction} {max from max to min from min to} {
        set paths [find_timing_paths -path_delay $side -$direction [get_ports l2_*] -group_path_count 1]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        lappend figures $slack
    }
    return $figures
}

# CONTROL
# The same repair on the unmoved database shows what repair changes by itself.
set start [snapshot]
repair_design
set control [compare $start [snapshot]]
set control_count [tcl::mathop::+ {*}[lmap list $control {llength $list}]]
puts "INFO control repair_design before the move: $control_count instances changed"
set baseline [snapshot]
set instances [dict size $baseline]
set clock_drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[sta::is_clock $pin]} {
        # odb escapes the brackets that STA prints plain
        dict set clock_drivers [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]] 1
    }
}
puts "INFO [dict size $clock_drivers] cells drive a clock before the move"
lassign [l2_slack] setup_in_a setup_out_a hold_in_a hold_out_a

# REVISION-B BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
foreach {pattern direction share} {
    core*_rsp_* output 0.50  core*_rsp_* input 0.50
    l2_req_* output 0.50  l2_req_* input 0.50
    l2_rsp_* input 0.55  l2_rsp_* output 0.55
} {
    set ports [get_ports -filter "direction == $direction" $pattern]
    set_${direction}_delay {*}$core_clock -max [expr {$share * $clk_period}] $ports
    set_${direction}_delay {*}$core_clock -min 0 $ports
}
lassign [l2_slack] setup_in_b setup_out_b hold_in_b hold_out_b

# PIN MOVE
# The L2 pins go to the north edge in the order they had on the east edge, north end at the east
# corner, spread over M3, M5 and M7 on each layer's own tracks. The span starts where the floorplan
# keeps its revision-B band, unless START_UM names another x.
set band_left ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [[$block getCoreArea] yMax] && [$box xMax] == [[$block getCoreArea] xMax]} {
        set band_left [um [$box xMin]]
    }
}
if {[info exists ::env(START_UM)]} {
    set span_left $::env(START_UM)
} elseif {$band_left ne ""} {
    set span_left $band_left
} else {
    puts "FAIL setup: no revision-B band blockage on the north edge, and no START_UM"
    exit 1
}
set span_right [expr {[um [$die xMax]] - 2.0}]

set pins {}
foreach bterm [$block getBTerms] {
    if {![string match l2_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pins [lsort -integer -decreasing -index 1 $pins]
if {[llength $pins] < 500} {
    puts "FAIL setup: only [llength $pins] L2 pins"
    exit 1
}

# macros flush with the north edge that the span crosses
set covered {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] == [[$block getCoreArea] yMax] && [um [$box xMax]] > $span_left} {
        lappend covered [$inst getName]
    }
}

set layers {M3 M5 M7}
set step [expr {($span_right - $span_left) / [llength $pins]}]
set index 0
foreach item $pins {
    set name [lindex $item 0]
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % 3}]]]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count pitch
    set x [expr {$span_right - $index * $step}]
    set track [expr {round(([ord::microns_to_dbu $x] - $origin) / double($pitch))}]
    set x [um [expr {$origin + $track * $pitch}]]
    set width [um [$layer getWidth]]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x [um [$die yMax]]] \
        -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary -placed_status
    incr index
}
puts [format "INFO %d L2 pins on the north edge from x = %.2f to %.2f um, %.3f um apart, macros under the span: %s" \
    [llength $pins] $span_left $span_right $step [expr {[llength $covered] ? $covered : "none"}]]

# REPAIR
# Only the L2 port's own paths are repaired. Paths inside the block and at other ports are taken out
# for this trial alone, because the placed database still misses setup inside the block before its
# clock tree is built, and repair_timing would rework those paths too.
estimate_parasitics -placement
lassign [l2_slack] setup_in_moved setup_out_moved hold_in_moved hold_out_moved
set_false_path -from [all_registers] -to [all_registers]
set other_inputs [get_ports -filter "direction == input" *]
set other_outputs [get_ports -filter "direction == output" *]
foreach port [get_ports l2_*] {
    set other_inputs [lsearch -all -inline -not -exact $other_inputs $port]
    set other_outputs [lsearch -all -inline -not -exact $other_outputs $port]
}
set_false_path -from $other_inputs
set_false_path -to $other_outputs
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement -incremental
estimate_parasitics -placement
lassign [l2_slack] setup_in_after setup_out_after hold_in_after hold_out_after

# COUNT
lassign [compare $baseline [snapshot]] added removed resized moved
set touched [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set allowed [expr {$limit_pct / 100.0 * $instances}]

# The tree is frozen in revision B: no cell that drives a clock may be added, removed, resized or moved.
set clock_cells {}
foreach name [concat $added $resized $moved] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            lappend clock_cells $name
        }
    }
}
foreach name $removed {
    if {[dict exists $clock_drivers $name]} {
        lappend clock_cells $name
    }
}

puts ""
puts "L2 port slack (ps)        setup in  setup out  hold in  hold out"
foreach {label values} [list \
        "revision A budgets" [list $setup_in_a $setup_out_a $hold_in_a $hold_out_a] \
        "revision B budgets" [list $setup_in_b $setup_out_b $hold_in_b $hold_out_b] \
        "pins moved" [list $setup_in_moved $setup_out_moved $hold_in_moved $hold_out_moved] \
        "after repair" [list $setup_in_after $setup_out_after $hold_in_after $hold_out_after]] {
    puts [format "%-24s %9s %10s %8s %9s" $label {*}[lmap value $values {expr {$value eq "none" ? $value : [format %.1f $value]}}]]
}
puts ""
puts "INFO instances $instances (standard cells and macros), limit $limit_pct% = [format %.0f $allowed]"
puts "INFO added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts "INFO added cells: [lsort -unique [lmap name $added {[[$block findInst $name] getMaster] getName}]]"

set failures 0
if {$touched <= $allowed} {
    puts [format "PASS touched: %d instances, %.2f%% of %d" $touched [expr {100.0 * $touched / $instances}] $instances]
} else {
    puts [format "FAIL touched: %d instances, %.2f%% of %d, over %.0f%%" $touched [expr {100.0 * $touched / $instances}] \
        $instances $limit_pct]
    incr failures
}
set worst [tcl::mathfunc::min {*}[lmap value [list $setup_in_after $setup_out_after $hold_in_after $hold_out_after] \
    {expr {$value eq "none" ? -1e9 : $value}}]]
if {$worst >= 0} {
    puts [format "PASS l2_timing: worst L2 port slack %.1f ps after repair at the revision-B budgets" $worst]
} else {
    puts [format "FAIL l2_timing: worst L2 port slack %.1f ps after repair at the revision-B budgets (-1e9: no path)" $worst]
    incr failures
}
if {![llength $clock_cells]} {
    puts "PASS clock_cells: none touched"
} else {
    puts "FAIL clock_cells: [llength $clock_cells] touched, such as [lrange $clock_cells 0 4]"
    incr failures
}
file mkdir $out
write_db $out/revb_trial.odb
puts "revb_trial: $failures failed"
exit [expr {$failures ? 1 : 0}]
