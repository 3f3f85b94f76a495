# DETAILED ROUTE OF AN ECO ROUND
# Used by both ECO rounds (flow/eco.tcl, flow/revb_eco.tcl) and their later steps (flow/eco_step.tcl).
#
# The router routes again whatever it finds in a region, kept wires too: its first pass rips up
# every net in each region that it visits. With the kept nets' guides in place, the fifth pass's round
# routed every net a second time and reached 1.48 million violations and 45 GB a third of the way into
# that pass; with their guides cleared it took the same nets without guides and grew to 32 GB by a
# fifth of the pass. So every net that keeps its wires is held: its wire is detached from the net, its
# shapes become special wires of the net (or obstructions of the block, below), and the net is marked
# special, which the router never routes. After the route they go, and each held net gets its own wire
# object back, unchanged. Only nets without wires and with guides, that is the nets that the round changed, are
# routed.

# Shapes of a net's wire, as {layer-or-via x1 y1 x2 y2 via-x via-y is-via}
proc eco_wire_shapes {wire} {
    set shapes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    [$point getX] [$point getY] 1]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] 0 0 0]
            }
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $itr
    return [concat $shapes [eco_wire_patches $wire]]
}

# The router's patches (RECT records: a rectangle given by four offsets from the wire's last point)
# are no part of any path, so the path iterator above never yields them. The decoder gives each
# patch's point and layer; Tcl cannot read its offsets from the decoder, so they are read from the
# wire's raw records, in the same order: opcode 14 with the first offset, then three operands
# (opcode 11). Held without them, the kept nets showed the router no patch, and new wires were
# routed against them: sign-off found a short, end-of-line and corner-spacing markers beside
# patches on revision A's final database of 207a187.
proc eco_wire_patches {wire} {
    set bases {}
    set decoder [odb::new_dbWireDecoder]
    odb::dbWireDecoder_begin $decoder $wire
    while 1 {
        set op [odb::dbWireDecoder_next $decoder]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_RECT} {
            lappend bases [list [odb::dbWireDecoder_getLayer $decoder] {*}[odb::dbWireDecoder_getPoint $decoder]]
        }
    }
    odb::delete_dbWireDecoder $decoder
    if {![llength $bases]} {
        return {}
    }
    set offsets {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) != 14} continue
        set rect [list [$wire getData $i]]
        for {set k 1} {$k <= 3} {incr k} {
            if {([$wire getOpcode [expr {$i + $k}]] & 0x1F) != 11} {
                error "eco: [[$wire getNet] getName]: a RECT record at $i lacks its operands"
            }
            lappend rect [$wire getData [expr {$i + $k}]]
        }
        lappend offsets $rect
        incr i 3
    }
    if {[llength $offsets] != [llength $bases]} {
        error "eco: [[$wire getNet] getName]: [llength $bases] RECT records decoded, [llength $offsets] read"
    }
    set patches {}
    foreach base $bases rect $offsets {
        lassign $base layer x y
        lassign $rect dx1 dy1 dx2 dy2
        lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
            [expr {$y + $dy2}] 0 0 0]
    }
    return $patches
}

# UNWIRING A NET
# The net loses its wires, and one of its pins is disconnected and connected again, which marks it for
# the incremental global route, so that it gets fresh guides at global_route -end_incremental. A net
# whose wires are only destroyed keeps whatever guides it had. Held nets get their guides back when
# they are released (below); while hold_kept_nets cleared them for good, revision A's final database
# had none on its held nets, and revision B's first round gave guides to only 106 of its 954 unwired
# nets.
proc eco_unwire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}

