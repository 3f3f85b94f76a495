# REVISION B: A ROUTE OF THE MARKERS' NETS WITH OBSTRUCTIONS AROUND THE MARKERS
# One session, as the reroute step of flow/eco_step.tcl: every signal net of the markers in
# ECO_MARKERS.new loses its wires and is routed again, held as in the first route, from guides of its
# own wires; writes ECO_STEP_OUT. The held nets' shapes are given to the router as obstructions only in
# the global-route cells of each marker's layer within one cell of the marker's box, so that the router
# sees corner spacing there, which it cannot see against held special wires.
# With the obstructions in every cell in which the nets to route had guides (flow/eco_route.tcl,
# ECO_HOLD_OBSTRUCTIONS), the sixth pass's first such route (420 nets of 292 markers, 255 of them corner
# spacing) had 1,498,286 obstructions and grew to 37.6 GB before the kernel stopped it.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_STEP_IN ECO_STEP_SDC ECO_MARKERS ECO_STEP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "revb_step: $name is not set"
    }
}
load_design $::env(ECO_STEP_IN).odb $::env(ECO_STEP_SDC).sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/eco_route.tcl
set markers [eco_read_markers $::env(ECO_MARKERS).new]
if {![llength $markers]} {
    error "revb_step: $::env(ECO_MARKERS).new lists no marker to route"
}

# the marker cells: {layer gx gy} of each marker's layer, within one global-route cell of its box
proc eco_routed_cells {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set ::eco_step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set ::eco_step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set cells [dict create]
    foreach marker $::markers {
        if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [lindex $marker 2] \
                -> x1 y1 x2 y2 layer]} {
            error "revb_step: unread marker $marker"
        }
        set gx1 [expr {max(0, [ord::microns_to_dbu $x1] / $::eco_step_x - 1)}]
        set gx2 [expr {[ord::microns_to_dbu $x2] / $::eco_step_x + 1}]
        set gy1 [expr {max(0, [ord::microns_to_dbu $y1] / $::eco_step_y - 1)}]
        set gy2 [expr {[ord::microns_to_dbu $y2] / $::eco_step_y + 1}]
        for {set gx $gx1} {$gx <= $gx2} {incr gx} {
            for {set gy $gy1} {$gy <= $gy2} {incr gy} {
                dict set cells "$layer $gx $gy" 1
            }
        }
    }
    return $cells
}
set ::env(ECO_HOLD_OBSTRUCTIONS) 1
set_propagated_clock [all_clocks]
puts "revb_step: [llength $markers] markers to route again, obstructions around them"
eco_reroute_markers $markers $::env(ECO_MARKERS).route.rpt $::env(ECO_STEP_OUT)
