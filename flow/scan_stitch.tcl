# SCAN STITCH
# Eight chains, stitched by location once global placement has placed the scan flip-flops: chain 7
# holds the clk_csr domain, chains 0 to 6 split the rest into equal parts of one order that walks
# each clock gate's flops in turn. SDFH has only QN, so every stage inverts the shifted data.
# A synchroniser's first stage is always followed by its own second stage, so no chain ends on it.
# Each scan_out leaves through an AND with scan_en, so it is low outside test.
set block [ord::get_db_block]
set chain_count 8
set csr_chain 7
set band 5.4

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the flip-flop whose QN reaches this flop's D through buffers and inverters only
proc source_flop {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [lindex [$net getBTerms] 0]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return NULL
        }
        set net [[single_input $inst] getNet]
    }
    return NULL
}

# the net that a port's loads are on, past an input buffer from buffer_ports
proc port_load_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

# Hand an output port, and its output buffer if any, from its tie cell to the given net.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set driver [driver_of $old]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set sink [single_input [$driver getInst]]
        set old [$sink getNet]
        $sink disconnect
        $sink connect $net
    } else {
        $bterm disconnect
        $bterm connect $net
    }
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $old
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through horizontal bands, south to north
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# DOMAINS
set csr_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_root.u_divider_gate.* [$inst getName]]} {
        set csr_gate $inst
    }
}
if {$csr_gate eq ""} {
    utl::error FLW 940 "no clk_csr gate under u_clock_root.u_divider_gate"
}
set csr_clock [[$csr_gate findITerm GCLK] getNet]

set core_flops {}
set csr_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq $csr_clock} {
        lappend csr_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# SYNCHRONISERS
# A first stage takes a reset port; its second stage is the flop that it alone feeds.
set first_stages {}
foreach flop $core_flops {
    set source [source_flop $flop]
    if {$source ne "NULL" && [string match *dbBTerm* $source] && [regexp {^rst_} [$source getName]]} {
        lappend first_stages $flop
    }
}
set next_stage {}
foreach flop [concat $core_flops $csr_flops] {
    set source [source_flop $flop]
    if {$source ne "NULL" && [lsearch -exact $first_stages $source] >= 0} {
        dict set next_stage $source $flop
    }
}
foreach flop $first_stages {
    if {![dict exists $next_stage $flop]} {
        utl::error FLW 941 "synchroniser stage [$flop getName] has no second stage"
    }
}

# ORDER
# Consecutive stages share a clock gate wherever they can: each gate's flops are walked as one
# serpentine, the gates in order of their centre from west to east, and the whole cut into equal
# chains. Stitched across gates by location alone, the tree after placement left shift paths
# between gated branches 30 to 50 ps short of hold at FF, the largest class of hold misses
# (runs/hold_classes.rst).
set band_dbu [ord::microns_to_dbu $band]
set domains [dict create]
foreach flop $core_flops {
    dict lappend domains [[[$flop findITerm CLK] getNet] getName] $flop
}
set keyed {}
dict for {name flops} $domains {
    set sum 0
    foreach flop $flops {
        incr sum [lindex [location $flop] 0]
    }
    lappend keyed [list [expr {$sum / [llength $flops]}] $name]
}
set order {}
foreach item [lsort -integer -index 0 $keyed] {
    set name [lindex $item 1]
    set flops [dict get $domains $name]
    utl::report "Scan order: [llength $flops] flip-flops on $name"
    lappend order {*}[serpentine $flops $band_dbu]
}
set stripes [expr {$chain_count - 1}]
set per_chain [expr {int(ceil([llength $order] / double($stripes)))}]
set chains {}
for {set index 0} {$index < $stripes} {incr index} {
    lappend chains [lrange $order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
}
lappend chains [serpentine $csr_flops $band_dbu]

# each first stage moves to just ahead of its second stage
foreach flop $first_stages {
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $flop}]
    set second [dict get $next_stage $flop]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $second]
        expr {$at < 0 ? $chain : [linsert $chain $at $flop]}
    }]
}

# CONNECT
set enable [port_load_net scan_en]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
    utl::error FLW 943 "no AND2x2_ASAP7_75t_R master for the scan_out gates"
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
    utl::error FLW 944 "no BUFx2_ASAP7_75t_R master for the scan_out buffers"
}
set port_buffers {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    if {![llength $chain]} {
        utl::error FLW 942 "scan chain $index is empty"
    }
    set previous [port_load_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[$flop getName]"]
        }
        set previous [$output getNet]
    }
    # Outside shift the last stage may hold a value that no reset clears, so scan_en gates scan_out
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    lassign [location [lindex $chain end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    # and a buffer between the gate and the port, as on every other port. On the second pass the
    # port's output buffer was gone by the final netlist, the gates drove the ports directly, and
    # sign-off's port_buffers failed all eight.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm Y] connect $buffered
    drive_port "scan_out\[$index\]" $buffered
    lappend port_buffers $buffer
    puts $report "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    utl::report "Scan chain $index: [llength $chain] flip-flops"
}
close $report

# The repair steps may not take the port buffers out again, as they did the ports' own output buffers.
# A dont_touch instance takes no new connection, so the supplies are connected first.
global_connect
foreach buffer $port_buffers {
    $buffer setDoNotTouch 1
}
