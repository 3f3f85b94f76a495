# Cells of ODB by kind, from their masters and the names that the flow gives its own cells.
read_db $::env(ODB)

set kinds {macros taps fill tie clock_gates flip_flops clock_tree hold_buffers other_buffers inverters logic}
set count [dict create]
foreach kind $kinds {
    dict set count $kind 0
}

foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $master]} {
        set kind taps
    } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
        set kind fill
    } elseif {[string match TIE* $master]} {
        set kind tie
    } elseif {[string match ICG* $master]} {
        set kind clock_gates
    } elseif {[regexp {^(S?DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        set kind flip_flops
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|cts_|clk_)} $name]} {
        set kind clock_tree
    } elseif {[string match hold* $name]} {
        set kind hold_buffers
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set kind other_buffers
    } elseif {[string match INV* $master]} {
        set kind inverters
    } else {
        set kind logic
    }
    dict incr count $kind
}

set total 0
foreach kind $kinds {
    puts [format "%-14s %7d" $kind [dict get $count $kind]]
    incr total [dict get $count $kind]
}
puts [format "%-14s %7d" total $total]
