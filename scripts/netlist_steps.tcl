# The caller sets name, the word that starts its summary line.
proc fail {text} {
    global name
    puts "FAIL $text"
    puts "$name: FAIL"
    exit 1
}

# Runs a tool with its output in a log; a non-zero exit, a time-out or a missing tool fails the check.
proc run {log seconds args} {
    set start [clock seconds]
    if {[catch {exec timeout $seconds {*}$args >& $log} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code eq "124"} {
            fail "[lindex $args 0] timed out after $seconds s (log $log)"
        }
        puts "INFO [lindex $args 0] exited with $code (log $log)"
        return 0
    }
    puts "INFO [lindex $args 0] took [expr {[clock seconds] - $start}] s"
    return 1
}

# the kit's tools and the project's models, from the project's root
proc require {tools} {
    foreach tool $tools {
        if {[auto_execok $tool] eq ""} {
            fail "setup: $tool is not installed"
        }
    }
    if {![llength [glob -nocomplain sim/cells/*.sv]] || ![llength [glob -nocomplain sim/macros/*.sv]]} {
        fail "setup: run from the project's root (no sim models)"
    }
}

# NETLIST
proc write_netlist {odb out} {
    global env
    if {![file readable $odb]} {
        fail "setup: no database $odb"
    }
    set env(ODB) $odb
    set env(OUT) $out
    if {![run $out/write_netlist.log 600 openroad -no_splash -threads 2 -exit scripts/write_netlist.tcl]} {
        fail "netlist: write_netlist.tcl failed (log $out/write_netlist.log)"
    }
}

# CELL MODELS
# Each cell's function comes from the kit's typical Liberty; the clock gate, which Yosys leaves out,
# and the macros have models of our own.
proc cell_models {out} {
    global env
    set platform [expr {[info exists env(FLOW_HOME)] ? "$env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
    set libraries {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {LVT RVT SLVT} {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
            if {[llength $found] != 1} {
                fail "setup: [llength $found] Liberty files for $group $vt in $platform/lib/NLDM"
            }
            lappend libraries [lindex $found 0]
        }
    }
    set script [open $out/cells.ys w]
    foreach library $libraries {
        puts $script "read_liberty -ignore_miss_func $library"
    }
    puts $script "write_verilog -noattr $out/cells.v"
    close $script
    if {![run $out/cells.log 600 yosys -q -s $out/cells.ys]} {
        fail "models: yosys could not read the Liberty files (log $out/cells.log)"
    }
    return [concat $out/cells.v [glob sim/cells/*.sv] [glob sim/macros/*.sv]]
}
