# Holds the placed design and the flow's settings to the floorplan and scan targets: starting
# utilization and outline, keep-outs, pin sides and layers, macro orientation and edges, the
# revision-B band, the scan chains, the routing and supply layers, and the SLVT share.
# Inputs: ODB, SYNTH_STAT (the synthesis report), MIN_ROUTING_LAYER and MAX_ROUTING_LAYER.
set failures 0

proc result {name ok {detail ""}} {
    global failures
    if {$ok} {
        puts "PASS $name $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

foreach name {ODB SYNTH_STAT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
read_db $::env(ODB)
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
# Synthesised cell area plus macro area is 50% of a 1.6:1 core.
set macro_area 0.0
set macro_names {}
foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    dict set macro_names [[$inst getMaster] getName] 1
}
set chip_area ""
set macro_liberty_area 0.0
set report [open $::env(SYNTH_STAT)]
while {[gets $report line] >= 0} {
    regexp {Chip area for module '\\ptw': ([0-9.]+)} $line -> chip_area
    # the report rounds large areas, so a macro counts at its Liberty area
    if {[regexp {^\s*(\d+)\s+\S+\s+(\S+)\s*$} $line -> count cell] && [dict exists $macro_names $cell]} {
        set liberty [open $platform/lib/NLDM/$cell.lib]
        regexp {area\s*:\s*([0-9.]+)} [read $liberty] -> liberty_area
        close $liberty
        set macro_liberty_area [expr {$macro_liberty_area + $count * $liberty_area}]
    }
}
close $report
if {$chip_area eq ""} {
    result utilization 0 "no chip area in $::env(SYNTH_STAT)"
} else {
    set start [expr {($chip_area - $macro_liberty_area + $macro_area) / ($core_width * $core_height)}]
    result utilization [expr {abs($start - 0.50) <= 0.01}] [format "%.2f%% at the start" [expr {100 * $start}]]
}
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - 1.6) <= 0.02}] [format "%.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO placed utilization %.1f%% (cells, taps and macros)" [expr {100 * $placed_area / ($core_width * $core_height)}]]

# MACROS
# R0 or MY only. Predictors and walk caches lie flush with the north or south edge, directly or
# stacked on one that does; register files and the line buffer straddle mid-height. "Flush" allows a
# gap of less than one M4 track pitch (48 nm), since the floorplan moves each macro onto the tracks.
# Macros in a stack stand up to one pitch apart, to keep the upper one's lowest pin clear of the M4
# obstruction below.
set edge_slack [ord::microns_to_dbu 0.048]
set expected {
    u_predictor0.* north u_predictor1.* north u_predictor2.* south u_predictor3.* south
    u_stage1_cache.* north u_stage2_cache.* south
    u_walk_sequencer.* middle u_line_buffer.* middle
}
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad "$name is [$inst getOrient]"
    }
    set place ""
    foreach {pattern edge} $expected {
        if {[string match $pattern $name]} {
            set place $edge
            break
        }
    }
    if {$place eq ""} {
        lappend bad "$name has no region"
        continue
    }
    if {$place eq "middle"} {
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        if {[$box yMin] > $middle + [$core dy] / 8 || [$box yMax] < $middle - [$core dy] / 8} {
            lappend bad "$name is not at mid-height"
        }
        continue
    }
    # follow the stack to the edge
    set reached 0
    set current $box
    for {set step 0} {$step < 4 && !$reached} {incr step} {
        set north_gap [expr {[$core yMax] - [$current yMax]}]
        set south_gap [expr {[$current yMin] - [$core yMin]}]
        if {($place eq "north" && $north_gap >= 0 && $north_gap < $edge_slack)
            || ($place eq "south" && $south_gap >= 0 && $south_gap < $edge_slack)} {
            set reached 1
            break
        }
        set next ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] != [$current xMin] || [$other_box xMax] != [$current xMax]} continue
            if {$place eq "north"} {
                set gap [expr {[$other_box yMin] - [$current yMax]}]
            } else {
                set gap [expr {[$current yMin] - [$other_box yMax]}]
            }
            if {$gap >= 0 && $gap <= $edge_slack} {
                set next $other_box
            }
        }
        if {$next eq ""} break
        set current $next
    }
    if {!$reached} {
        lappend bad "$name is not flush with the $place edge"
    }
}
result macro_placement [expr {[llength $macros] == 18 && ![llength $bad]}] "[llength $macros] macros [join $bad {; }]"

