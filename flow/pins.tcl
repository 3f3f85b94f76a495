# PIN REGIONS
# West: the four core ports, core 0 at the north end, each request beside its response.
# East: the L2 port in the upper two thirds, request above response.
# South: invalidation under the walk table, then clock, resets, test and scan beside the stage-2 walk
# cache, then the AXI4-Lite slave towards the east. North stays free for revision B.
# West and east pins use M2, M4 and M6, south pins M3, M5 and M7 (IO_PLACER_H and IO_PLACER_V).
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        utl::error FLW 930 "no port matches $pattern"
    }
    return $names
}

proc pin_region {pattern edge from to} {
    set names [ports_matching $pattern]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
    utl::report [format "Pins %-16s %3d on %s %.1f to %.1f um" $pattern [llength $names] $edge $from $to]
}

# x extent of the macros whose names match, in microns
proc macro_span {pattern} {
    set left 1e9
    set right -1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set left [expr {min($left, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
            set right [expr {max($right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
        }
    }
    return [list $left $right]
}

# CORE PORTS
set section [expr {($die_height - 10.0) / 4}]
foreach core {0 1 2 3} {
    set top [expr {$die_height - 5.0 - $core * $section}]
    set split [expr {$top - $section * 0.58}]
    pin_region "^core${core}_req_" left $split $top
    pin_region "^core${core}_rsp_" left [expr {$top - $section}] $split
}

# L2 PORT
set bottom [expr {$die_height / 3}]
set top [expr {$die_height - 5.0}]
set split [expr {$top - ($top - $bottom) * 0.12}]
pin_region {^l2_req_} right $split $top
pin_region {^l2_rsp_} right $bottom $split

# SOUTH EDGE
# No pin lies over a macro that is flush with the south edge.
lassign [macro_span u_predictor3.*] predictor_left predictor_right
lassign [macro_span u_stage2_cache.*] cache_left cache_right
pin_region {^inv_} bottom [expr {$predictor_right + 3.0}] [expr {$cache_left - 3.0}]
pin_region {^(clk|rst_core_n|rst_csr_n|test_mode|scan_en|scan_in|scan_out)} bottom \
    [expr {$cache_right + 2.0}] [expr {$cache_right + 14.0}]
pin_region {^csr_} bottom [expr {$cache_right + 16.0}] [expr {$die_width - 20.0}]
