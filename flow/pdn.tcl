# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the platform's grid, then wide M8 and M9 straps whose
# M9 shapes are the block's supply pins. M6 and M8 both run horizontally, so sparse M7 straps join
# them. M8 and M9 carry no signals, so their straps are as dense as the wide-metal rules allow (1.6 um
# wide, 1.0 um apart, 5.4 um pitch for each net), and every 16 um bump of the cluster grid lands on two
# or three M9 straps of its net. At 21.6 and 10.8 um pitch they held about 40% of the 5.2% static drop
# of the first routed layout, spreading each bump's current sideways.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# M7 PAIRS OVER THE MACRO COLUMNS
# A walk cache or line-buffer tag draws about 4 mW through the few M6 straps that cross it, and the
# 21.6 um M7 pitch left up to 11 um of 0.288 um M6 (1.3 ohm/um) between it and the nearest M7 pair.
# That M6 run held over half of the drop left at a tag once M8 and M9 were dense. One more pair runs
# over the middle of each column of these macros (stage-1 and stage-2 caches share columns, as do the
# two tags). The offset places the first strap's centre line.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set column_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_128x64 fakeram7_64x21}} continue
    set box [$inst getBBox]
    lappend column_centres [format %.3f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
# one pair for each column, even where its macros sit a track apart
set last_centre -100.0
foreach centre [lsort -real -unique $column_centres] {
    if {$centre - $last_centre < 5.4} continue
    set last_centre $centre
    set offset [expr {round(($centre - $core_left - (0.544 + 0.5) / 2) / 0.004) * 0.004}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 200.0 -offset $offset \
        -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand 34 nm apart where the deck wants 45, and the V8 arrays break the GDS
# wire check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are horizontal M4 bars, and their signal pins a column of M4 squares on one
# edge: the west edge in R0, the east edge in MY. Dense M5 straps cross the bars and reach the core M6,
# but stay at least pin_clearance from the pin edge, so that every pin keeps its M5 track and room for
# a via. On the first layout one strap offset for all macros put a strap pair right over the pins of
# the mirrored macros, and the router gave up on 35 of their pins (DRT-0255). Hence one grid for each
# cell and orientation, with the straps counted to stop short of the pin edge.
set pin_clearance 1.0
set strap_pitch 1.08
set strap_width 0.12
set strap_spacing 0.072
set far_margin 0.3
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set macro_cells {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21}
foreach cell $macro_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 930 "no master $cell"
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set straps [expr {int(floor(($width - $pin_clearance - $far_margin - $pair_width) / $strap_pitch)) + 1}]
    # R0: pins west, straps from pin_clearance; MY: pins east, straps from far_margin
    foreach orient {R0 MY} offset [list $pin_clearance $far_margin] {
        set grid macros_${cell}_$orient
        define_pdn_grid -name $grid -macro -cells $cell -orient $orient -halo {1.08 1.08 1.08 1.08} \
            -voltage_domains CORE
        add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing $strap_spacing \
            -pitch $strap_pitch -offset $offset -number_of_straps $straps
        add_pdn_connect -grid $grid -layers {M4 M5}
        add_pdn_connect -grid $grid -layers {M5 M6}
    }
}
