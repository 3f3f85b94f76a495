# Prints the [power] sources for signoff/ptw.toml from the grid in ODB. The cluster's bumps land on
# a 50 um pitch, VDD and VSS in a checkerboard, each a 16 um pad. A bump feeds the M9 straps of its
# own net that lie under its pad, along the whole length that the pad covers: one point every 2 um
# from the pad's lower edge to its upper edge, clipped to the strap. A single point at the pad's centre
# left up to 8 um of thin M9 (about 2 ohm) between the pad's edge and the source.
set pitch 50.0
set pad 16.0
set step 2.0
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            lappend straps [list [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape xMax]] \
                [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
        }
    }
    set bumps {}
    for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
        for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
            # checkerboard: VDD where row and column add up even
            if {(($row + $column) % 2 == 0) != ($name eq "VDD")} continue
            set x [expr {($column + 0.5) * $pitch}]
            set y [expr {($row + 0.5) * $pitch}]
            set points {}
            foreach strap $straps {
                lassign $strap left right bottom top
                set middle [expr {($left + $right) / 2}]
                if {abs($middle - $x) > $pad / 2} continue
                for {set n 0} {$n * $step <= $pad} {incr n} {
                    set along [expr {$y - $pad / 2 + $n * $step}]
                    if {$along < $bottom || $along > $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $middle $along]
                }
            }
            if {[llength $points]} {
                lappend bumps [join $points {, }]
            }
        }
    }
    if {![llength $bumps]} {
        utl::error FLW 950 "no M9 strap of $name under any bump"
    }

    # One line per bump: OpenROAD garbles a printed line longer than about 4 kB.
    puts "sources.$name = \["
    foreach bump $bumps {
        puts "    $bump,"
    }
    puts "\]"
}
