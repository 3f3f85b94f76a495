# MACRO PIN ACCESS
# Every SRAM and register-file signal pin is a 24 x 24 nm M4 square on one edge of its macro. The router
# reaches one along its M4 track or down from its M5 track, so each pin centre must lie on both, and no
# M5 supply shape may come within 0.9 um of the pin column over the macro's height. On the first layout
# both were missed, and detailed routing gave up on 35 macro pins (DRT-0255).
#
# Standalone: ODB=<database with macros and grid> openroad -exit scripts/check_macro_access.tcl
# In the flow, flow/pdn_check.tcl sources it after the grid, and a miss stops the stage.
set clearance 0.9
if {![info exists ::macro_access_in_flow]} {
    if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
        puts "FAIL setup: no database in ODB"
        exit 1
    }
    read_db $::env(ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# first track and pitch of one direction of a layer's track grid, in database units
proc macro_access_tracks {block layer direction} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$grid eq "NULL"} {
        return {}
    }
    set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    if {[llength $lines] < 2} {
        return {}
    }
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

set failures 0
set m4 [macro_access_tracks $block M4 y]
set m5 [macro_access_tracks $block M5 x]
set setup_ok 1
if {$m4 eq {} || $m5 eq {}} {
    puts "FAIL setup: no M4 or M5 track grid"
    incr failures
    set setup_ok 0
}
set m5_layer [$tech findLayer M5]
set supply_boxes {}
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} continue
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m5_layer} {
                lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $supply_boxes] == 0} {
    puts "FAIL setup: no M5 supply shapes"
    incr failures
    set setup_ok 0
}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || !$setup_ok} continue
    incr macros
    set off_track 0
    set pins 0
    set pin_left ""
    set pin_right ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        incr pins
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {([lindex $m5 0] - $x) % [lindex $m5 1] != 0 || ([lindex $m4 0] - $y) % [lindex $m4 1] != 0} {
            incr off_track
        }
        if {$pin_left eq "" || [$box xMin] < $pin_left} { set pin_left [$box xMin] }
        if {$pin_right eq "" || [$box xMax] > $pin_right} { set pin_right [$box xMax] }
    }
    set inst_box [$inst getBBox]
    set nearest ""
    foreach box $supply_boxes {
        lassign $box x0 y0 x1 y1
        if {$y1 <= [$inst_box yMin] || $y0 >= [$inst_box yMax]} continue
        set gap [expr {max($x0 - $pin_right, $pin_left - $x1, 0)}]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    set name [$inst getName]
    set ok [expr {$off_track == 0}]
    puts [format "%s pins_on_tracks %s: %d of %d signal pins off the M4 or M5 tracks" \
        [expr {$ok ? "PASS" : "FAIL"}] $name $off_track $pins]
    if {!$ok} { incr failures }
    if {$nearest eq ""} {
        puts "PASS strap_clearance $name: no M5 supply shape beside the macro"
    } else {
        set nearest_um [ord::dbu_to_microns $nearest]
        set ok [expr {$nearest_um >= $clearance}]
        puts [format "%s strap_clearance %s: nearest M5 supply shape %.3f um from the pin column, at least %.1f" \
            [expr {$ok ? "PASS" : "FAIL"}] $name $nearest_um $clearance]
        if {!$ok} { incr failures }
    }
}
if {$macros == 0 && $setup_ok} {
    puts "FAIL setup: no macros in the design"
    incr failures
}
if {[info exists ::macro_access_in_flow]} {
    if {$failures} {
        utl::error FLW 932 "macro pin access: $failures misses"
    }
} else {
    exit [expr {$failures ? 1 : 0}]
}
