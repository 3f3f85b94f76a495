# ONE STEP OF AN ECO ROUND'S ROUTE, IN A SESSION OF ITS OWN
# The router reads the design once in a session, at its first command (flow/eco_route.tcl, THE HELD
# ROUTE), so the round's route is a chain of sessions, each with one router command, run by the
# Makefile's eco_route_loop:
#   ECO_STEP=check    the router's check of ECO_STEP_IN, all nets signal nets, written to ECO_MARKERS;
#                     with ECO_INPUT_MARKERS, the markers that the round's input did not have go to
#                     ECO_MARKERS.new (empty when there are none), corner spacing aside, which goes to
#                     ECO_MARKERS.corner. ECO_REMOVE_FILLERS=1 takes the fill
#                     off first, as the round does before it routes.
#   ECO_STEP=reroute  every signal net of the markers in ECO_MARKERS.new loses its wires and is routed
#                     again, held as in the first route, from guides of its own wires; writes ECO_STEP_OUT.
#   ECO_STEP=finish   fill and supplies on a routed ECO_STEP_IN; writes ECO_STEP_OUT.
# ECO_STEP_SDC names the SDC (without .sdc) that the session loads with the database.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_STEP ECO_STEP_IN ECO_STEP_SDC} {
    if {![info exists ::env($name)]} {
        error "eco: $name is not set"
    }
}
load_design $::env(ECO_STEP_IN).odb $::env(ECO_STEP_SDC).sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/eco_route.tcl
puts "eco: step $::env(ECO_STEP) on $::env(ECO_STEP_IN)"

proc eco_step_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: step $::env(ECO_STEP) needs $name"
    }
    return $::env($name)
}

switch -- $::env(ECO_STEP) {
    check {
        if {[info exists ::env(ECO_REMOVE_FILLERS)] && $::env(ECO_REMOVE_FILLERS)} {
            remove_fillers
        }
        set report [eco_step_env ECO_MARKERS]
        set markers [eco_check_markers $report]
        puts "eco: the router's check finds [llength $markers] markers"
        if {[info exists ::env(ECO_INPUT_MARKERS)]} {
            set new [eco_new_markers $markers $::env(ECO_INPUT_MARKERS)]
            # Corner spacing against held nets is a rule that the held route cannot see: on revision
            # A's first route, routing the nets of 954 such markers again left 950 (runs/route_fifth.rst).
            # Those markers are reported in ECO_MARKERS.corner and left; the others are routed again.
            set routed {}
            set corner {}
            foreach marker $new {
                if {[lindex $marker 0] eq "Corner Spacing"} {
                    lappend corner $marker
                } else {
                    lappend routed $marker
                }
            }
            puts "eco: [llength $corner] new corner-spacing markers are left, which the held route cannot see; [llength $routed] other new markers"
            foreach {suffix list} [list new $routed corner $corner] {
                set file [open $report.$suffix w]
                foreach marker $list {
                    puts $file $marker
                }
                close $file
            }
        }
    }
    reroute {
        set new [eco_read_markers [eco_step_env ECO_MARKERS].new]
        if {![llength $new]} {
            error "eco: [eco_step_env ECO_MARKERS].new lists no marker to route"
        }
        set_propagated_clock [all_clocks]
        eco_reroute_markers $new [eco_step_env ECO_MARKERS].route.rpt [eco_step_env ECO_STEP_OUT]
    }
    finish {
        if {![design_is_routed]} {
            error "eco: the design has unrouted nets"
        }
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
        orfs_write_db $::env(RESULTS_DIR)/[eco_step_env ECO_STEP_OUT].odb
    }
    default {
        error "eco: unknown ECO_STEP $::env(ECO_STEP)"
    }
}
