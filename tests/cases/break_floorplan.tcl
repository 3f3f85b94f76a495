# Writes a copy of the placed database with one fault of each kind that scripts/check_floorplan.tcl
# and scripts/check_place.tcl must report (make check-cases).
read_db build/ptw/results/asap7/ptw/base/3_place.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# a line-buffer macro moved into the revision-B band, over placed cells
set macro [$block findInst u_line_buffer.u_data_hi.u_macro]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$core xMax] - [[$macro getMaster] getWidth] - 2000}] \
    [expr {[$core yMax] - [[$macro getMaster] getHeight]}]
$macro setPlacementStatus FIRM

# a predictor macro turned upside down
set macro [$block findInst u_predictor0.u_history.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM

# a core port pin moved to the north edge
set pin [lindex [[$block findBTerm core0_req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm core0_req_valid]]
odb::dbBox_create $pin $layer $x [expr {$top - 100}] [expr {$x + 24}] $top
$pin setPlacementStatus FIRM

# a scan chain cut in the middle
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
[[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect

# a macro supply pin left open
[[$block findInst u_stage1_cache.u_way0.u_macro] findITerm VDD] disconnect

# a stacked walk-cache way lifted one more M4 pitch off the way below
set macro [$block findInst u_stage2_cache.u_way1.u_macro]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation $x [expr {$y + 48}]
$macro setPlacementStatus FIRM

# the hold room of one walk-cache macro removed
set macro [$block findInst u_stage2_cache.u_way0.u_macro]
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMin] == [[$macro getBBox] yMin] && [$area xMax] <= [[$macro getBBox] xMin]} {
        odb::dbBlockage_destroy $blockage
    }
}

file mkdir build/cases
write_db build/cases/broken_floorplan.odb
