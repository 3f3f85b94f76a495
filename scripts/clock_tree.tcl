set insertion_limit 420.0
set skew_limit 80.0
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc need_file {path} {
    if {![file isfile $path]} {
        puts "FAIL missing file $path"
        exit 1
    }
}

# INPUTS
# PARASITICS is a SPEF file, or "placement" for the flow's own estimate before routing. LIMITS, if set,
# is a Tcl file that sets insertion_limit and skew_limit in ps.
foreach name {ODB SDC CORNER LIBS PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
if {[info exists ::env(LIMITS)]} {
    need_file $::env(LIMITS)
    source $::env(LIMITS)
}
if {![string is double -strict $insertion_limit] || ![string is double -strict $skew_limit]} {
    puts "FAIL limits are not numbers: insertion $insertion_limit, skew $skew_limit"
    exit 1
}
set corner $::env(CORNER)
need_file $::env(ODB)
need_file $::env(SDC)

set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
    need_file $lib
    read_liberty $lib
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Nominal figures: the SDC's OCV derates would stretch every arrival by 5%.
unset_timing_derate

if {$::env(PARASITICS) eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    need_file $::env(PARASITICS)
    read_spef $::env(PARASITICS)
}

# SINKS
# Register clock pins, less clock gates and dividers (their outputs are clock pins), and every clock pin
# of every macro.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set sinks $name [get_pins $name]
        incr macro_pins
    }
}
if {[dict size $sinks] == 0} {
    puts "FAIL no register or macro clock pin found"
    exit 1
}

# the clock gate or port at the top of the buffers that drive a sink
proc tree_root {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return "unconnected"
}

# ARRIVALS
# Rising-edge arrival at each sink, late, from the clock source's edge at time zero, which is the input
# of the SDC's driving cell.
set earliest inf
set latest -inf
set unclocked 0
set by_root {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        if {$unclocked <= 10} {
            puts "FAIL no clock arrival at $name ($arrival)"
        }
        continue
    }
    set root [tree_root $pin]
    dict lappend by_root $root $arrival
    if {$arrival < $earliest} {
        set earliest $arrival
        set first $name
    }
    if {$arrival > $latest} {
        set latest $arrival
        set last $name
    }
}
if {$unclocked} {
    fail "$unclocked of [dict size $sinks] sinks without a clock arrival"
}
if {$latest == -inf} {
    puts "FAIL no sink has a clock arrival"
    exit 1
}

# CLOCK PIN
# The SDC models the top level's last clock buffer as a driving cell on every input, clk among them, so
# arrivals count from that buffer's input. The block's insertion delay counts from its own clock pin,
# as the timing views give it (they are written without set_driving_cell): the arrival at the loads of
# the clock port's net, earliest of them, is taken off. That arrival still holds the port wire, so the
# figure is no shorter than the tree from the pin.
set pin_arrival inf
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} continue
        foreach load [[$bterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set arrival [get_property [get_pins [$load getName]] arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival < $pin_arrival} {
                set pin_arrival $arrival
            }
        }
    }
}
if {$pin_arrival == inf} {
    puts "FAIL no clock port with a load"
    exit 1
}

# RESULT
puts [format "%-40s %6s %9s %9s" "tree root" sinks "earliest" "latest"]
foreach root [lsort [dict keys $by_root]] {
    set arrivals [dict get $by_root $root]
    puts [format "%-40s %6d %9.1f %9.1f" $root [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals]]
}
set skew [expr {$latest - $earliest}]
puts [format "corner %s: %d sinks (%d macro clock pins)" $corner [dict size $sinks] $macro_pins]
puts [format "earliest %.1f ps at %s" $earliest $first]
puts [format "latest %.1f ps at %s" $latest $last]
puts [format "clock pin %.1f ps after the driving cell's input" $pin_arrival]
set insertion [expr {$latest - $pin_arrival}]
if {$insertion > $insertion_limit} {
    fail [format "insertion %.1f ps from the clock pin (%.1f ps with the driving cell), limit %.1f ps" \
        $insertion $latest $insertion_limit]
} else {
    puts [format "PASS insertion %.1f ps from the clock pin (%.1f ps with the driving cell), limit %.1f ps" \
        $insertion $latest $insertion_limit]
}
if {$skew > $skew_limit} {
    fail [format "skew %.1f ps, limit %.1f ps" $skew $skew_limit]
} else {
    puts [format "PASS skew %.1f ps, limit %.1f ps" $skew $skew_limit]
}

if {$failures} {
    puts "clock tree at $corner: FAIL"
    exit 1
}
puts "clock tree at $corner: PASS"
