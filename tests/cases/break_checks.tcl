set source build/ptw/results/asap7/ptw/base/3_place.odb
if {[info exists ::env(ODB)]} {
    set source $::env(ODB)
}
set case $::env(CASE)
read_db $source
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the flop behind an output port, through its buffers and inverters
proc port_flop {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set inst [driver $net]
    while {$inst ne "NULL" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set inst [driver $net]
    }
    return $inst
}

# the first flop that an input net reaches through buffers
proc input_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [input_flop [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# the flop whose SI a net reaches through buffers
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [scan_load [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

switch $case {
    scan_enable {
        # one flop in the middle of chain 2 loses scan_en: SI still reaches it, so only the shift shows it
        set net [[$block findBTerm "scan_in\[2\]"] getNet]
        for {set step 0} {$step < 900} {incr step} {
            set flop [scan_load $net]
            set net [[$flop findITerm QN] getNet]
        }
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
        set low [odb::dbNet_create $block case_scan_enable_low]
        [$tie findITerm L] connect $low
        [$flop findITerm SE] disconnect
        [$flop findITerm SE] connect $low
        puts "case: [$flop getName] takes SE from a tie cell"
    }
    reset {
        # the flop behind inv_ready holds its own inverse, as if it had lost its reset
        set flop [port_flop inv_ready]
        set net [[$flop findITerm QN] getNet]
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $net
        puts "case: [$flop getName] (inv_ready) takes D from its own QN"
    }
    slvt {
        # every two-input NAND and NOR, every inverter and every buffer swapped to SLVT; on the
        # sixth pass's placement, every second one of the gates with every buffer came to only
        # 24.5%, under the limit, so the case takes them all
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^((INV|NAND2|NOR2|BUF)[^_]*)_ASAP7_75t_(L|R)$} $name -> base kind]} continue
            # the scan_out port buffers are dont_touch and keep their master
            if {[$inst isDoNotTouch]} continue
            set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
        puts "case: $swapped cells swapped to SLVT"
    }
    outline {
        # the core cut to its southern three quarters, so it is no longer 1.6:1 at 50%
        set core [$block getCoreArea]
        set top [expr {[$core yMin] + 3 * [$core dy] / 4}]
        set removed 0
        foreach row [$block getRows] {
            if {[lindex [$row getOrigin] 1] >= $top} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        set cut [odb::Rect]
        $cut init [$core xMin] [$core yMin] [$core xMax] $top
        $block setCoreArea $cut
        puts "case: core cut at y = [ord::dbu_to_microns $top] um, $removed rows removed"
    }
    revb_far {
        # the flops at the L2 port gathered in the south-west corner, far from both pin spans
        set flops {}
        foreach bterm [$block getBTerms] {
            if {![string match l2_* [$bterm getName]]} continue
            set inst [expr {[$bterm getIoType] eq "OUTPUT" ? [port_flop [$bterm getName]] : [input_flop [$bterm getNet]]}]
            if {$inst ne "NULL"} {
                dict set flops $inst 1
            }
        }
        set core [$block getCoreArea]
        foreach inst [dict keys $flops] {
            $inst setLocation [expr {[$core xMin] + 20000}] [expr {[$core yMin] + 50000}]
        }
        detailed_placement
        puts "case: [dict size $flops] L2 port flops moved to the south-west"
    }
    gates_open {
        # every unit clock gate held open, as if its enable were stuck high
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] case_gates_open_tie]
        set high [odb::dbNet_create $block case_gates_open_high]
        [$tie findITerm H] connect $high
        set gates 0
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            if {[string match u_clock_root.u_divider_gate.* [$inst getName]]} continue
            [$inst findITerm ENA] disconnect
            [$inst findITerm ENA] connect $high
            incr gates
        }
        puts "case: $gates clock gates held open"
    }
    macro_shift {
        # one walk-cache way moved 0.744 um east: its pins leave the tracks and come within 0.2 um of
        # the first strap of its own grid, which stays where it was drawn
        set way [$block findInst u_stage1_cache.u_way0.u_macro]
        lassign [$way getLocation] x y
        $way setPlacementStatus PLACED
        $way setLocation [expr {$x + 744}] $y
        puts "case: [$way getName] moved 0.744 um east"
    }
    default {
        puts "unknown case $case"
        exit 1
    }
}

file mkdir build/cases
write_db build/cases/$case.odb