# KEEP-OUTS
# No macro in the revision-B band, which runs along the north edge from 140/230 of the width east,
# and that band is kept by a blockage.
set band_left [expr {$core_left + 140.0 / 230.0 * $core_width}]
set band_depth 10.8
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $band_left && [um [$box yMax]] > $core_top - $band_depth} {
        lappend bad [$inst getName]
    }
}
set band_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $band_left + 0.5 && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
        set band_blockage 1
    }
}
result revision_b_band [expr {![llength $bad] && $band_blockage}] \
    [format "x from %.1f um: %s%s" $band_left [join $bad " "] [expr {$band_blockage ? "" : " no blockage"}]]

# Each macro's pin edge keeps room for five hold buffers an input.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
set bad {}
foreach inst $macros {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set room 0.0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area yMin] != [$box yMin] || [$area yMax] != [$box yMax]} continue
        if {([$inst getOrient] eq "R0" && [$area xMax] <= [$box xMin] && [$box xMin] - [$area xMax] < 3000) ||
            ([$inst getOrient] eq "MY" && [$area xMin] >= [$box xMax] && [$area xMin] - [$box xMax] < 3000)} {
            set room [expr {$room + [um [$area getDX]] * [um [$area getDY]]}]
        }
    }
    if {$room < 0.99 * 5 * $inputs * $buffer_area / 0.7} {
        lappend bad [format "%s %.1f um2 for %d inputs" [$inst getName] $room $inputs]
    }
}
result hold_room [expr {![llength $bad]}] [join $bad "; "]

# PINS
# Side and layers by interface; core ports west with core 0 at the north end; L2 east in the upper
# two thirds; invalidation, clock and test, and AXI4-Lite on the south edge from west to east.
set rules {
    {^core[0-3]_}                                   west  {M2 M4 M6}
    {^l2_}                                          east  {M2 M4 M6}
    {^inv_}                                         south {M3 M5 M7}
    {^(clk|rst_core_n|rst_csr_n|test_mode|scan_)}   south {M3 M5 M7}
    {^csr_}                                         south {M3 M5 M7}
}
set bad {}
set spans {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        lappend bad "$name has [llength $pins] pins"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    if {[$shape xMin] == [$die xMin]} {
        set side west
    } elseif {[$shape xMax] == [$die xMax]} {
        set side east
    } elseif {[$shape yMin] == [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set rule ""
    foreach {pattern edge layers} $rules {
        if {[regexp $pattern $name]} {
            set rule [list $pattern $edge $layers]
            break
        }
    }
    if {$rule eq ""} {
        lappend bad "$name has no rule"
        continue
    }
    lassign $rule pattern edge layers
    if {$side ne $edge || $layer ni $layers} {
        lappend bad "$name on $side $layer"
    }
    set group [expr {[regexp {^(core[0-3]|l2|inv|csr)_} $name -> prefix] ? $prefix : "misc"}]
    set position [expr {$side in {west east} ? $y : $x}]
    if {![dict exists $spans $group]} {
        dict set spans $group [list $position $position]
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    foreach inst $macros {
        set box [$inst getBBox]
        if {$side eq "south" && [$box yMin] == [$core yMin] && $x >= [um [$box xMin]] && $x <= [um [$box xMax]]} {
            lappend bad "$name over [$inst getName]"
        }
    }
}
# groups in order along their edge, none inside another's span
set order {core0 core1 core2 core3}
for {set index 1} {$index < 4} {incr index} {
    set upper [lindex $order [expr {$index - 1}]]
    set lower [lindex $order $index]
    if {[lindex [dict get $spans $lower] 1] >= [lindex [dict get $spans $upper] 0]} {
        lappend bad "$lower is not south of $upper"
    }
}
foreach {west east} {inv misc misc csr} {
    if {[lindex [dict get $spans $west] 1] >= [lindex [dict get $spans $east] 0]} {
        lappend bad "$west is not west of $east"
    }
}
if {[lindex [dict get $spans l2] 0] < $die_height / 3 - 0.5} {
    lappend bad "l2 pins below the upper two thirds"
}
result pins [expr {$ports > 1400 && ![llength $bad]}] "$ports ports [join [lrange $bad 0 20] {; }]"

# SCAN
# Eight chains from scan_in[i] to scan_out[i] through every scan flop once, traced through buffers
# and the scan_out gate;
# chain 7 is the clk_csr domain alone; no plain flop is left; no chain ends on a synchroniser's first stage.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# the data input of the AND that holds a scan_out low outside test
proc scan_out_gate {iterm} {
    return [expr {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}
# scan-flop pins of one name (SI by default) and scan outputs reached from a net through buffers
proc scan_loads {net {pin SI}} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} continue
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
                lappend found $iterm
            } elseif {[is_buffer $inst] || [scan_out_gate $iterm]} {
                lappend nets [buffer_output $inst]
            }
        }
    }
    return $found
}
# the clock source of a flop, through buffers and inverters
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![is_buffer $driver]} {
            return [$driver getName]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}
