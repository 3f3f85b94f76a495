set block [ord::get_db_block]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# leaf nets of the tree below a net, with the driver of each
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_sink 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set has_sink 1
            }
        }
        if {$has_sink} {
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
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean clock arrival (reference pins).
set ::clock_tree_built 1
source $::env(PTW_SDC)

# scan_en and test_mode change only at the shift rate, and both modes of sign-off hold them constant.
# Their setup is left out here, so that repair does not chase the core clock through scan_en's
# 12,000-pin net. Hold is kept for shift. A multicycle of 9 did the same for clk_core but moved
# the hold edge of clk_csr's registers by 8 ns (-start counts clk_core cycles).
set_false_path -setup -from [get_ports {scan_en test_mode}]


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