# NETS OVER CHANGED CELLS
# A new or moved cell can sit under a kept wire on M1 or M2 that the original route laid over an
# empty site, where the cell's pins need their access vias. Held, such a wire could not give way, so
# every net with a shape on M1, V1 or M2 over a changed cell (its outline grown by one M2 pitch) loses
# its wires too. Clock nets keep theirs whatever lies under them: an ECO round does not reroute the
# tree (the fifth pass's first held round unwired 79 leaf clock nets here, and make check-eco-clock
# failed on them). Call inside global_route -start_incremental and -end_incremental, so that those
# nets get guides. Returns the number of nets unwired.
proc unwire_over_cells {insts} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set layers [list [$tech findLayer M1] [$tech findLayer V1] [$tech findLayer M2]]
    set margin [[$tech findLayer M2] getPitch]
    set bucket [ord::microns_to_dbu 2.0]
    set boxes [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
            for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
                dict lappend boxes "$bx,$by" [list $x1 $y1 $x2 $y2]
            }
        }
    }
    set unwired 0
    set clock_hits 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set hit 0
        foreach shape [eco_wire_shapes $wire] {
            lassign $shape object x1 y1 x2 y2 vx vy is_via
            if {$is_via} {
                set bottom [$object getBottomLayer]
                if {[lsearch -exact $layers $bottom] < 0} continue
            } elseif {[lsearch -exact $layers $object] < 0} {
                continue
            }
            for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket && !$hit} {incr bx} {
                for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket && !$hit} {incr by} {
                    if {![dict exists $boxes "$bx,$by"]} continue
                    foreach box [dict get $boxes "$bx,$by"] {
                        lassign $box cx1 cy1 cx2 cy2
                        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} break
        }
        if {$hit && [$net getSigType] eq "CLOCK"} {
            incr clock_hits
        } elseif {$hit} {
            eco_unwire $net
            incr unwired
        }
    }
    puts "eco: $unwired more nets lose their wires, having M1, V1 or M2 shapes over the [llength $insts] changed cells"
    puts "eco: $clock_hits clock nets with such shapes keep their wires"
    return $unwired
}

# HOLDING THE KEPT NETS
# A held net's guides are taken off while it is held and put back when it is released, so that a net
# that the retry below unwires still has the guides of the route that laid its wires. Without them,
# the fifth pass's round of a82ebfc left 11 of the 22 nets of its retry without guides; the whole
# design was then routed globally again, and the router stopped on guides of that global route that
# did not reach their pins (DRT-0218, macro outputs among them).
proc eco_net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}

proc eco_restore_guides {net guides} {
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        if {$jumper} {
            $created setIsJumper 1
        }
        if {$to_term} {
            $created setIsConnectedToTerm 1
        }
    }
}

# With ECO_HOLD_OBSTRUCTIONS=1, a held net's shapes near a net to be routed are given to the router as
# obstructions of the block on their layers (each via as its boxes on its three layers); its other
# shapes stay special wires of the net, and the net, with no wire of its own, is marked special so
# that the router leaves it alone.
# Held as special wires only (up to b08ec41) they hid the corner-spacing rule from the router: in the
# window of the measurement below (THE ROUTER'S CHECK), with every other net held, the checker found
# no marker as special wires of type ROUTED, FIXED or COVER, and 17 (13 of them corner spacing) with
# the same shapes as obstructions. But the router cannot carry that many obstructions: held as
# obstructions only (3,978,528 of them for 96,337 nets) the route of d442569 passed the machine's
# 47 GB in its first pass on eight threads and was stopped by the kernel, and with only the near
# shapes as obstructions (3,054,465, and 459,797 special-wire shapes) the route of 801a7e1 did the
# same on six. So obstructions are used only with ECO_HOLD_OBSTRUCTIONS=1, and by default every held
# shape is a special wire, which the router can carry but whose corners it does not check. A shape is
# near when it comes within 40 nm (twice the corner spacing) of a global-route cell of its layer that
# a net to be routed has a guide in; the routed net's wires stay inside its guides.
proc eco_via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# The global-route cells, by layer, in which the nets to be routed (no wire, guides) have guides
proc eco_routed_cells {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set ::eco_step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set ::eco_step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set cells [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            set gx2 [expr {([$box xMax] - 1) / $::eco_step_x}]
            set gy2 [expr {([$box yMax] - 1) / $::eco_step_y}]
            for {set gx [expr {[$box xMin] / $::eco_step_x}]} {$gx <= $gx2} {incr gx} {
                for {set gy [expr {[$box yMin] / $::eco_step_y}]} {$gy <= $gy2} {incr gy} {
                    dict set cells "$layer $gx $gy" 1
                }
            }
        }
    }
    return $cells
}

proc eco_near {cells layer x1 y1 x2 y2} {
    set name [$layer getName]
    set gx1 [expr {max(0, $x1 - 40) / $::eco_step_x}]
    set gx2 [expr {($x2 + 40) / $::eco_step_x}]
    set gy1 [expr {max(0, $y1 - 40) / $::eco_step_y}]
    set gy2 [expr {($y2 + 40) / $::eco_step_y}]
    for {set gx $gx1} {$gx <= $gx2} {incr gx} {
        for {set gy $gy1} {$gy <= $gy2} {incr gy} {
            if {[dict exists $cells "$name $gx $gy"]} {
                return 1
            }
        }
    }
    return 0
}

