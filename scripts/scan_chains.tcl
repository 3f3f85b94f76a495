foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
if {![file readable $::env(ODB)]} {
    puts "FAIL setup: no database $::env(ODB)"
    exit 1
}
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set chain_count 8
set csr_chain 7

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# pin A of the AND that holds a scan output low outside test (flow/scan_stitch.tcl)
proc scan_out_gate {iterm} {
    return [expr {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

# scan inputs and scan outputs reached from a net through buffers, each with its inversions
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inversions
        if {$current eq "NULL"} continue
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list $bterm $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $iterm $inversions]
            } elseif {[is_buffer $inst] || [scan_out_gate $iterm]} {
                lappend queue [list [output_net $inst] [expr {$inversions + [is_inverter $inst]}]]
            }
        }
    }
    return $found
}

# the clock gate or port that drives a flop's clock, through the tree's buffers; a clock net has
# thousands of sinks, so each net is looked up once
set clock_sources {}
proc clock_source {flop} {
    global clock_sources
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        return ""
    }
    if {[dict exists $clock_sources $clock]} {
        return [dict get $clock_sources $clock]
    }
    set net $clock
    set source ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        if {![is_buffer $driver]} {
            set source [$driver getName]
            break
        }
        set net [input_net $driver]
    }
    dict set clock_sources $clock $source
    return $source
}

# FLOPS
# Every cell with a clock pin but the clock gates and macros must sit on a chain.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        dict set flops $inst -1
    }
}

# CHAINS
set failures 0
set table [open $::env(OUT)/chains.txt w]
set header [open $::env(OUT)/chains.svh w]
puts $header "localparam int CHAINS = $chain_count;"
set lengths {}
set parities {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        puts "FAIL trace: no port scan_in\[$chain\]"
        exit 1
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set csr 0
    set broken ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set broken "[llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] load path_inversions
        incr inversions $path_inversions
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                set broken "ends at [$load getName]"
            }
            break
        }
        set flop [$load getInst]
        if {![dict exists $flops $flop] || [dict get $flops $flop] >= 0} {
            set broken "meets [$flop getName] twice or off the flop list"
            break
        }
        dict set flops $flop $chain
        if {[string match u_clock_root.u_divider_gate.* [clock_source $flop]]} {
            incr csr
        }
        incr length
        # the scan flop's QN is the inverse of its selected input
        incr inversions
        set net [[$flop findITerm QN] getNet]
    }
    if {$broken ne ""} {
        puts "FAIL trace: chain $chain $broken"
        incr failures
    }
    set parity [expr {$inversions % 2}]
    puts $table "chain $chain length $length parity $parity csr_flops $csr"
    puts "INFO chain $chain: $length flops, $inversions inversions, $csr on clk_csr"
    lappend lengths $length
    lappend parities $parity
    set domain_ok [expr {$chain == $csr_chain ? $csr == $length : $csr == 0}]
    if {!$domain_ok} {
        puts "FAIL trace: chain $chain holds $csr clk_csr flops of $length"
        incr failures
    }
}
set unchained {}
dict for {flop chain} $flops {
    if {$chain < 0} {
        lappend unchained [$flop getName]
    }
}
if {[llength $unchained]} {
    puts "FAIL trace: [llength $unchained] flops on no chain, such as [lrange $unchained 0 4]"
    incr failures
}
puts $table "flops [dict size $flops]"
close $table

set longest [tcl::mathfunc::max {*}$lengths]
puts $header "int chain_length \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "bit chain_parity \[CHAINS\] = '{[join $parities {, }]};"
puts $header "localparam int LONGEST = $longest;"

close $header

if {$failures} {
    puts "FAIL trace: $failures chain faults"
    exit 1
}
exit 0
