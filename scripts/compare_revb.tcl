# STEP=arrivals writes the clock arrival at every register and macro clock pin of one database at one
# corner (ODB, SPEF, SDC, CORNER, LIBS, OUT), in a session of its own. STEP=compare holds revision B's
# clock cells to revision A's (REVA_ODB, REVB_ODB) and, where ARRIVALS names corners, each corner's
# arrivals in build folder ARRIVAL_DIR (reva_CORNER.txt, revb_CORNER.txt) to within 5 ps.
set tolerance_ps 5.0

proc need_file {path} {
    if {![file isfile $path]} {
        puts "FAIL missing file $path"
        exit 1
    }
}
proc need_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL $name is not set"
            exit 1
        }
    }
}
need_env STEP

# ARRIVALS
# Nominal arrivals, without the SDC's OCV derates, counted from the clock pin: the earliest arrival at
# the clock port's loads is taken off, as scripts/clock_tree.tcl does.
if {$::env(STEP) eq "arrivals"} {
    need_env {ODB SPEF SDC CORNER LIBS OUT PLATFORM_DIR}
    need_file $::env(ODB)
    need_file $::env(SPEF)
    need_file $::env(SDC)
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(LIBS) {
        need_file $lib
        read_liberty $lib
    }
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate
    read_spef $::env(SPEF)

    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set sinks $name [get_pins $name]
        }
    }

    set pin_arrival inf
    set bterm [[ord::get_db_block] findBTerm clk]
    foreach load [[$bterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set arrival [get_property [get_pins [$load getName]] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < $pin_arrival} {
            set pin_arrival $arrival
        }
    }
    if {$pin_arrival == inf} {
        puts "FAIL no arrival at the clock port's loads"
        exit 1
    }

    set out [open $::env(OUT) w]
    set missing 0
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr missing
            set arrival none
        } else {
            set arrival [format %.2f [expr {$arrival - $pin_arrival}]]
        }
        puts $out "$name $arrival"
    }
    close $out
    puts "arrivals at $::env(CORNER): [dict size $sinks] sinks, $missing without an arrival, written to $::env(OUT)"
    exit 0
}

if {$::env(STEP) ne "compare"} {
    puts "FAIL unknown step $::env(STEP)"
    exit 1
}

# CLOCK CELLS
# Every cell on a clock net that is not a sink there: buffers, clock gates, delay cells and dummy loads,
# each with its master, location and orientation, and every clock net with its pins.
need_env {REVA_ODB REVB_ODB}
proc clock_view {path} {
    need_file $path
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set cells [dict create]
    set nets [dict create]
    foreach net [[[$db getChip] getBlock] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[[$inst getMaster] isBlock]} continue
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    odb::dbDatabase_destroy $db
    return [list $cells $nets]
}
lassign [clock_view $::env(REVA_ODB)] cells_a nets_a
lassign [clock_view $::env(REVB_ODB)] cells_b nets_b
if {![dict size $cells_a]} {
    puts "FAIL no clock cells in $::env(REVA_ODB)"
    exit 1
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 50} {
        puts "FAIL $message"
    }
}
dict for {name was} $cells_a {
    if {![dict exists $cells_b $name]} {
        fail "clock cell $name: not in revision B"
        continue
    }
    set now [dict get $cells_b $name]
    lassign $was master x y orient
    if {[lindex $now 0] ne $master} {
        fail "clock cell $name: resized from $master to [lindex $now 0]"
    }
    if {[lrange $now 1 3] ne [list $x $y $orient]} {
        fail "clock cell $name: moved from $x $y $orient to [lrange $now 1 3]"
    }
}
dict for {name now} $cells_b {
    if {![dict exists $cells_a $name]} {
        fail "clock cell $name: added in revision B ([lindex $now 0])"
    }
}
dict for {name pins} $nets_a {
    if {![dict exists $nets_b $name]} {
        fail "clock net $name: not in revision B"
    } elseif {[dict get $nets_b $name] ne $pins} {
        fail "clock net $name: its pins differ"
    }
}
dict for {name pins} $nets_b {
    if {![dict exists $nets_a $name]} {
        fail "clock net $name: added in revision B"
    }
}
set cell_failures $failures
puts "clock cells: [dict size $cells_a] in revision A, [dict size $cells_b] in revision B; clock nets: [dict size $nets_a] and [dict size $nets_b]"
if {!$cell_failures} {
    puts "PASS clock cells: masters, locations, orientations and clock net pins unchanged"
}

# INSERTION
set corners {}
if {[info exists ::env(ARRIVALS)]} {
    set corners $::env(ARRIVALS)
    need_env ARRIVAL_DIR
}
proc read_arrivals {path} {
    need_file $path
    set arrivals [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        dict set arrivals [lindex $line 0] [lindex $line 1]
    }
    close $file
    return $arrivals
}
foreach corner $corners {
    set before $failures
    set reva [read_arrivals $::env(ARRIVAL_DIR)/reva_$corner.txt]
    set revb [read_arrivals $::env(ARRIVAL_DIR)/revb_$corner.txt]
    if {![dict size $reva]} {
        fail "$corner: no sinks in revision A"
        continue
    }
    set worst 0.0
    set worst_pin none
    set over 0
    dict for {pin was} $reva {
        if {![dict exists $revb $pin]} {
            fail "$corner $pin: no such sink in revision B"
            continue
        }
        set now [dict get $revb $pin]
        if {![string is double -strict $was] || ![string is double -strict $now]} {
            fail "$corner $pin: no arrival (revision A $was, revision B $now)"
            continue
        }
        set difference [expr {$now - $was}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_pin $pin
        }
        if {abs($difference) > $tolerance_ps} {
            incr over
            fail [format "%s %s: insertion %.2f ps in revision B, %.2f ps in revision A (%+.2f ps)" \
                $corner $pin $now $was $difference]
        }
    }
    dict for {pin now} $revb {
        if {![dict exists $reva $pin]} {
            fail "$corner $pin: a sink that revision A does not have"
        }
    }
    puts [format "insertion at %s: %d sinks, largest change %+.2f ps at %s, %d over %.1f ps" \
        $corner [dict size $reva] $worst $worst_pin $over $tolerance_ps]
    if {$failures == $before} {
        puts [format "PASS insertion at %s: every sink within %.1f ps of revision A" $corner $tolerance_ps]
    }
}

if {$failures} {
    puts "compare_revb: FAIL, $failures differences"
    exit 1
}
puts "compare_revb: PASS"