proc hold_kept_nets {} {
    set block [ord::get_db_block]
    set obstruct [expr {[info exists ::env(ECO_HOLD_OBSTRUCTIONS)] && $::env(ECO_HOLD_OBSTRUCTIONS)}]
    set cells [expr {$obstruct ? [eco_routed_cells] : [dict create]}]
    set held {}
    set obstructions {}
    set special 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire NULL
        foreach shape [eco_wire_shapes $wire] {
            lassign $shape object x1 y1 x2 y2 vx vy is_via
            if {$is_via} {
                set boxes [eco_via_boxes $object $vx $vy]
            } else {
                set boxes [list [list $object $x1 $y1 $x2 $y2]]
            }
            set near 0
            foreach box $boxes {
                lassign $box layer bx1 by1 bx2 by2
                if {$obstruct && [$layer getType] eq "ROUTING" && [eco_near $cells $layer $bx1 $by1 $bx2 $by2]} {
                    set near 1
                    break
                }
            }
            if {$near} {
                foreach box $boxes {
                    lassign $box layer bx1 by1 bx2 by2
                    lappend obstructions [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
                }
                continue
            }
            if {$swire eq "NULL"} {
                set swire [odb::dbSWire_create $net ROUTED]
            }
            if {$is_via} {
                odb::dbSBox_create $swire $object $vx $vy NONE
            } else {
                odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
            }
            incr special
        }
        set guides [eco_net_guides $net]
        $net clearGuides
        odb::dbWire_detach $wire
        $net setSpecial
        lappend held $net $wire $guides
    }
    puts "eco: [expr {[llength $held] / 3}] nets keep their wires, held as special nets: [llength $obstructions] obstructions near the [dict size $cells] layer cells of the nets to route, $special shapes as special wires"
    return [list $held $obstructions]
}

proc release_kept_nets {hold} {
    lassign $hold held obstructions
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set guides 0
    foreach {net wire net_guides} $held {
        $net destroySWires
        $net clearSpecial
        odb::dbWire_attach $wire $net
        eco_restore_guides $net $net_guides
        incr guides [llength $net_guides]
    }
    puts "eco: [expr {[llength $held] / 3}] held nets released with their own wires and $guides guides"
}

# The database keeps the access points that the first route chose for every pin. A route from it
# with nets held special crashed as the router wrote its access points back (Signal 11 in
# dbITerm::setAccessPoint, runs/eco_incremental_trial.rst), where one from a DEF, which has none, is
# the documented way; so they are cleared first and the router computes every pin's access afresh.
proc clear_access_points {} {
    set count 0
    foreach ap [[ord::get_db_block] getAccessPoints] {
        odb::dbAccessPoint_destroy $ap
        incr count
    }
    puts "eco: $count access points of the earlier route cleared"
}

# GUIDES FOR EVERY UNWIRED NET
# The incremental global route gives guides to the nets that it finds changed; on revision B's second
# round 315 unwired nets still had none (the held nets of revision A's round lost theirs). Where any
# net with two or more pins has neither wires nor guides, the whole design is routed globally again,
# which gives every net guides; nets that keep their wires are held during the detailed route, so
# their guides are not used.
proc eco_unguided_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

proc eco_guide_unwired {} {
    set missing [eco_unguided_nets]
    if {!$missing} {
        return
    }
    puts "eco: $missing unwired nets have no guides; the whole design is routed globally again"
    source $::env(FASTROUTE_TCL)
    global_route
    puts "eco: [eco_unguided_nets] unwired nets without guides after it"
}

# Nets to route: those with guides. A net with two or more pins, no wire and no guides would be
# left unrouted, so the round stops before the route rather than after it.
proc eco_routed_nets {} {
    set count 0
    set lost 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getGuides]] > 0} {
            incr count
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr lost
            if {$lost <= 5} {
                puts "eco: [$net getName] has neither wires nor guides"
            }
        }
    }
    if {$lost} {
        error "eco: $lost nets have neither wires nor guides"
    }
    return $count
}

# VIOLATIONS LEFT BY THE HELD ROUTE
# A held net is a fixed shape to the router, so a violation between it and a routed net can stay:
# with the patches held, the fifth pass's round stayed at 38 violations (M2 shorts, end-of-line and
# spacing) from its eighth pass on, and the round of 024ecda ended its first held route with 47. Up to
# b115ed2 the nets named in the router's own report were routed again; the router's check of the
# released route (flow/eco_step.tcl, with the procedures below) finds those violations and the ones that the held
# route cannot see, so it alone decides what is routed again.

