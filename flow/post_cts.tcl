set block [ord::get_db_block]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The tree builder balances its levels with dummy loads, inverters whose output is left open. A level
# net that carries one beside its buffers is not a leaf. Taken for one, it put the clock buffer of the
# line buffer's low data SRAM a level up, 45 ps ahead of its registers at SS.
proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# leaf nets below a net, with register sinks and no tree buffer
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_buffer 0
        set has_sink 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                set has_buffer 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![[$inst getMaster] isBlock] && ![is_dummy_load $inst]} {
                set has_sink 1
            }
        }
        if {$has_sink && !$has_buffer} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# LONG BRANCHES SPLIT
# On the tree of the frozen RTL, one branch buffer of the sequencer's tree drove 13 leaf buffers spread
# over 76 um along the north edge; its leaves were clocked 40 to 60 ps after the rest of that tree and
# set both the insertion delay and the skew (442 ps and 94 ps at SS, placement parasitics). A branch
# buffer of the level above the leaves whose leaf buffers are spread over more than branch_span_limit
# (half perimeter) gets a copy: the leaves are cut in two along the longer side, the half farther from
# the buffer moves to the copy, and the copy sits halfway between the buffer and that half's centre,
# fed from the same net. Splitting higher levels as well was tried and made the skew worse (138 ps).
set branch_span_limit 60.0
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![is_tree_buffer $inst]} continue
    set output NULL
    set input NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads [load_pins $net]
    if {[llength $loads] < 2} continue
    # only the level above the leaves: every load is a buffer that drives sinks alone
    set above_leaves 1
    set points {}
    foreach load $loads {
        set load_inst [$load getInst]
        if {![is_tree_buffer $load_inst]} {
            set above_leaves 0
            break
        }
        foreach load_pin [$load_inst getITerms] {
            if {![$load_pin isOutputSignal] || [$load_pin getNet] eq "NULL"} continue
            foreach sink [load_pins [$load_pin getNet]] {
                if {[is_tree_buffer [$sink getInst]]} { set above_leaves 0 }
            }
        }
        lappend points [concat [pin_center $load] [list $load]]
    }
    if {!$above_leaves} continue
    set xs {}; set ys {}
    foreach point $points { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns [expr {$dx + $dy}]] <= $branch_span_limit} continue
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set own [lindex [pin_center $output] $axis]
    set low_mid [lindex [lindex $low end] $axis]
    set high_mid [lindex [lindex $high 0] $axis]
    set moved [expr {abs($own - $low_mid) > abs($own - $high_mid) ? $low : $high}]
    set sum_x 0; set sum_y 0
    foreach point $moved { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
    set copy_name "[$inst getName]_split"
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    # halfway between the buffer and the centre of the loads it hands over
    lassign [pin_center $output] own_x own_y
    $copy setLocation [expr {($own_x + $sum_x / [llength $moved]) / 2}] [expr {($own_y + $sum_y / [llength $moved]) / 2}]
    $copy setPlacementStatus PLACED
    foreach copy_pin [$copy getITerms] {
        if {[$copy_pin isInputSignal]} {
            $copy_pin connect [$input getNet]
        } elseif {[$copy_pin isOutputSignal]} {
            $copy_pin connect $copy_net
        }
    }
    foreach point $moved {
        set load [lindex $point 2]
        $load disconnect
        $load connect $copy_net
    }
    incr split
    puts [format "post_cts: %s spread over %.1f um: %d of its %d loads moved to %s" [$inst getName] \
        [ord::dbu_to_microns [expr {$dx + $dy}]] [llength $moved] [llength $loads] $copy_name]
}
puts "post_cts: $split branch buffers split"

# MACRO CLOCK PINS ON
# Each macro clock pin gets a buffer of its own beside it, a copy of the nearest leaf buffer below its
# old net, fed from that leaf buffer's input. The macro is then clocked at the registers' level. Sharing
# the leaf's net instead put four macro pins and 120 fF on one leaf and 150 ps of slew at the pins.
set count 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    lassign [pin_center $iterm] x y
    set leaf_buffer NULL
    set best_distance inf
    foreach leaf [tree_leaves $net] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} continue
        lassign [pin_center $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set leaf_buffer [$driver getInst]
            set best_distance $distance
        }
    }
    if {$leaf_buffer eq "NULL"} {
        $iterm connect $net
        puts "post_cts: $inst_name/$pin_name back on $net_name, which has no tree"
        continue
    }

    set feed [input_net $leaf_buffer]
    set name "clkbuf_macro_${count}"
    incr count
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $output
        }
    }
    $iterm connect $output
    puts [format "post_cts: %s/%s on %s, fed from %s (%.1f um away)" $inst_name $pin_name $name \
        [$feed getName] [ord::dbu_to_microns $best_distance]]
}

