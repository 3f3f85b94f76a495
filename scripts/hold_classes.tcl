# Hold misses by class, on a database with its clock tree: every endpoint that misses hold (by
# HOLD_MARGIN ps, default 0) and, with BUFFERS set, every hold buffer that repair inserted, by the class
# of the worst hold path through it. CORNERS lists the corners to load together ("slow fast", as the
# flow's repair sees them, or one alone, as sign-off does); <CORNER>_LIBS gives each one's Liberty.
foreach name {ODB SDC CORNERS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corners $::env(CORNERS)
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
    set var [string toupper $corner]_LIBS
    if {![info exists ::env($var)]} {
        puts "FAIL $var is not set"
        exit 1
    }
    foreach lib $::env($var) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    estimate_parasitics -placement
}
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]

# CLASS OF A HOLD PATH
proc is_port {object} {
    return [expr {[llength [get_ports -quiet [get_full_name $object]]] > 0}]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[is_port $end]} {
        return "output ports"
    }
    set end_cell [get_property [get_cells -of_objects $end] ref_name]
    if {[string match fake* $end_cell]} {
        return "SRAM inputs"
    }
    if {[get_property $end lib_pin_name] eq "SI"} {
        return "scan shift"
    }
    if {[is_port $start]} {
        return "input ports"
    }
    set launch_clock [get_property $path startpoint_clock]
    set capture_clock [get_property $path endpoint_clock]
    if {$launch_clock eq "" || $capture_clock eq ""} {
        return "unclocked"
    }
    set launch [get_property $launch_clock name]
    set capture [get_property $capture_clock name]
    if {$launch ne $capture} {
        return "$launch to $capture"
    }
    return "functional inside $capture"
}

proc count_class {table class slack} {
    upvar $table counts
    if {![dict exists $counts $class]} {
        dict set counts $class [list 0 $slack]
    }
    lassign [dict get $counts $class] number worst
    dict set counts $class [list [incr number] [expr {min($worst, $slack)}]]
}

proc print_classes {title table} {
    puts "hold_classes: $title"
    puts [format "  %-32s %8s %10s" class count "worst ps"]
    set total 0
    foreach class [lsort [dict keys $table]] {
        lassign [dict get $table $class] number worst
        puts [format "  %-32s %8d %10.1f" $class $number $worst]
        incr total $number
    }
    puts [format "  %-32s %8d" total $total]
}

# ENDPOINTS THAT MISS HOLD
set endpoints [dict create]
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}] -unique_paths_to_endpoint]
foreach path $paths {
    count_class endpoints [path_class $path] [get_property $path slack]
}
print_classes "endpoints under ${margin} ps of hold slack, corners $corners" $endpoints

# HOLD BUFFERS
# Each buffer that repair inserted, by where its chain of buffers ends: the first sink past the
# chain, or the source before it; past logic, by the worst hold path into the chain's end.
proc next_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

proc chain_end {inst} {
    while {1} {
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { return NULL }
        set sinks [next_sinks [$output getNet]]
        if {![llength $sinks]} { return NULL }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} { return $sink }
        set next [$sink getInst]
        if {![string match hold* [$next getName]]} { return $sink }
        set inst $next
    }
}

proc chain_start {inst} {
    while {1} {
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return NULL }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]]} { return $driver }
    }
}

if {[info exists ::env(BUFFERS)] && $::env(BUFFERS)} {
    set buffers [dict create]
    set end_class [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set end [chain_end $inst]
        set start [chain_start $inst]
        if {$end eq "NULL" || $start eq "NULL"} {
            set class "unconnected"
        } elseif {[string match *dbBTerm* $end]} {
            set class "output ports"
        } elseif {[[[$end getInst] getMaster] isBlock]} {
            set class "SRAM inputs"
        } elseif {[[$end getMTerm] getName] eq "SI"} {
            set class "scan shift"
        } elseif {[string match *dbBTerm* $start]} {
            set class "input ports"
        } else {
            # through logic: the class of the worst hold path into the pin where the chain ends
            set name "[[$end getInst] getName]/[[$end getMTerm] getName]"
            if {![dict exists $end_class $name]} {
                set path [lindex [find_timing_paths -path_delay min -through [get_pins $name]] 0]
                dict set end_class $name [expr {$path eq "" ? "no timed path" : [path_class $path]}]
            }
            set class [dict get $end_class $name]
        }
        dict incr buffers $class
    }
    puts "hold_classes: hold buffers by the end of their chain"
    set total 0
    foreach class [lsort [dict keys $buffers]] {
        puts [format "  %-32s %8d" $class [dict get $buffers $class]]
        incr total [dict get $buffers $class]
    }
    puts [format "  %-32s %8d" total $total]
}
