# VIEW is sdc, liberty or lef. Liberty is written with one corner loaded, since with several the fast
# view takes the slow clock-to-output.
proc need_file {path} {
    if {![file isfile $path]} {
        puts "views: missing file $path"
        exit 1
    }
}

foreach name {VIEW ODB SPEF SDC LIBS OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: $name is not set"
        exit 1
    }
}
need_file $::env(ODB)
need_file $::env(SPEF)
need_file $::env(SDC)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) {
    need_file $lib
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

switch $::env(VIEW) {
    sdc {
        # The functional SDC as the layout sees it, clocks propagated and budgets on reference pins
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $::env(OUT)
    }
    liberty {
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]

        # The model carries the tree's insertion in its arcs, so no source latency on top. A generated
        # clock keeps its own, which is the path to its gate.
        foreach clock [all_clocks] {
            if {![get_property $clock is_generated]} {
                set_clock_latency -source 0 $clock
            }
        }
        write_timing_model -library_name ptw_$::env(CORNER) $::env(OUT)
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $::env(OUT)
    }
    default {
        puts "views: unknown view $::env(VIEW)"
        exit 1
    }
}
need_file $::env(OUT)