# The retry's nets get guides from their own wires, not from a global route: each shape of the wire
# (each via on both its layers) covers its global-route cells and one more on every side. The route
# that laid those wires reached every pin, so these guides are connected and cover the pins. Guides
# from an incremental global route were not: the round of 024ecda stopped on seven of its 22 retry
# nets with DRT-0218 ("guide is not connected to design", SRAM outputs among the pins).
proc eco_wire_guides {net} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set die [$block getDieArea]
    set guides [dict create]
    foreach shape [eco_wire_shapes [$net getWire]] {
        lassign $shape object x1 y1 x2 y2 vx vy is_via
        if {$is_via} {
            set layers [list [$object getBottomLayer] [$object getTopLayer]]
            set x1 $vx
            set x2 $vx
            set y1 $vy
            set y2 $vy
        } else {
            set layers [list $object]
        }
        set gx1 [expr {max([$die xMin], (int(floor(double($x1) / $step_x)) - 1) * $step_x)}]
        set gy1 [expr {max([$die yMin], (int(floor(double($y1) / $step_y)) - 1) * $step_y)}]
        set gx2 [expr {min([$die xMax], (int(floor(double($x2) / $step_x)) + 2) * $step_x)}]
        set gy2 [expr {min([$die yMax], (int(floor(double($y2) / $step_y)) + 2) * $step_y)}]
        foreach layer $layers {
            dict set guides "[$layer getName] $gx1 $gy1 $gx2 $gy2" [list $layer $gx1 $gy1 $gx2 $gy2]
        }
    }
    return [dict values $guides]
}

proc eco_set_guides {net guides} {
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer x1 y1 x2 y2
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
}

proc eco_route_args {drc_report} {
    return [list -output_drc $drc_report -droute_end_iter 20 -verbose 1]
}

# The held routes run on six threads, for memory: the special-wire routes peaked at 41.1 and 42.5 GB
# on eight, of the machine's 47 GB.
# Where revision A's round routes every signal net (ECO_ROUTE_SIGNALS=1, flow/eco.tcl), only the clock
# nets are held, and the route runs on NUM_CORES threads, as the base variant's route did (35.0 GB on
# eight).
proc eco_held_route {route_args} {
    if {[info exists ::eco_route_signals] && $::eco_route_signals} {
        set_thread_count $::env(NUM_CORES)
    } else {
        set_thread_count 6
    }
    set failed [catch {detailed_route {*}$route_args} message]
    set_thread_count $::env(NUM_CORES)
    return [list $failed $message]
}

# THE HELD ROUTE
# The router reads the design once in a session, at its first command, and works on that copy in
# every later command of the session: a route after a check saw the nets as the check had read them,
# and a retry after a route saw the first route's nets (in the round of 024ecda, the retry's seven
# nets without connected guides). So a session runs at most one router command, and a round is a
# chain of sessions (flow/eco_step.tcl, the Makefile's eco_route_loop): this route, then in turn the
# router's check and a route of the nets in its markers. A route that stops ends the round: up to
# b08ec41, a route that stopped on DRT-1231 was run once more in the same session, on the stale copy.
proc eco_detailed_route {drc_report out} {
    set route_args [eco_route_args $drc_report]
    # The repair's new cells have no supply connection until global_connect: on the fifth pass's
    # round, 571 cells (1,142 supply pins) went into the router unconnected.
    global_connect
    eco_guide_unwired
    clear_access_points
    set held [hold_kept_nets]
    puts "eco: [eco_routed_nets] nets to route"
    lassign [eco_held_route $route_args] failed message
    release_kept_nets $held
    if {$failed} {
        error $message
    }
    orfs_write_db $::env(RESULTS_DIR)/$out.odb
}

# THE ROUTER'S CHECK OF THE RELEASED ROUTE
# While a net is held as special wires, the router's checker does not see most corner-spacing
# violations between it and a routed net. Measured on revision A's final database of b115ed2, in one
# 20 x 20 um window: the checker (drt::check_drc) finds 20 corner-spacing markers with every net a
# signal net, among them all 16 of sign-off's routing markers there; with four of their nets held as
# special wires, the corner-spacing markers of those four fall from 11 to two, and with every other
# net held and those four free, the checker finds no marker at all there. So the held route ended
# with no violation in the router's report, and sign-off found 956 corner-spacing markers (276 on M2,
# 670 on M3).
# After each held route the nets are released and the checker runs on the block, all nets signal nets,
# in windows of about 86 x 54 um (the whole block at once took more than the machine's 47 GB; a
# 64 x 40 um window took 14 GB and about 30 s). A marker is written as {type nets box}.
proc eco_check_windows {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    set nx [expr {int(ceil(double($width) / (86 * $dbu)))}]
    set ny [expr {int(ceil(double($height) / (54 * $dbu)))}]
    set windows {}
    for {set i 0} {$i < $nx} {incr i} {
        for {set j 0} {$j < $ny} {incr j} {
            lappend windows [list [expr {[$die xMin] + $i * $width / $nx}] [expr {[$die yMin] + $j * $height / $ny}] \
                [expr {[$die xMin] + ($i + 1) * $width / $nx}] [expr {[$die yMin] + ($j + 1) * $height / $ny}]]
        }
    }
    return $windows
}

