# Clock nets of AFTER against BEFORE: the same pins and, word for word, the same wire.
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

proc wire_words {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return $words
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
    set words [wire_words $net]
    if {![llength $words]} {
        puts "FAIL $name: no wire before"
        incr failures
    } elseif {$words ne [wire_words $other]} {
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
