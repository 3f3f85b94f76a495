set limit_pct 3.0

foreach name {REVA_ODB REVB_ODB} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL missing database $name"
        exit 1
    }
}

# instance name -> master, location and orientation; cells without a signal pin (taps, fill) apart
proc snapshot {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set state [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" || [$mterm getSigType] eq "CLOCK"} {
                    incr signals
                }
            }
            if {!$signals} continue
        }
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $db
    return $state
}

set reva [snapshot $::env(REVA_ODB)]
set revb [snapshot $::env(REVB_ODB)]
if {![dict size $reva]} {
    puts "FAIL no instances in $::env(REVA_ODB)"
    exit 1
}

# COMPARE
set touched [dict create added {} removed {} resized {} moved {}]
dict for {name now} $revb {
    if {![dict exists $reva $name]} {
        dict lappend touched added $name
        continue
    }
    lassign [dict get $reva $name] master location orient
    if {[lindex $now 0] ne $master} {
        dict lappend touched resized $name
    } elseif {[lindex $now 1] ne $location || [lindex $now 2] ne $orient} {
        dict lappend touched moved $name
    }
}
dict for {name was} $reva {
    if {![dict exists $revb $name]} {
        dict lappend touched removed $name
    }
}

# REPORT
# Added and resized cells by their new master, removed and moved ones by their old.
set instances [dict size $reva]
set total 0
puts [format "%-8s %7s  %s" kind count masters]
foreach kind {added resized moved removed} {
    set names [dict get $touched $kind]
    incr total [llength $names]
    set masters [dict create]
    foreach name $names {
        set state [expr {$kind in {added resized} ? $revb : $reva}]
        dict incr masters [lindex [dict get $state $name] 0]
    }
    set list {}
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
        lappend list "$master $count"
    }
    puts [format "%-8s %7d  %s" $kind [llength $names] [join $list ", "]]
}
foreach kind {resized moved removed} {
    foreach name [lrange [dict get $touched $kind] 0 9] {
        puts "$kind $name: [dict get $reva $name] -> [expr {[dict exists $revb $name] ? [dict get $revb $name] : "none"}]"
    }
}

set allowed [expr {$limit_pct / 100.0 * $instances}]
set share [expr {100.0 * $total / $instances}]
if {$total <= $allowed} {
    puts [format "PASS touched: %d of %d instances (%.2f%%), limit %.1f%% (%d)" $total $instances $share \
        $limit_pct [expr {int($allowed)}]]
    exit 0
}
puts [format "FAIL touched: %d of %d instances (%.2f%%), over %.1f%% (%d)" $total $instances $share \
    $limit_pct [expr {int($allowed)}]]
exit 1
