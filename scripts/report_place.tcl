# Figures of the placed design for runs/: size, slack at the slow corner in func mode (scan flops,
# clock gates and derates in, clocks ideal), the worst paths, and the density of the walk-table region.
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
source $platform/liberty_suppressions.tcl
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] \
        [glob $platform/lib/NLDM/fake*_{256x64,128x64,64x256,64x21}.lib $platform/lib/NLDM/fakeregfile_64x64.lib]] {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc constraints/ptw_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set block [ord::get_db_block]

# SIZE
set cells 0
set area 0.0
set slvt 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match SDFH* [$master getName]]} { incr flops }
    if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
}
set core [$block getCoreArea]
puts [format "cells %d (scan flops %d, buffers %d), cell area %.0f um2, SLVT %.1f%%" \
    $cells $flops $buffers $area [expr {100.0 * $slvt / $cells}]]
puts [format "core %.1f x %.1f um" [um [$core dx]] [um [$core dy]]]

# SLACK
puts [format "setup WNS %.1f ps, TNS %.1f ns, failing endpoints %d" [worst_slack -max] \
    [expr {[total_negative_slack -max] / 1000.0}] [sta::endpoint_violation_count max]]
puts [format "hold WNS %.1f ps (ideal clocks)" [worst_slack -min]]
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# WALK-TABLE DENSITY
# Cell area over free area in 10 um bins across the walk table's cells; the densest bin and the mean.
set bin [ord::microns_to_dbu 10.0]
set low_x 1e12
set low_y 1e12
set high_x 0
set high_y 0
foreach inst [$block getInsts] {
    if {![string match u_walk_table.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
}
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
    set key "[expr {($x - $low_x) / $bin}],[expr {($y - $low_y) / $bin}]"
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
}
set peak 0.0
set total 0.0
dict for {key value} $used {
    set share [expr {double($value) / ($bin * $bin)}]
    set peak [expr {max($peak, $share)}]
    set total [expr {$total + $value}]
}
puts [format "walk table spans %.0f..%.0f x %.0f..%.0f um: mean density %.0f%%, densest 10 um bin %.0f%%" \
    [um $low_x] [um $high_x] [um $low_y] [um $high_y] \
    [expr {100.0 * $total / (($high_x - $low_x) * ($high_y - $low_y))}] [expr {100 * $peak}]]