# FAR SINKS MOVED
# The tree builder left gate_reset[9] 112 um west of its leaf buffer (clkbuf_leaf_25_clk_regs, among
# the L2 port's response registers), so its clock wire alone added about 17 ps and it was the latest
# sink at SS on the fifth pass (skew 90.0 ps against 80 ps; runs/route_fifth.rst). A register clock
# pin farther than far_sink_limit from its leaf buffer moves to the nearest leaf net of the same
# branch (below the same clock gate or root) and at the same depth of tree buffers, if that leaf's
# buffer is at most half as far away. Leaves of other depths are left out: without that rule, a
# trial on the fifth pass's tree moved gate_reset[5] from a leaf of clk_regs to a leaf of clk.
set far_sink_limit 50.0
# the net above the tree buffers over a net, and the number of tree buffers between them
proc branch_depth {net} {
    set depth 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return $depth
        }
        incr depth
        set net [input_net [$driver getInst]]
        if {$net eq "NULL"} {
            return $depth
        }
    }
}
proc branch_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return $net
        }
        set net [input_net [$driver getInst]]
        if {$net eq "NULL"} {
            return NULL
        }
    }
}
set far_moved 0
set far_checked 0
set branch_leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set driver NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || [$driver getNet] eq "NULL"} continue
    set leaf [$driver getNet]
    lassign [pin_center $driver] driver_x driver_y
    foreach sink [load_pins $leaf] {
        set sink_inst [$sink getInst]
        if {[is_tree_buffer $sink_inst] || [[$sink_inst getMaster] isBlock]} continue
        if {[[$sink getMTerm] getSigType] ne "CLOCK"} continue
        incr far_checked
        lassign [pin_center $sink] x y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance <= $far_sink_limit} continue
        set root [branch_root $leaf]
        if {$root eq "NULL"} continue
        if {![dict exists $branch_leaves [$root getName]]} {
            dict set branch_leaves [$root getName] [tree_leaves $root]
        }
        set best NULL
        set best_distance inf
        set depth [branch_depth $leaf]
        foreach other [dict get $branch_leaves [$root getName]] {
            if {$other eq $leaf || [branch_depth $other] != $depth} continue
            set other_driver [net_driver $other]
            if {$other_driver eq "NULL"} continue
            lassign [pin_center $other_driver] other_x other_y
            set other_distance [ord::dbu_to_microns [expr {abs($other_x - $x) + abs($other_y - $y)}]]
            if {$other_distance < $best_distance} {
                set best $other
                set best_distance $other_distance
            }
        }
        if {$best eq "NULL" || $best_distance > $distance / 2} {
            puts [format "post_cts: %s/%s is %.1f um from its leaf buffer; no leaf of its branch is within half" \
                [$sink_inst getName] [[$sink getMTerm] getName] $distance]
            continue
        }
        $sink disconnect
        $sink connect $best
        incr far_moved
        puts [format "post_cts: %s/%s moved from %s (%.1f um) to %s (%.1f um)" [$sink_inst getName] \
            [[$sink getMTerm] getName] [$leaf getName] $distance [$best getName] $best_distance]
    }
}
puts "post_cts: $far_moved of $far_checked register clock pins moved to a nearer leaf of their branch"

# DIVIDER AT THE ROOT
# The tree builder balanced the divider's branch with delay buffers ahead of the divider's clock gate,
# so clk_csr's source latency ran through them (349 ps at SS). With both corners loaded, a generated
# clock's source latency at the fast corner is the slow one's, and the repair then fixed hold misses on
# clk_csr's paths that sign-off, one corner at a time, does not see (up to 140 ps). The chain moves
# behind the gate: the same latency for clk_csr's registers, and a source latency of the root alone.
set divider [$block findInst u_clock_root.u_divider_gate.u_cell]
set gate_clock [$divider findITerm CLK]
set chain {}
set net [$gate_clock getNet]
while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    if {[llength [load_pins $net]] != 1} break
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set net [input_net $inst]
}
if {[llength $chain]} {
    set root_net $net
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set last_net [$gate_clock getNet]
    set gated [$divider findITerm GCLK]
    set csr_net [$gated getNet]
    # gate straight from the root, in the first delay buffer's place
    $divider setLocation {*}[$first getLocation]
    $gate_clock disconnect
    $gate_clock connect $root_net
    # first delay buffer from the gate's output on a net of its own
    set first_input NULL
    foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal]} { set first_input $iterm }
    }
    set gate_net [odb::dbNet_create $block "clk_csr_gate"]
    $gate_net setSigType CLOCK
    $gated disconnect
    $gated connect $gate_net
    $first_input disconnect
    $first_input connect $gate_net
    # last delay buffer onto clk_csr's tree
    foreach iterm [$last getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $csr_net
        }
    }
    odb::dbNet_destroy $last_net
    puts "post_cts: [llength $chain] delay buffers moved from ahead of the divider's gate to behind it"
} else {
    puts "post_cts: no delay buffers ahead of the divider's gate"
}
detailed_placement

# TREE TRIALS
# PTW_CTS_TRIAL=1 stops here, with the tree built and the macros hung on it, so that a trial of the
# tree's settings can be measured (scripts/clock_tree.tcl) without the repair's 20 minutes.
if {[info exists ::env(PTW_CTS_TRIAL)] && $::env(PTW_CTS_TRIAL)} {
    puts "post_cts: tree trial, no repair"
    return
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival (reference pins).
set ::clock_tree_built 1
source $::env(PTW_SDC)

# scan_en and test_mode change only at the shift rate, and both modes of sign-off hold them constant.
# Their setup is left out here, so that repair does not chase the core clock through scan_en's
# 12,000-pin net. Hold is kept for shift. A multicycle of 9 did the same for clk_core but moved
# the hold edge of clk_csr's registers by 8 ns (-start counts clk_core cycles).
set_false_path -setup -from [get_ports {scan_en test_mode}]

# SHIFT-MODE HOLD AT THE CSR INPUTS
# The shift mode times every input against clk_core's mean arrival, which comes earlier than the clock
# of the CSR registers behind the divider's gate; the functional SDC times the CSR inputs against
# clk_csr. Sign-off found csr_bready and csr_rready 15 ps short of hold in shift on the routed second
# pass, so the repair also sees the CSR inputs launched at clk_core's mean arrival, for hold only.
set shift_launch [at_mean_arrival clk_core]
set_input_delay {*}$shift_launch -min 0 -add_delay [get_ports -filter "direction == input" csr_*]

estimate_parasitics -placement
report_clock_latency -include_internal_latency

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
