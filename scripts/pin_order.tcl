foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
if {![file isfile $::env(ODB)]} {
    puts "FAIL missing database $::env(ODB)"
    exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set units [[$db getTech] getDbUnitsPerMicron]

# EDGE AND POSITION
# The edge is the one that the pin's shape touches. Position is the pin's centre in um from the die's
# lower-left corner. Rows run edge by edge, each from its west or south end.
set rows {}
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        incr unplaced
        puts "FAIL [$bterm getName]: no pin shape"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } else {
        incr unplaced
        puts "FAIL [$bterm getName]: not on an edge of the die"
        continue
    }
    lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer $x $y $along]
}
set rows [lsort -real -index 6 $rows]
set rows [lsort -index 2 $rows]

set out [open $::env(OUT) w]
puts $out "pin,direction,edge,layer,x_um,y_um"
foreach row $rows {
    lassign $row name direction edge layer x y
    puts $out [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $out

set counts [dict create]
foreach row $rows {
    dict incr counts "[lindex $row 2] [lindex $row 3]"
}
dict for {key count} $counts {
    puts "$key: $count pins"
}
if {$unplaced} {
    exit 1
}
puts "pin_order: [llength $rows] pins written to $::env(OUT)"
