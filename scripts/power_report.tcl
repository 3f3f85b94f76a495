foreach name {ODB VCD SCOPE CORNER SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
foreach file [list $::env(ODB) $::env(VCD)] {
    if {![file readable $file]} {
        puts "FAIL setup: no $file"
        exit 1
    }
}
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}

# LIBRARIES
# The kit's cells at the named corner; the macros have a typical view only.
source $platform/liberty_suppressions.tcl
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_$::env(CORNER)_*.lib*]
if {[llength $libraries] < 15} {
    puts "FAIL setup: [llength $libraries] Liberty files for corner $::env(CORNER)"
    exit 1
}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21}
foreach lib [concat $libraries [lmap macro $macros {file join $platform lib NLDM $macro.lib}]] {
    read_liberty $lib
}

# DESIGN
read_db $::env(ODB)
read_sdc constraints/ptw_func.sdc
source $platform/setRC.tcl
# PARASITICS
# SPEF is the database's extraction, or "placement" for the placer's estimate on an unrouted database.
if {$::env(SPEF) eq "placement"} {
    estimate_parasitics -placement
    puts "parasitics placement"
} else {
    if {![file readable $::env(SPEF)]} {
        puts "FAIL setup: no $::env(SPEF)"
        exit 1
    }
    read_spef $::env(SPEF)
    puts "parasitics $::env(SPEF)"
    report_parasitic_annotation
}

# CLOCK GATES
# OpenSTA works out a gated clock's activity from its gate and not from the dump: it gave the walk
# table's clock 3% of the rate in the dump. The unit gates' clock arcs are cut for this analysis
# alone, so that each gated clock takes its dumped activity. The divider gate, where clk_csr is
# defined, keeps its arc.
set cut 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    if {[sta::is_clock_src $output]} continue
    set_disable_timing -from CLK -to GCLK $gate
    incr cut
}
puts "clock gates cut $cut"

# ACTIVITY
# OpenSTA takes the dump's activity on register outputs, buffers, clock-gate outputs and ports, and
# propagates it through the other cells' functions.
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation
set registers 0
set from_dump 0
foreach pin [all_registers -output_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    incr registers
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr from_dump
    }
}
puts "flop outputs $registers from_dump $from_dump"
report_power -digits 6
