#!/usr/bin/env tclsh
set name check_idle_power
source [file join [file dirname [info script]] netlist_steps.tcl]
set limit 0.15
set dumped_floor 0.95
set corners {SS TT}
set judged SS

require {openroad yosys verilator timeout python3}
foreach variable {ODB SPEF} {
    if {![info exists env($variable)] || $env($variable) eq ""} {
        fail "setup: $variable is not given"
    }
}
if {$env(SPEF) ne "placement" && ![file readable $env(SPEF)]} {
    fail "setup: no extraction $env(SPEF)"
}
set out [expr {[info exists env(OUT)] ? $env(OUT) : "build/checks/idle_power"}]
file delete -force $out
file mkdir $out
puts "INFO database $env(ODB)"
puts "INFO parasitics $env(SPEF)"
write_netlist $env(ODB) $out
set models [cell_models $out]

# BENCH
# The project's testbench drives the netlist; its workload run marks a full-load window (four
# saturated cores, between the counters' clear and freeze) and an idle window (every port quiet,
# resets released, clk and clk_csr running).
set design [exec python3 -c {import json; d = json.load(open("design.json")); print(d["bench"]["top"]); print(" ".join(d["bench"]["files"])); print(d["clocks"][0]["period_ns"])}]
lassign [split $design \n] bench_top bench_files period
if {$bench_top ne "ptw_tb"} {
    fail "setup: the bench top is $bench_top, the window bench instantiates ptw_tb"
}
# Tracing stops at the netlist's own nets, and the large generated files are compiled with little
# optimisation, because a full build of the traced netlist at -Os took hours.
if {![run $out/build.log 5400 verilator --binary --timing --trace --trace-depth 3 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -j 2 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module power_window_tb \
        -o power_sim --Mdir $out/obj {*}$bench_files scripts/power_window_tb.sv $out/ptw_netlist.v {*}$models]} {
    fail "build: verilator failed (log $out/build.log)"
}
set simulator $out/obj/power_sim
set plusargs [list +test=workload +period_ns=$period]

if {![run $out/workload.log 3600 $simulator {*}$plusargs]} {
    fail "bench: the workload run failed on the netlist (log $out/workload.log)"
}
set log [open $out/workload.log]
set text [read $log]
close $log
if {![regexp -line {^BENCH PASS$} $text]} {
    fail "bench: the workload run on the netlist did not pass (log $out/workload.log)"
}
foreach figure {workload_start_ns workload_end_ns idle_start_ns idle_end_ns} {
    if {![regexp -line "^FIGURE $figure (\\d+)\$" $text -> value]} {
        fail "bench: no FIGURE $figure in $out/workload.log"
    }
    set window($figure) $value
}
puts "INFO full load $window(workload_start_ns) to $window(workload_end_ns) ns, idle $window(idle_start_ns) to $window(idle_end_ns) ns"

# ACTIVITY
foreach {load start end} [list full $window(workload_start_ns) $window(workload_end_ns) idle $window(idle_start_ns) $window(idle_end_ns)] {
    if {![run $out/$load.log 3600 $simulator {*}$plusargs +window_start_ns=$start +window_end_ns=$end +vcd=$out/$load.vcd]} {
        fail "activity: the $load run failed (log $out/$load.log)"
    }
    if {![file size $out/$load.vcd]} {
        fail "activity: $out/$load.vcd is empty"
    }
}

# POWER
# Standard-cell power is the total less the macros and pads. The targets hold at the slow corner;
# the typical corner is printed beside it.
set env(SCOPE) power_window_tb/bench/dut
set failures 0
foreach corner $corners {
    set env(CORNER) $corner
    foreach load {full idle} {
        set env(VCD) $out/$load.vcd
        set log $out/power_${load}_$corner.log
        if {![run $log 3600 openroad -no_splash -threads 2 -exit scripts/power_report.tcl]} {
            fail "power: report_power failed (log $log)"
        }
        set file [open $log]
        set text [read $file]
        close $file
        # every driver with a load annotated from the extraction
        if {$env(SPEF) ne "placement"} {
            if {![regexp -line {^unannotated drivers (\d+), with loads (\d+), partially annotated (\d+)$} $text -> \
                    count loaded partial]} {
                fail "power: no count of unannotated drivers in $log"
            }
            if {$loaded || $partial} {
                fail "power: $loaded drivers with loads not annotated and $partial partially annotated from $env(SPEF) (log $log)"
            }
            puts "INFO $corner $load: $count drivers without a load have no parasitics, every other driver is annotated"
        }
        set figures {}
        foreach group {Total Macro Pad} {
            if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
                fail "power: no $group line in $log"
            }
            dict set figures $group $total
            dict set figures $group,leakage $leakage
        }
        if {![regexp -line {^flop outputs (\d+) from_dump (\d+)$} $text -> registers from_dump] || !$registers} {
            fail "power: no flop count in $log"
        }
        set cell_power [expr {[dict get $figures Total] - [dict get $figures Macro] - [dict get $figures Pad]}]
        set cell_leakage [expr {[dict get $figures Total,leakage] - [dict get $figures Macro,leakage] - [dict get $figures Pad,leakage]}]
        set power($corner,$load) $cell_power
        puts [format "INFO %s %-4s standard cells %.4f mW, standard-cell leakage %.4f mW, macros %.4f mW, flop outputs from the dump %d of %d" \
            $corner $load [expr {1e3 * $cell_power}] [expr {1e3 * $cell_leakage}] [expr {1e3 * [dict get $figures Macro]}] \
            $from_dump $registers]
        if {$from_dump < $dumped_floor * $registers} {
            puts "FAIL annotation: only $from_dump of $registers flop outputs found in $load.vcd"
            incr failures
        }
    }
    set ratio [expr {$power($corner,idle) / $power($corner,full)}]
    set verdict [expr {$corner ne $judged ? "INFO" : $ratio <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s idle_power_%s: %.1f%% of full load (%.4f of %.4f mW), limit %.0f%%" $verdict $corner \
        [expr {100 * $ratio}] [expr {1e3 * $power($corner,idle)}] [expr {1e3 * $power($corner,full)}] [expr {100 * $limit}]]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
if {$failures} {
    puts "$name: FAIL"
    exit 1
}
puts "$name: PASS"
exit 0