proc eco_check_markers {report} {
    set block [ord::get_db_block]
    set checked [eco_check_windows]
    set markers [dict create]
    puts "eco: the router's check runs in [llength $checked] windows"
    # The checker reads every net's guides again for each window (959,182 on revision A's final
    # database), which took most of its time; it needs none, so they are taken off for the check.
    set saved {}
    foreach net [$block getNets] {
        set guides [eco_net_guides $net]
        if {[llength $guides]} {
            lappend saved $net $guides
            $net clearGuides
        }
    }
    set window_report $report.window
    foreach window $checked {
        file delete $window_report
        drt::check_drc -output_file $window_report -box $window
        if {![file exists $window_report]} {
            error "eco: the router's check wrote no report for the window $window"
        }
        set file [open $window_report]
        set lines [split [string trimright [read $file] "\n"] "\n"]
        close $file
        if {[llength $lines] % 3} {
            error "eco: the router's check wrote [llength $lines] lines, not three a marker"
        }
        foreach {type_line srcs_line box_line} $lines {
            if {![regexp {^violation type: (.+)$} $type_line -> type]
                || ![regexp {^\s*srcs:(.*)$} $srcs_line -> srcs]
                || ![regexp {^\s*bbox = (.+)$} $box_line -> box]} {
                error "eco: unparsed marker in the router's check:\n$type_line\n$srcs_line\n$box_line"
            }
            set nets [lsort -unique [lmap src [regexp -all -inline {net:\S+} $srcs] {string range $src 4 end}]]
            dict set markers [list [string trim $type] $nets [string trim $box]] 1
        }
    }
    file delete $window_report
    foreach {net guides} $saved {
        eco_restore_guides $net $guides
    }
    set markers [dict keys $markers]
    set file [open $report w]
    foreach marker $markers {
        puts $file $marker
    }
    close $file
    return $markers
}

proc eco_read_markers {report} {
    set file [open $report]
    set markers [split [string trimright [read $file] "\n"] "\n"]
    close $file
    return $markers
}

# Markers of the router's check that the round's input did not have are the round's. The markers of
# the input (eco_check_markers on the round's input database) are the route's that the round started
# from, which sign-off passed; they are left as they are.
proc eco_new_markers {markers input_report} {
    set input [dict create]
    foreach marker [eco_read_markers $input_report] {
        dict set input $marker 1
    }
    set new {}
    set types [dict create]
    foreach marker $markers {
        if {[dict exists $input $marker]} continue
        lappend new $marker
        dict incr types [lindex $marker 0]
    }
    puts "eco: [llength $markers] markers, [llength $new] of them not in the round's input ([dict size $input] markers): $types"
    return $new
}

# Every signal net of the round's markers loses its wires, gets guides from its own wires, and the held
# route runs again. A net held in one route can be routed in the next, so both nets of a marker are
# routed unless one is a clock net, which keeps its wires.
proc eco_reroute_markers {new drc_report out} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach marker $new {
        foreach name [lindex $marker 1] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                puts "eco: the router's check names $name, which is no net of the database"
                continue
            }
            if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
            dict set nets $name $net
        }
    }
    puts "eco: [dict size $nets] nets of the round's markers lose their wires"
    if {![dict size $nets]} {
        error "eco: the round's markers name no signal net that could be routed again"
    }
    set guides 0
    dict for {name net} $nets {
        set net_guides [eco_wire_guides $net]
        eco_unwire $net
        eco_set_guides $net $net_guides
        incr guides [llength $net_guides]
    }
    puts "eco: $guides guides from the nets' own wires"
    set route_args [eco_route_args $drc_report]
    clear_access_points
    set held [hold_kept_nets]
    puts "eco: [eco_routed_nets] nets to route"
    lassign [eco_held_route $route_args] failed message
    release_kept_nets $held
    if {$failed} {
        error $message
    }
    orfs_write_db $::env(RESULTS_DIR)/$out.odb
}
