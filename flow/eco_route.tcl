# DETAILED ROUTE OF AN ECO ROUND
# The router can stop with DRT-1231 on a pin without an access point, on a net that the round did not
# touch. The nets named in those messages lose their wires too, and the route is run once more.
proc eco_detailed_route {drc_report log_file} {
    set block [ord::get_db_block]
    set route_args [list -output_drc $drc_report -droute_end_iter 20 -verbose 1]
    if {![catch {detailed_route {*}$route_args} message]} {
        return
    }
    puts "eco: detailed_route stopped: $message"
    set log [open $log_file]
    set lines [split [read $log] "\n"]
    close $log
    set again 0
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
    detailed_route {*}$route_args
}
