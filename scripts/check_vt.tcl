if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL setup: no database in ODB"
    exit 1
}
read_db $::env(ODB)
set limit 0.25

# COUNT
# Taps, fill and decap carry no logic and are left out; every other standard cell must name its Vt.
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    if {!$signals} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $vt
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
    puts "FAIL vt: no standard cells in $::env(ODB)"
    exit 1
}

# REPORT
foreach vt {L R SL} {
    puts [format "INFO %-3s %7d cells %5.1f%%, %9.1f um2 %5.1f%%" ${vt}VT [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $area}]]
}
set failures 0
if {[llength $unknown]} {
    puts "FAIL vt: [llength $unknown] cells of no known Vt, such as [lrange [lsort -unique $unknown] 0 4]"
    incr failures
}
set share [expr {double([dict get $counts SL]) / $cells}]
if {$share <= $limit} {
    puts [format "PASS slvt_share: %.2f%% of %d standard cells, limit %.0f%%" [expr {100 * $share}] $cells [expr {100 * $limit}]]
} else {
    puts [format "FAIL slvt_share: %.2f%% of %d standard cells, limit %.0f%%" [expr {100 * $share}] $cells [expr {100 * $limit}]]
    incr failures
}
puts "check_vt: $failures failed"
exit [expr {$failures ? 1 : 0}]
