# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the platform's grid, then wide M8 and M9 straps whose
# M9 shapes are the block's supply pins. M6 and M8 both run horizontally, so sparse M7 straps join
# them. M9 straps stand 10.8 um apart for each net, so every 16 um bump of the cluster grid lands on
# at least one of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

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