# a flop whose D comes from a reset port through buffers only
proc reset_first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^rst_} [$bterm getName]]} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $inst -1
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        incr plain
    }
}
set bad {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend bad "no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set domains {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend bad "chain $chain forks or stops after $length flops at [expr {$last eq "" ? "scan_in" : [$last getName]}] ([join [lmap item $loads {expr {[string match *dbBTerm* $item] ? [$item getName] : "[[$item getInst] getName]/[[$item getMTerm] getName]"}}] { }])"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend bad "chain $chain ends at [$load getName]"
            }
            break
        }
        set flop [$load getInst]
        if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop] >= 0} {
            lappend bad "chain $chain meets [$flop getName] twice or out of place"
            break
        }
        dict set scan_flops $flop $chain
        dict set domains [expr {[string match u_clock_root.u_divider_gate.* [clock_root $flop]] ? "csr" : "core"}] 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    if {$last ne "" && [reset_first_stage $last]} {
        lappend bad "chain $chain ends on synchroniser stage [$last getName]"
    }
    set expected_domain [expr {$chain == 7 ? "csr" : "core"}]
    if {[dict keys $domains] ne $expected_domain} {
        lappend bad "chain $chain holds [dict keys $domains] flops"
    }
}
set unchained 0
dict for {flop chain} $scan_flops {
    if {$chain < 0} {
        incr unchained
    }
}
set enables [llength [scan_loads [[$block findBTerm scan_en] getNet] SE]]
if {$enables != [dict size $scan_flops]} {
    lappend bad "scan_en reaches $enables of [dict size $scan_flops] scan enables"
}
result scan_chains [expr {![llength $bad] && !$unchained && !$plain}] \
    "lengths $lengths, $unchained unchained, $plain plain flops [join [lrange $bad 0 10] {; }]"

# LAYERS
# Signals on M2 to M7; M8 and M9 carry supply straps only, and the supply pins are on M9.
set bad {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend bad "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {!$supply && $layer in {M8 M9}} {
                lappend bad "signal [$net getName] has a strap on $layer"
            }
            if {$supply} {
                dict set supply_layers $layer 1
            }
        }
    }
}
foreach layer {M8 M9} {
    if {![info exists supply_layers] || ![dict exists $supply_layers $layer]} {
        lappend bad "no supply strap on $layer"
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set on_m9 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    if {[[$shape getTechLayer] getName] eq "M9"} {
                        set on_m9 1
                    }
                }
            }
        }
    }
    if {!$on_m9} {
        lappend bad "$name has no M9 pin"
    }
}
result layers [expr {![llength $bad]}] [join [lrange $bad 0 10] "; "]

# VT
# SLVT on at most 25% of the standard cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result slvt_share [expr {$share <= 0.25}] [format "%.1f%% of %d cells" [expr {100 * $share}] $cells]

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
