# DETAILED ROUTE OF AN ECO ROUND
# The router can stop with DRT-1231 on a pin without an access point, on a net that the round did not
# touch. The nets named in those messages lose their wires too, and the route is run once more.
#
# The database keeps the global route's guides of every net. The router routes every net that has
# guides, so a net that kept its wires was routed a second time over them: the fifth pass's round
# reached 1.48 million violations and 45 GB a third of the way into its first pass. Nets that keep
# their wires lose their guides first, so only the changed nets are routed.
proc clear_kept_guides {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $net clearGuides
        incr cleared
    }
    puts "eco: $cleared nets keep their wires and lose their guides"
}

proc eco_detailed_route {drc_report log_file} {
    set block [ord::get_db_block]
    set route_args [list -output_drc $drc_report -droute_end_iter 20 -verbose 1]

    # The repair's new cells have no supply connection until global_connect: on the fifth pass's
    # round, 571 cells (1,142 supply pins) went into the router unconnected.
    global_connect
    clear_kept_guides
    if {![catch {detailed_route {*}$route_args} message]} {
        return
    }
    puts "eco: detailed_route stopped: $message"
    set log [open $log_file]
    set lines [split [read $log] "\n"]
    close $log
    set again 0
    global_route -start_incremental
    foreach line $lines {
        if {![string match "*DRT-1231*" $line]} continue
        foreach token [regexp -all -inline {[^\s(),:]+} $line] {
            set net NULL
            if {[regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm $pin_name]
                    if {$iterm ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
            }
            if {$net eq "NULL"} {
                set net [$block findNet $token]
            }
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr again
                puts "eco: [$net getName] loses its wires (DRT-1231)"
            }
        }
    }
    if {!$again} {
        error "eco: detailed_route stopped, and no DRT-1231 net was found to route again"
    }
    global_route -end_incremental
    clear_kept_guides
    detailed_route {*}$route_args
}
