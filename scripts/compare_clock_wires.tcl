# Clock nets of AFTER against BEFORE: the same pins and the same wire geometry.
foreach name {BEFORE AFTER} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL missing database $name"
        exit 1
    }
}
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(BEFORE)
set after_db [odb::dbDatabase_create]
odb::read_db $after_db $::env(AFTER)
set before [[$before_db getChip] getBlock]
set after [[$after_db getChip] getBlock]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A wire's geometry: its vias by name and place, and its wire shapes per layer, each run of collinear
# shapes of one width merged into one interval. The encoding itself is not compared: extraction orders
# a net's wire (it adds pin and junction records and splits paths) without moving any shape, and
# the ECO rounds extract before they route.
proc merge_intervals {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc wire_geometry {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set vias {}
    set runs [dict create]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend vias "[$via getName] $x1 $y1 $x2 $y2"
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$x2 - $x1 >= $y2 - $y1} {
                dict lappend runs "$layer h $y1 $y2" [list $x1 $x2]
            } else {
                dict lappend runs "$layer v $x1 $x2" [list $y1 $y2]
            }
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $itr
    set geometry [lsort $vias]
    foreach key [lsort [dict keys $runs]] {
        lappend geometry "$key [merge_intervals [dict get $runs $key]]"
    }
    return $geometry
}

set failures 0
set compared 0
foreach net [$before getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    incr compared
    set other [$after findNet $name]
    if {$other eq "NULL"} {
        puts "FAIL $name: no such net after"
        incr failures
        continue
    }
    if {[net_pins $net] ne [net_pins $other]} {
        puts "FAIL $name: its pins differ"
        incr failures
    }
    set words [wire_geometry $net]
    if {![llength $words]} {
        puts "FAIL $name: no wire before"
        incr failures
    } elseif {$words ne [wire_geometry $other]} {
        puts "FAIL $name: its wire differs"
        incr failures
    }
}
set added 0
foreach net [$after getNets] {
    if {[$net getSigType] eq "CLOCK" && [$before findNet [$net getName]] eq "NULL"} {
        puts "FAIL [$net getName]: a clock net that was not there before"
        incr failures
    }
}
if {$compared == 0} {
    puts "FAIL no clock nets in $::env(BEFORE)"
    exit 1
}
puts "clock nets compared: $compared, differing: $failures"
if {$failures} {
    exit 1
}
puts "PASS clock wires unchanged"
