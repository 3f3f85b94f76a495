# MACRO PLACEMENT
# Regions follow the plan's floorplan, drawn for a 230 um wide core and scaled to this one. Data enter
# at the west and meet the line buffer and the L2 port at the east. Every macro is R0 (M4 pins west)
# or MY (pins east), so that its pins face the logic it serves.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set scale [expr {$core_width / 230.0}]
set middle [expr {$core_bottom + round($core_height / 2 / 0.27) * 0.27}]

# Revision B puts the L2 pins on the north edge from this x to the east corner: no macro there.
set ::revision_b_left [expr {$core_left + 140.0 * $scale}]

proc macro_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 920 "[llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# TRACK GRID
# The SRAM and register-file pins are 24 x 24 nm M4 squares on one edge. A pin that no M4 track and no
# M5 track crosses can only be reached by an off-track wire: on the first layout the register files'
# pins all drew DRT-0419 and the router gave up on 35 macro pins (DRT-0255). Each macro is therefore
# moved, by less than one pitch, until its pin centres lie on the M4 tracks (y) and its pin column on
# an M5 track (x).
proc track_pattern {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$direction eq "x"} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# centre of one signal pin of the instance, in database units
proc pin_centre {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    utl::error FLW 922 "[$inst getName] has no signal pin"
}

# distance in database units from a coordinate to the next track in the given direction (1 or -1)
proc to_track {coordinate pattern direction} {
    lassign $pattern origin step
    set rest [expr {($coordinate - $origin) % $step}]
    if {$rest == 0} {
        return 0
    }
    return [expr {$direction > 0 ? $step - $rest : -$rest}]
}

# Place at (x, y) in um, then move east or west (xdir) and north or south (ydir) onto the tracks.
proc put_macro {inst x y orientation {xdir 1} {ydir 1}} {
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    $inst setOrient $orientation
    $inst setLocation $x_dbu $y_dbu
    lassign [pin_centre $inst] pin_x pin_y
    incr x_dbu [to_track $pin_x [track_pattern M5 x] $xdir]
    incr y_dbu [to_track $pin_y [track_pattern M4 y] $ydir]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    lappend ::placed_macros $inst
    return $inst
}

proc right_of {inst} {
    return [ord::dbu_to_microns [[$inst getBBox] xMax]]
}

proc top_of {inst} {
    return [ord::dbu_to_microns [[$inst getBBox] yMax]]
}

proc bottom_of {inst} {
    return [ord::dbu_to_microns [[$inst getBBox] yMin]]
}

# STACKS
# Macros stacked in one column stand one M4 pitch apart. The lowest pin of the upper macro is 48 nm
# above its edge, and the M4 obstruction of the macro below is wide metal, which needs 72 nm to any
# shape beside it. Abutted, the wire on that pin kept a spacing violation through every detailed-route
# pass. One pitch gives 96 nm and keeps the pins on their tracks, since the macro heights are whole
# pitches. The halo already cuts the rows across the gap.
set stack_gap [ord::dbu_to_microns [lindex [track_pattern M4 y] 1]]

set ::placed_macros {}

# PREDICTOR HISTORY
# Cores 0 and 1 on the north edge, 2 and 3 on the south edge, each pair back to back so that the
# outer pins face the core ports and the inner ones the arbiter.
set x [expr {$core_left + 25.0 * $scale}]
lassign [macro_size [macro_instance fakeram_256x64 u_predictor0.*]] width height
set west [put_macro [macro_instance fakeram_256x64 u_predictor0.*] $x [expr {$core_top - $height}] R0 1 -1]
put_macro [macro_instance fakeram_256x64 u_predictor1.*] [right_of $west] [expr {$core_top - $height}] MY 1 -1
set west [put_macro [macro_instance fakeram_256x64 u_predictor2.*] $x $core_bottom R0]
put_macro [macro_instance fakeram_256x64 u_predictor3.*] [right_of $west] $core_bottom MY

