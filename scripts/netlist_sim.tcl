#!/usr/bin/env tclsh
set checks {
    scan {bench scripts/scan_shift_tb.sv top scan_shift_tb chains 1}
    x    {bench scripts/x_check_tb.sv    top x_check_tb    chains 0}
}
set check [lindex $argv 0]
set name check_$check
source [file join [file dirname [info script]] netlist_steps.tcl]
if {[llength $argv] != 1 || ![dict exists $checks $check]} {
    fail "setup: give one of [dict keys $checks]"
}
set bench [dict get $checks $check bench]
set top [dict get $checks $check top]

require {openroad yosys iverilog vvp timeout}
if {![info exists env(ODB)]} {
    fail "setup: ODB is not given"
}
set out [expr {[info exists env(OUT)] ? $env(OUT) : "build/checks/$check"}]
file delete -force $out
file mkdir $out
puts "INFO database $env(ODB)"
write_netlist $env(ODB) $out

# CHAINS
if {[dict get $checks $check chains]} {
    set ok [run $out/scan_chains.log 900 openroad -no_splash -threads 2 -exit scripts/scan_chains.tcl]
    set log [open $out/scan_chains.log]
    foreach line [split [read $log] \n] {
        if {[regexp {^(INFO|FAIL) } $line]} {
            puts $line
        }
    }
    close $log
    if {!$ok} {
        fail "trace: scan_chains.tcl found a broken chain (log $out/scan_chains.log)"
    }
}

# SIMULATION
set models [cell_models $out]
if {![run $out/compile.log 900 iverilog -g2012 -o $out/sim.vvp -I $out -s $top $bench $out/ptw_netlist.v {*}$models]} {
    fail "compile: iverilog failed (log $out/compile.log)"
}
set finished [run $out/sim.log 3600 vvp -n $out/sim.vvp]
set log [open $out/sim.log]
set summary ""
foreach line [split [read $log] \n] {
    if {[regexp {^(PASS|FAIL|INFO) } $line]} {
        puts $line
    }
    regexp "^$name: (\\d+) failed" $line -> summary
}
close $log
if {$summary eq ""} {
    fail "simulation: no summary line in $out/sim.log"
}
if {!$finished || $summary != 0} {
    fail "simulation: $summary failed (log $out/sim.log)"
}
puts "$name: PASS"
exit 0
