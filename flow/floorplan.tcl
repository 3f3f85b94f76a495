# OUTLINE
# The core is a 1.6:1 rectangle in which the synthesised standard cells and the macros take half the
# area. Both areas are read here, so the outline follows every synthesis.
set utilization 0.50
set aspect 1.6
set margin 1.08

set block [ord::get_db_block]
set macro_masters {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set macro_masters [$master getName] 1
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# synthesis report: total cell area, less the macros' Liberty area
set report [open $::env(REPORTS_DIR)/synth_stat.txt]
set chip_area ""
set macro_liberty_area 0.0
while {[gets $report line] >= 0} {
    regexp "Chip area for module '\\\\$::env(DESIGN_NAME)': (\[0-9.\]+)" $line -> chip_area
    # the report rounds large areas, so a macro counts at its Liberty area
    if {[regexp {^\s*(\d+)\s+\S+\s+(\S+)\s*$} $line -> count cell] && [dict exists $macro_masters $cell]} {
        set liberty_area [get_property [lindex [get_lib_cells */$cell] 0] area]
        set macro_liberty_area [expr {$macro_liberty_area + $count * $liberty_area}]
    }
}
close $report
if {$chip_area eq ""} {
    utl::error FLW 901 "no chip area in $::env(REPORTS_DIR)/synth_stat.txt"
}
set cell_area [expr {$chip_area - $macro_liberty_area}]

# SIZE
# Width and height are rounded up to whole sites and rows, and the core sits a few rows inside the die.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# FROZEN OUTLINE
# Since the RTL freeze the core keeps the size derived from the frozen netlist (doc/spec.rst, "Frozen
# RTL and die outline"), so that pins, macros and the top's bumps stay put when synthesis changes a
# little. A starting utilization more than a point from the target is reported here and fails
# scripts/check_util.tcl, while the layout goes on: the die area is held as a limit, so the core cannot
# grow (the RTL of the last change window starts at 51.03%).
if {[info exists ::env(PTW_CORE_SIZE)] && $::env(PTW_CORE_SIZE) ne ""} {
    lassign $::env(PTW_CORE_SIZE) width height
    set start [expr {($cell_area + $macro_area) / ($width * $height)}]
    if {abs($start - $utilization) > 0.01} {
        utl::warn FLW 902 [format "the frozen core %s x %s um starts at %.2f%%, more than a point from %.0f%%" \
            $width $height [expr {100 * $start}] [expr {100 * $utilization}]]
    }
    utl::report [format "Outline: frozen core, starting utilization %.2f%%" [expr {100 * $start}]]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::report [format "Outline: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um (%.1f um2) at %.0f%%" \
    $cell_area $macro_area $width $height [expr {$width * $height}] [expr {100 * $utilization}]]
set outline [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_width_um %.3f\ncore_height_um %.3f" \
    $cell_area $macro_area $width $height]
close $outline