# WALK CACHES
# Stage 1 is a 2 x 2 block on the north edge that ends before the revision-B span; stage 2 is the
# same block on the south edge. Ways 0 and 1 face west, ways 2 and 3 east.
lassign [macro_size [macro_instance fakeram7_128x64 u_stage1_cache.u_way0.*]] width height
set cache_left [expr {min($core_left + 105.0 * $scale, $::revision_b_left - 2.0 - 2 * $width)}]
# The inner row is placed one gap from the edge row, then moved away from it onto the tracks, so
# that the gap can only grow.
foreach stage {1 2} {
    if {$stage == 1} {
        set edge_row [expr {$core_top - $height}]
        set ydir -1
    } else {
        set edge_row $core_bottom
        set ydir 1
    }
    set west [put_macro [macro_instance fakeram7_128x64 u_stage${stage}_cache.u_way0.*] $cache_left $edge_row R0 1 $ydir]
    if {$stage == 1} {
        set inner_row [expr {[bottom_of $west] - $stack_gap - $height}]
    } else {
        set inner_row [expr {[top_of $west] + $stack_gap}]
    }
    put_macro [macro_instance fakeram7_128x64 u_stage${stage}_cache.u_way1.*] $cache_left $inner_row R0 1 $ydir
    put_macro [macro_instance fakeram7_128x64 u_stage${stage}_cache.u_way2.*] [right_of $west] $edge_row MY 1 $ydir
    put_macro [macro_instance fakeram7_128x64 u_stage${stage}_cache.u_way3.*] [right_of $west] $inner_row MY 1 $ydir
}
set cache_centre [right_of $west]

# WALK STATE
# Both register files at mid-height in the sequencer band, under the walk caches, back to back.
lassign [macro_size [macro_instance fakeregfile_64x64 u_walk_sequencer.u_state_a.*]] width height
set y [expr {$middle - round($height / 2 / 0.27) * 0.27}]
set west [put_macro [macro_instance fakeregfile_64x64 u_walk_sequencer.u_state_a.*] [expr {$cache_centre - $width - 0.054}] $y R0]
put_macro [macro_instance fakeregfile_64x64 u_walk_sequencer.u_state_b.*] [right_of $west] $y MY

# LINE BUFFER
# The data macros are stacked at mid-height with their pins east, towards the L2 response register;
# the tag macros sit against their west side with pins towards the sequencer.
lassign [macro_size [macro_instance fakeram7_64x256 u_line_buffer.u_data_lo.*]] width height
set x [expr {$core_left + 175.0 * $scale}]
set data_lo [put_macro [macro_instance fakeram7_64x256 u_line_buffer.u_data_lo.*] $x [expr {$middle - $height}] MY]
put_macro [macro_instance fakeram7_64x256 u_line_buffer.u_data_hi.*] $x [expr {[top_of $data_lo] + $stack_gap}] MY
lassign [macro_size [macro_instance fakeram7_64x21 u_line_buffer.u_tag_lo.*]] tag_width tag_height
set tag_x [expr {floor(($x - $tag_width) / 0.054) * 0.054 - 0.054}]
put_macro [macro_instance fakeram7_64x21 u_line_buffer.u_tag_lo.*] $tag_x [expr {$middle - ($height + $tag_height) / 2}] R0 -1
put_macro [macro_instance fakeram7_64x21 u_line_buffer.u_tag_hi.*] $tag_x [expr {$middle + ($height - $tag_height) / 2}] R0 -1

# Every macro must have been placed here; the macro placer is not used.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $::placed_macros $inst] < 0} {
        utl::error FLW 921 "macro [$inst getName] has no place in the floorplan"
    }
}

# No two macros may overlap, and each lies inside the core. Pin access is checked after the grid
# (flow/pdn_check.tcl).
foreach inst $::placed_macros {
    set box [$inst getBBox]
    foreach other $::placed_macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 924 "[$inst getName] overlaps [$other getName]"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 925 "[$inst getName] lies outside the core"
    }
    utl::report [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# HOLD BUFFER ROOM
# The SRAM inputs need about 50 ps of hold at every corner, about five buffers a pin. In front of each
# macro's pin edge a soft blockage keeps that room free of other logic: global placement avoids it,
# while the repair steps can still legalise buffers into it.
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {[ord::dbu_to_microns [$hold_buffer getWidth]] * [ord::dbu_to_microns [$hold_buffer getHeight]]}]
set gap $::env(MACRO_ROWS_HALO_X)
foreach inst $::placed_macros {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    # room at 70% fill over the macro's height
    set depth [expr {5 * $inputs * $buffer_area / (0.7 * ($top - $bottom))}]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {[ord::dbu_to_microns [$box xMin]] - $gap}]
        set left [expr {$edge - $depth}]
        set right $edge
    } else {
        set edge [expr {[ord::dbu_to_microns [$box xMax]] + $gap}]
        set left $edge
        set right [expr {$edge + $depth}]
    }
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
    utl::report [format "%s %s: %d inputs, hold room %.2f um" [$inst getName] [$inst getOrient] $inputs $depth]
}

# REVISION-B BAND
# Rows along the north edge of the revision-B span are kept for the repeaters of the moved L2 pins.
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $::revision_b_left] \
    [ord::microns_to_dbu [expr {$core_top - 4.32}]] [$core xMax] [$core yMax]]
$blockage setSoft
